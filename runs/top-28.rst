top-28: delay cells for hold, M6 over the banks, the swap before the finish
==========================================================================

This run took the top from placement to GDS and a whole sign-off run, in a
clean worktree of each commit with its own work folder, on 8 threads to
global routing and 12 for detailed routing. It holds the RTL of ``cf687f5``
(synthesis copied from top-27, whose inputs are the same: 39,789 cells
without buffers and ties, 14,012 flops, 13 inferred clock gates) and is the
first top run on the lane of lane-route-5 with its threshold-swap ECO, whose
Liberty views were written again with the port arcs of ``37d2754``.

.. image:: top-28.png
   :width: 300

What changed since top-27
-------------------------

* Hold is fixed with ``HB4xp67`` delay cells (``NAIRN_HOLD_CELLS``), which
  give about 36 ps at FF against 15 ps for a ``BUFx2``.
* Every tree net is held to 35 ps of slew at SS on placement estimates, as in
  the lane.
* M6 keeps 10% of its tracks in reserve for global routing instead of 20%.
* The threshold swap runs between detailed routing and the finish, with a
  slew pass.
* The ``scan_en`` tree's nets no longer carry their driver's name.

Placement and global route
--------------------------

Four placements were tried. The first two fenced the merge buffer's tag FIFO
(its 2,176 entry flops and the one-hot pointers) into a box east of the bank
row, first alone and then with the head-select logic fed only by those
registers (4,146 cells). Both made a wall of the cells kept out of the box
along its edges, and global routing read 16,600 and then 6,975 overflows
after five extra rounds, along the box's east edge at x 400 to 410 um. The
fence was dropped.

On the unfenced placement, global routing with M6 at 20% ended at 33
overflows after 30 extra rounds, at bank 6's pin edge and the east end of the
bank row (x 330 and 350 um, y 255 to 290 um), 18 of them on M6:

.. code-block:: text

   M4             1744083        551700           31.63%             1 /  0 / 12
   M6             1259851        356959           28.33%             2 /  0 / 18
   Total          9222133       2217109           24.04%             5 /  0 / 33

M6 is the only horizontal layer over the banks, which block M1 to M4, and it
carries no cell pins. With 10% kept back, the same tree routed with no
overflow after 11 extra rounds (45 after five):

.. code-block:: text

   M6             1436683        410831           28.60%             0 /  0 /  0
   Total          9398965       2111689           22.47%             0 /  0 /  0

Repair on global routes then ran through (repair_design 15 minutes, 1,882
buffers in 943 nets), where top-27 stalled with its overflow. Setup was
-196.1 ps before repair and -13.0 ps after, hold +10.1 ps.

Tree
----

.. code-block:: text

   [INFO FLW-0953] 13962 sinks from 364.6 to 675.4 ps, target 675.4 ps
   [INFO FLW-0954] 42 chains added, sinks now 619.9, 662.0, 682.4, 697.0 and 702.9 ps at 0, 5, 50, 95 and 100%

   clock arrival at 13942 register clock pins
   corner        min     mean      max   spread
   slow        622.6    681.3    706.2     83.7
   fast        348.5    388.1    413.1     64.6

The early end is a few leaves whose tree buffer the builder placed 30 um from
its registers. In the second placement one such leaf (``clknet_leaf_27``,
seven completion-stage registers) had a long-wire buffer inside it, so its
registers arrived 110 ps apart and the spread there read 139.9 ps. The tree
net pass found 122 nets over 35 ps each round, 115 of them driven by
``BUFx24`` already, so it did not converge.

Hold after the tree took 2,302 endpoints. The repair stopped at -10.5 ps at
``u_lane0/dram_wr_ready``, a DRAM input port wired straight to the lane pin,
because the new lane views carry the lane's derate in their hold arcs. The
repair on global routes closed it. The final netlist has 2,468 delay cells
(2,451 ``HB4xp67`` RVT), where top-27 had 3,476 ``BUFx2`` after the tree.

Detailed route and ECO
----------------------

Detailed routing ended with no violation in 61 minutes on 12 threads, at a
peak of 27.3 GB (37,898, 8,198, 6,580, 368, 30, 0 violations by round).

The threshold swap first stopped on 597 drivers without parasitics, all of
them ``scan_en`` tree buffers: their nets had the same names as the buffers,
so the nets' inner SPEF nodes read as pins of those buffers. The nets were
renamed in the routed database, and the tree script now names them apart.
The swap then read:

.. code-block:: text

   before, slow: setup WNS -39.2 TNS -3969.2 ps, hold WNS 10.4 TNS 0.0 ps
   before, fast: setup WNS 173.3 TNS 0.0 ps, hold WNS -14.3 TNS -23.1 ps
   7 pins over the slew limit, 5 drivers one threshold faster, 0 swaps undone for hold, 7 pins left over
   after, slow: setup WNS -39.2 TNS -238.7 ps, hold WNS 10.4 TNS 0.0 ps
   1274 cells swapped to another threshold (1205 R to L, 65 L to SL, 4 R to SL), 0 swaps undone for hold, 9 for setup

