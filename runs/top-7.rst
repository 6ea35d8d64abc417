top-7 and top-9: top on the retimed read return
===============================================

top-7 places and globally routes the top at ``04b5e1c``: the read return
with per-slice grant copies, the one-hot tag FIFO read, the write queues'
registered room flags, and the ``aclk`` window as uncertainty between the
clocks instead of an edge shift. top-9 places the top again at ``bd3be31``
plus the keep fix of the next commit, with the host port gates on local
reset copies. The lane abstract is that of the lane placed at ``04b5e1c``
(118.80 by 183.60 um). Both runs were made outside the main work area
(top-9 in a scratch area of its own) and stopped at the stage given.

.. image:: top-9.png
   :width: 400

Lanes are grey blocks along the south, the merge banks blue along the north
edge (top-9 placement).

Global route (top-7)
--------------------

The centre of the strip that overflowed in top-4 (87) and top-6 (281) now
routes without overflow. The per-slice grant copies end the 512-bit fanout
that crossed the strip, and the wirelength fell from 1,146,031 um (top-4) to
1,063,861 um. The router needed 7.6 minutes instead of 46.

.. code-block:: text

   Total          6395808       1638904           25.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1063861 um
   [INFO GRT-0303] Global routing runtime = 00:07:38

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - top-7
     - placed
     - -53.1
     - -344.5
     - ``u_reset.core_reset`` to ``host_rd_valid``
   * - top-7
     - global route
     - -134.8
     - -32,767
     - the same, then ``host_rd_ready`` to the skid copies and the tag FIFO
       write data
   * - trial (top-8)
     - placed
     - -75.8
     - -264.4
     - ``host_rd_valid`` again: synthesis had merged the new port reset copy
       with ``core_reset``
   * - top-9
     - placed
     - -17.7
     - -112.0
     - ``host_rd_ready`` to ``u_read_return.g_slice[8].skid_load_copy``

In top-7 the host output gates took ``core_reset`` after the reset's own
fanout tree. Each host port group now registers its own copy from the
synchronizer output, which asserts at the same edge. In the trial run
synthesis merged that copy with ``core_reset`` and handed it the whole
fanout, so both registers now carry a keep attribute. In top-9 the placed
WNS is -17.7 ps against the -47 ps target:

.. code-block:: text

   u_read_return.g_slice[8].skid_load_copy[1]$_DFF_P_/D  847.57  865.30  -17.73 (VIOLATED)
   u_read_return.g_slice[8].skid_has_copy$_DFF_P_/D      854.66  870.67  -16.02 (VIOLATED)
   u_merge_buffer.u_bank7.bist_fail$_SDFFE_PP0P_/D       883.96  888.81   -4.85 (VIOLATED)
   u_host_write.line_lane[0]$_SDFFE_PP0P_/D              872.00  872.61   -0.60 (VIOLATED)

Open
----

* ``host_rd_ready`` still reaches the skid copies of the east slices late
  (470 ps outside the die, then the fanout to nine slices), and on
  global-route estimates this was -134 ps in top-7. The tag FIFO write data
  from the grant copies was -124 ps there.
* top-9 has not been routed, and no tree has been built at the top.
