lane-place-1: first lane placement
==================================

This was the first run of the lane flow on the real RTL (``e26088c`` with
the encoder and decoder as they stood in the working tree, synthesis input
hash ``19bc4759``). It set the lane outline and showed the two RTL paths that
kept placement timing far from its target.

.. image:: lane-place-1.png
   :width: 240

Banks 0 and 1 stand on the west edge of the north half with their pins facing
east, banks 2 and 3 on the east edge facing west. Pins are in red on the north
and south edges.

Outline
-------

Synthesis gave 86,616 cells and 12,211 um2, of which 1,124 um2 are the four
banks and 3,611 um2 the 12,383 flops. The swap to scan flops adds 0.073 um2 a
flop (903 um2), so the core must hold 13,114 um2. At 54% that is 24,285 um2.

We kept the die at 2:1 with four lanes, three 10 um channels, a 60 um top
strip and 4 um margins, which gives a lane about 123 um wide and 197 um tall.
On the 2.16 um grid (rows of 0.27 um and M4 tracks of 0.048 um line up every
2.16 um) the core is 123.12 by 196.56 um inside a 2.16 um margin:

* ``DIE_AREA = 0 0 127.44 200.88``
* ``CORE_AREA = 2.16 2.16 125.28 198.72``

The floorplan came out at 54.3% after the swap and 54.7% with taps. The
plan's 88 by 130 um core was less than half of this, because the lane has
three times the planned cells.

Timing
------

Placement timing is at SS with ideal clocks, scan flops, clock gates, 5%
derates and 28 ps of uncertainty.

.. code-block:: text

   floorplan repair   WNS  -145.1 ->  -40.5 ps   6 endpoints left
   detailed place     WNS  -319.8 ps  TNS -119,947 ps  578 endpoints
   place repair       WNS  -183.0 ps  TNS   -4,820 ps   66 endpoints
   report             wns max -185.42   tns max -5048.68   worst slack min 14.16

The target of -47 ps was missed by 138 ps. The failing endpoints fall in
three groups.

.. list-table::
   :header-rows: 1

   * - RTL file, stage
     - path
     - worst slack (ps)
     - logic levels
     - endpoints
   * - ``lane_enc_bdi.sv``, E2
     - ``base_e1`` and ``line_e1`` to ``applicable_e2``
     - -185
     - 33
     - 6
   * - ``lane_decoder.sv``, beat stage
     - ``line_phase`` to ``half_sum``
     - -137
     - 39
     - 63
   * - ``lane_decoder.sv``, beat stage
     - ``line_phase`` to ``half_words``
     - -5
     - 30
     - 20

In ``applicable_e2`` the delta-fit test of every element and their AND
reduction run in one stage. In the decoder, ``line_phase`` fans out through a
tree of six buffers (177 ps) before a ripple of AO32 cells that synthesis
built from the segment adders. Placement cannot recover either path, so both
need a different stage split in the RTL.

Checks
------

* ``check_floorplan.py``: utilization 59.2% after placement repair, all
  orientations, keep-outs and pin sides pass. Moving ``wr_data[0]`` to the
  south edge in a copy of the DEF gives
  ``FAIL pin wr_data[0]: on the south edge at x = 15.95, wanted north`` and
  exit status 1.
* The CI check passed in func. Shift and mbist first failed on 25,078
  unconstrained endpoints, all behind clock gates that the mode holds open.
  OpenSTA passes no edge through such a gate, so the check now leaves
  unconstrained endpoints out in those modes and names the number of held
  gates.
* A copy of ``func.sdc`` with ``cfg_*`` misspelled fails with
  ``get_ports cfg_enabel matches nothing``.

Not checked: hold with a real clock tree, routing congestion and the
SLVT share of a closed design (11.2% here).
