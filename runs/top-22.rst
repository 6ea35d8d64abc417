top-22: lanes on the balance target, merge enables decoded
=========================================================

This run took the top from synthesis (RTL of ``117f165``, configuration of
``1d03b5f``) to global routing on 4 threads, against the final views of run
lane-route-3, now with the lane's mean register arrival beside them. It was
stopped in the repair on the global routes, because global routing had
overflowed. No detailed route, picture or sign-off.

What changed since top-21
-------------------------

* The lanes' ``rd_ready`` waits for a flop equal to the lanes' wake term
  (``e95974e``).
* The merge buffer's tag FIFO entries took their enables from a decoder on
  ``write_ptr`` instead of the one-hot ``write_select`` register, and its
  count and empty flags were formed from flops with ``write_valid`` selecting
  last (``117f165``).
* The balance target is never earlier than the latest lane, and each lane
  counts with its mean register arrival, 431.6 ps (``1d03b5f``).

Results
-------

.. code-block:: text

   [INFO FLW-0951] nairn_lane: 431.6 ps of insertion delay from nairn_lane_slow.lib
   [INFO FLW-0953] 13187 sinks from 654.7 to 885.6 ps, target 816.8 ps
   [INFO FLW-0954] 142 chains added, sinks now 791.9, 801.4, 821.6, 832.9 and 879.1 ps at 0, 5, 50, 95 and 100%

   clock arrival at 13167 register clock pins
   corner        min     mean      max   spread
   slow        792.7    820.3    879.7     87.0
   fast        471.2    485.8    538.3     67.1

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1491791        539174           36.14%             4 /  1 / 3370
   M4             1745374        686746           39.35%             7 /  1 / 6912
   M6             1261929        440815           34.93%             6 /  1 / 3337
   Total          9236354       2848468           30.84%            20 / 20 / 14043

.. list-table::
   :header-rows: 1

   * - figure
     - top-21
     - top-22
   * - placement HPWL after legalization
     - 1,237,540 um
     - 1,383,091 um
   * - register arrival spread after the tree, SS and FF
     - 103.8 and 64.0 ps
     - 87.0 and 67.1 ps
   * - setup after the tree's repair, placement estimates
     - -147.1 ps (403 endpoints)
     - -114.7 ps (628 endpoints), at the read return's output-stage copies
   * - global route overflow
     - 0
     - 14,043 after 15 extra iterations
   * - global route wirelength
     - 1,537,644 um
     - 1,867,082 um
   * - setup on the global routes before repair
     - -298.9 ps
     - -779.9 ps

Diagnosis
---------

The placement is wirelength-driven, so only the netlist changes could move
it, and the horizontal wirelength alone grew by 139,000 um. The overflow
lay east of the bank row (x 280 to 360 um, y 180 to 280 um), where the tag
FIFO and its enable logic stand. Decoded from ``write_ptr``, the 128 entry
enables no longer came from flops standing among their entries, and the
FIFO spread out. The one-hot register is back (``a14a2f1``); the count and
empty flags keep their new form. The rise of the balance target to the
lanes did not act: the lanes were not the latest sinks at 816.8 ps, so the
target stayed at the 99.5th percentile.

Not run or not checked: detailed routing, GDS, sign-off, own checks.