Sign-off
--------

The whole sign-off (``--record``) passed 24 checks, size, levels, DRC, LVS,
routing, IR, equivalence, gate-level simulation, mutants and crossings among
them. Size and levels failed only on their stale open rows, which are gone
now. Left open:

.. code-block:: text

   fail setup/func/SS: -0.039213 ns, u_lane3/rd_valid to u_read_return.g_slice[2].empty_copy$_DFF_P_/D; 5 of 31128 endpoints miss, by 0.183 ns in all
   fail output_setup/func/SS: -0.022313 ns, u_read_return.g_slice[6].read_select[1]$_SDFFE_PP0P_/QN to host_rd_data[395]; 23 of 1827 endpoints miss
   fail hold/func/FF: -0.019424 ns, scan_in[85] to u_wq0.entry_data[2][316]$_DFFE_PP_/SI; 14 of 31232 endpoints miss
   fail port_skew/func/SS/clk: 0.081319 ns (at most 0.04715), u_host_write.line_tag[15]$_DFFE_PP_/CLK at 0.6487, mean 0.7301; 16 of 2242 port registers over
   fail slew/func/SS: 7 pins over; worst wire4552/A 0.425 ns (at most 0.32), wire4555/A 0.3579 ns

The hold misses at FF all start at input ports with a minimum delay of 0:
``scan_in[85]`` (-19.4 ps), ``dram3_wr_ready`` and ``dram0_wr_ready`` straight
into the lanes (-13.6 and -11.8 ps), ``host_rd_ready`` (-8.3 ps) and
``dram3_rd_last`` (-7.5 ps). Repair on global routes met them with its 10 ps
margin, and extraction read them 20 to 30 ps worse. The worst setup path
runs from lane 3's ``rd_valid``, at the east end of the strip, into the read
return's slice under the banks.

Flat timing
-----------

Across both levels with sign-off parasitics (make flat-timing):

.. code-block:: text

   SS func: setup chip -75.0, hold chip -14.0, setup into_lanes -75.0, setup out_of_lanes -44.0, port skew -69.7
   FF func: hold chip -12.3, hold into_lanes -5.9, hold aclk_to_clk -4.9, port skew -70.2
   FF mbist: hold chip -14.3, hold aclk_to_clk -14.3
   lane_mean u_lane0 -15.0, u_lane1 -16.3, u_lane2 -17.1, u_lane3 -11.0 against_top
   unannotated 33

.. list-table::
   :header-rows: 1

   * - figure
     - top-24 (lane-route-4)
     - top-28 (lane-route-5)
   * - setup at SS, extracted
     - -128.9 ps (751 endpoints)
     - -39.2 ps (5 endpoints)
   * - hold at FF, extracted
     - -11.1 ps (34 endpoints)
     - -19.4 ps (14 endpoints)
   * - hold in shift
     - -58.6 ps (``scan_en``)
     - -19.4 ps at FF (``scan_in[85]``)
   * - port-register skew
     - 49.4 ps on 13 registers
     - 81.3 ps on 16 registers
   * - clock-pin slew at TT
     - 122.5 ps on 5 pins
     - passes
   * - slew pins at SS
     - 49
     - 7
   * - synthesized cells (size check)
     - 53,496, fails
     - 39,789, passes
   * - levels check
     - the lane run failed
     - passes
   * - flat setup at SS
     - -115.6 ps
     - -75.0 ps
   * - flat hold
     - -20.0 ps at SS, -81.2 ps in shift
     - -14.3 ps at FF
   * - lanes against the top's registers at SS
     - up to 36.3 ps ahead
     - 11.0 to 17.1 ps ahead

Open
----

* Setup into and out of the lanes in flat timing, where the lane views now
  carry the lane's derate: the write queue's beat select into lane 0 and lane
  3's ``rd_valid`` into the read return.
* Hold from input ports at FF, read 20 to 30 ps worse after extraction than
  on global routes.
* Early leaves: a tree buffer placed far from its registers, which no later
  step corrects.
* Slew on long-wire buffer inputs, which the swap cannot reach.
* Not run on top-28: the own SRAM-path, SLVT, skew and clock-slew checks
  (running when this was written), scan shift, the idle ratio, the chip
  simulations, the reports and the hand-off views.
* The lane's trial run of the committed flow (midway bank buffers, the swap
  as a step) reached global routing with no overflow and setup +39.3 ps on
  global routes; its detailed route was ended at 60% of the first round by a
  memory cap of our own while the top's sign-off ran.
