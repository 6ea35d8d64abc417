top-37: the top on the response-valid gate
==========================================

This run is ``make top-route-global FLOW_THREADS=8`` and then ``make
top-final FLOW_THREADS=14`` in the project checkout at ``954f832``, on the
RTL of ``86e9ac1`` (``axi_bvalid`` and ``axi_rvalid`` gated by the
``aresetn`` pin, design review C10) and lane-route-8's views. Its flow also
carries the two changes that top-36 asked for: 60 ps more setup uncertainty
at the merge banks' clock pins in the flow's constraints (``a67cb8d``), and
setup repair to 20 ps in the post-route ECO (``e90db2a``).

.. image:: top-37.png
   :width: 300

The picture is the base layout after its detailed route and swap.

Global route
------------

The global route left no overflow. The port-register alignment moved the
early groups twice and held three registers back for their launch slack:

.. code-block:: text

   Total          9395537       2090742           22.25%             0 /  0 /  0
   [INFO FLW-0976] 2242 port registers from -140.5 to +43.9 ps of the mean of 726.2 ps
   [INFO FLW-0976] 2242 port registers from -28.3 to +40.0 ps of the mean of 730.1 ps
   [INFO FLW-0976] 2242 port registers from -26.7 to +38.5 ps of the mean of 731.5 ps
   worst slack max -4.90
   worst slack min -89.84

A timing session of ours on the global routes, with the sign-off
constraints of func read after the parasitics (so that the port reference is
picked as sign-off picks it), found one endpoint over each bound:

.. code-block:: text

   DIAG slow setup -4.9 hold -89.6
   DIAG fast setup 196.8 hold -30.1
   DIAG setup violators 1, hold violators 1
   u_lane3/cmp_ready (nairn_lane)       1108.18 1113.08   -4.90 (VIOLATED)
   u_host_write.line_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  805.30  715.70  -89.59 (VIOLATED)

The hold miss is one host input register whose clock comes through the
write gate and a port alignment buffer (``clkbuf_port1_0``, 48.6 ps), 103 ps
after the port reference at SS with the 5% derates. The flow's hold repair
already gave up on it after the tree (RSZ-0064), as on the line address
registers of top-29. Its setup slack is 295 ps, so the ECO's delay cells can
take it. The worst read enable of the merge banks, bank 0's ``ren_in``
from ``u_merge_buffer.bank_room[0]``, keeps 85.3 ps at SS on these routes
(34.0 ps in top-36).

Our own clock-path slew script on the same routes (TT, func, global route
estimate) finds 4 of 19,818 tree pins over 60 ps, at worst 64.9 ps at
``clkbuf_5_1_0_read_clk/A``. Three of them are the four ``BUFx24`` inputs
that one ``BUFx12`` (``clkbuf_3_0_0_read_clk``) drives. The tree step's
spread repair, which works on placement estimates, reported 118 tree nets
over 35 ps at SS in each of its three rounds, so its upsizing did not bring
a single net under its limit.

Detailed route and swap
-----------------------

The detailed route ended with no violation in 1 h 33 min on 14 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37088.
   [INFO DRT-0199]   Number of violations = 7960.
   [INFO DRT-0199]   Number of violations = 6152.
   [INFO DRT-0199]   Number of violations = 298.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:33:16[h:]min:sec. CPU time: user 62881.83 sys 1884.48 (1157%). Peak memory: 27855276KB.

The threshold swap on the flow's extraction:

.. code-block:: text

   [INFO FLW-0990] before, slow: setup WNS -43.5 TNS -6397.4 ps, hold WNS -83.9 TNS -83.9 ps
   [INFO FLW-0990] after, slow: setup WNS -37.6 TNS -37.6 ps, hold WNS -83.9 TNS -83.9 ps
   [INFO FLW-0995] 1216 cells swapped to another threshold (1157 R to L, 55 L to SL, 4 R to SL), 0 swaps undone for hold, 0 for setup

Our timing session on the base layout's extraction, with the sign-off
constraints of func, reads setup -37.6 ps at SS on one endpoint, hold
-83.9 ps at SS at ``line_addr[13]`` and, at FF, four hold misses:
``line_addr[13]`` (-25.5 ps), ``u_host_write.ready_reg`` (-6.1 ps),
``u_lane3/dram_rd_last`` (-3.3 ps) and ``u_lane0/dram_wr_ready`` (-0.3 ps).

The setup miss is the lane 3 completion ready again, which top-36 met by
44.8 ps on its base layout and top-33 missed by 68.9 ps:

.. code-block:: text

     23.0    1.1  766.4 ^ u_cmp_merge.lane_cmp_ready[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     56.0   99.9  866.3 ^ u_cmp_merge.lane_cmp_ready[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     33.9   19.2  885.5 v _40272_/Y (INVx3_ASAP7_75t_SL)
     14.6   28.6  914.1 v load_slew6599/Y (BUFx16f_ASAP7_75t_SL)
     30.3  124.1 1038.2 v wire6598/Y (BUFx16f_ASAP7_75t_SL)
     24.2   89.0 1127.3 v wire6597/Y (BUFx16f_ASAP7_75t_SL)
    102.6   33.0 1160.3 v u_lane3/cmp_ready (nairn_lane)
                 -72.0 1122.7   library setup time
                         -37.6   slack (VIOLATED)

The register stands near x = 238 um, west of the die's centre, and lane 3's
pin at x = 508 um. 275 ps of the path's 394 ps are the wire and its three
buffers, set some 90 um apart (x = 238, 329 and 415 um). The middle span
alone takes 124.1 ps into 31.2 fF. Its routed length was not read. Useful skew on
lane 3's clock cannot mend it, since the worst path out of lane 3
(``u_lane3/rd_valid`` into the read return) keeps only 12.7 ps. Worst setup
at SS on the paths into and out of each lane, from the same session:

.. list-table::
   :header-rows: 1

   * - lane
     - into the lane
     - out of the lane
   * - 0
     - 35.3 ps
     - 17.4 ps
   * - 1
     - 27.1 ps
     - 46.0 ps
   * - 2
     - 17.3 ps
     - 25.9 ps
   * - 3
     - -37.6 ps
     - 12.7 ps

``ready_reg`` takes ``host_wr_valid`` and the channel bits of the address.
It keeps 25.9 ps of setup at SS, and its clock passes one of the alignment's
buffers (``clkbuf_port166_0``, 38.4 ps), so a delay cell for its hold miss
would take setup below the ECO's floor.

ECO
---

The ECO stage repaired the base layout on its extracted parasitics:

.. code-block:: text

   ECO before slow: setup -37.6 ps, hold -103.9 ps, 0 slew and 0 capacitance violators
   ECO before fast: setup 171.2 ps, hold -45.5 ps, 0 slew and 0 capacitance violators
   ECO: 50 repeaters on 50 lane inputs farther than 80 um from their drivers
   ECO: hold at u_host_write.line_addr[13]$_DFFE_PP_/D from -97.9 to 14.5 ps with 2 delay cells, setup 120.8 ps
   ECO: hold at u_host_write.ready_reg$_DFF_P_/D from -30.1 to -30.1 ps with 0 delay cells, setup 19.8 ps
   ECO: 98 hold endpoints under the margin, 98 delay cells, 4 endpoints left under 0
   ECO: 176 cells changed, 348 nets repaired, 309 nets beside them, 657 nets to reroute

Its setup repair, which aims at 20 ps, stopped at -25.2 ps against that aim
on ``u_lane3/cmp_ready``, so -5.2 ps on its estimates before the route. The
four hold endpoints left are ``ready_reg`` and ``line_lane[0]``, ``[1]`` and
``[2]``, against the ECO's margin at the host inputs.

The ECO's detailed route took every net again and ended with no violation
in 1 h 33 min (27.9 GB). The swap after it, on the flow's extraction and
constraints (whose hold figures carry the 30 ps input margin), changed 27
cells and left setup where it was:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:32:42[h:]min:sec. CPU time: user 62979.24 sys 1941.54 (1167%). Peak memory: 27935444KB.
   [INFO FLW-0990] before, slow: setup WNS -30.8 TNS -30.8 ps, hold WNS 19.4 TNS 0.0 ps
   [INFO FLW-0990] after, slow: setup WNS -30.8 TNS -30.8 ps, hold WNS 19.5 TNS 0.0 ps
   [INFO FLW-0990] after, fast: setup WNS 183.1 TNS 0.0 ps, hold WNS -24.2 TNS -233.5 ps

The route of every net took back 25.6 ps of the repair's estimate on the one
failing endpoint, as top-36's took 12 ps.

A trial in a timing session of ours on the placed database moved each
``lane_cmp_ready`` register halfway to its lane's pin, with nothing else
changed. Lane 3's path went from +103.9 to -186.8 ps on placement estimates,
because the register's repeaters stayed where they were. Moving the
register must come with new buffering of its output net.

Finish and sign-off
-------------------

.. image:: top-37-eco.png
   :width: 300

The picture is the final layout after the ECO.

The ECO's finish was stopped once, during its parasitic extraction. The last
two lines of the ECO's recipe (``do-finish do-gds`` and the ECO report) were
then run alone on the ECO's routed and swapped database, which the recipe
would otherwise have repaired and routed again from the start. The ECO's own
report on its constraints:

.. code-block:: text

   ECO after slow: setup -30.8 ps, hold -0.5 ps, 0 slew and 0 capacitance violators
   ECO after fast: setup 183.1 ps, hold -18.8 ps, 0 slew and 0 capacitance violators
   ECO after: 1 setup and 8 hold endpoints fail

The hold figures carry the ECO's 20 ps early margin at the host inputs.
``signoff run signoff/nairn_lce.toml --record -j 10`` in the checkout took
1 h 46 min, of which DRC took most:

.. code-block:: text

   OPEN  slack        52 of 54 items passed, 596 s
         fail setup/func/SS: -0.030841 ns (at least 0), u_cmp_merge.lane_cmp_ready[3]$_SDFF_PP0_/QN to u_lane3/cmp_ready; 1 of 31128 endpoints miss
         fail setup/mbist/SS: -0.030841 ns (at least 0), u_cmp_merge.lane_cmp_ready[3]$_SDFF_PP0_/QN to u_lane3/cmp_ready; 1 of 31047 endpoints miss
   FAIL  rtl          3 of 6 items passed, 2684 s
         fail registers: 497 of 11855 registers' next states differ from the RTL: u_control.u_axi_slave.arready_q, ...
   FAIL  clocks       24 of 25 items passed, 3365 s
         fail pending/*: nothing fails under the pending row nairn_lce:clocks: remove the row
   PASS  drc          3 of 3 items passed, 6141 s
   SIGNOFF FAIL nairn_lce (not signed off): 26 passed; failed: rtl, clocks; open: slack

Hold passes in every mode, at worst +1.0 ps at FF from ``host_wr_addr[13]``
into ``u_host_write.ready_reg`` (+19.0 ps at SS, +5.3 ps at TT). The clocks
check passes on its own terms: port registers lie within 42.8 ps of the
mean at SS (``u_read_return.stage_count[0]``), so top-36's miss at
``bank_room[0]`` is gone and its open row is removed. Electrical, routing,
LVS, IR (1.30% VDD, 1.59% VSS), equivalence, gatesim, bench, mutants and
coverage pass. DRC ran on 337 of the 1,682 windows, with no marker outside
the stock classes.

The rtl check is new for the top under this version of the command. It finds
the next states of 497 registers different from the RTL: the AXI4-Lite
slave's state, request, read data and response registers, the merge
buffer's read side and the MBIST read enables and fail flags. It gives 2,223
RTL registers and 2,198 netlist registers no partner. Among them are the
side FIFO's 2,176 entries and the slave's state register, which synthesis
recoded from three bits to seven (``state[0]`` to ``state[6]`` in the
netlist). Equivalence with the synthesized netlist, the bench on both
netlists and the whole-chip runs below pass. The cause was not found in this
run and stands as an open row.

Own checks and whole-chip runs
------------------------------

On the sign-off's parasitics (``make top-own-checks``, the scan targets and
the whole-chip simulations, one by one in the checkout):

.. list-table::
   :header-rows: 1

   * - check
     - top-36
     - top-37
   * - SRAM-path slack into the merge banks at SS
     - 34.0 ps at bank 0 ``ren_in`` (fails)
     - 132.1 ps at bank 0 ``ren_in``, passes; 250.0 ps out of the banks
   * - clock-path slew of the top's tree at TT
     - 71.4 ps on 32 of 19,950 pins
     - 70.0 ps on 6 of 19,818 pins (fails), at the ``BUFx24`` inputs below ``clkbuf_3_0_0_read_clk`` and at ``clkbuf_3_6_0_clk_regs/A``
   * - SLVT share, top and chip
     - 8.7% and 8.0%
     - 8.1% and 7.9%
   * - utilization of the top
     - 17.9%
     - 17.9%
   * - bank clock pins from the register mean at SS
     - not recorded
     - -43.1 to -19.9 ps
   * - scan chains and shift at the top
     - 106 chains, longest 664, 0 wrong bits
     - 106 chains, longest 664, 0 wrong bits
   * - whole-chip MBIST, RTL and netlists
     - 2,568 cycles, stuck flags 9 and 21
     - 2,568 cycles, stuck flags 9 and 21
   * - whole-chip scan shift and capture
     - 0 wrong bits
     - 0 wrong bits (63,544 bits in each capture)

Flat timing
-----------

``make flat-timing FLAT_JOBS=1`` on both levels' sign-off parasitics
(lane-route-8's lane) fails at SS in every mode and passes at FF:

.. code-block:: text

   flat: setup chip -29.1 from u_cmp_merge.lane_cmp_ready[3]$_SDFF_PP0_/QN to u_lane3/u_write_ctrl.sent_count[3]$_SDFF_PP0_/D
   flat: hold chip 3.0 from host_wr_addr[13] to u_host_write.ready_reg$_DFF_P_/D
   flat: setup out_of_lanes 5.4 from u_lane3/u_decoder.port_valid$_SDFF_PP0_/QN to u_read_return.g_slice[6].take_copy[1]$_DFF_P_/D
   flat: lane_mean u_lane0 -18.2 against_top
   flat: lane_mean u_lane3 -28.0 against_top
   flat: port_skew clk 60.2 at u_read_return.stage_count[0]$_SDFF_PP0_ limit 47.0 registers 5026 earliest -24.2 latest 60.2 other_endpoints 16
   flat: FAIL setup chip, setup into_lanes, port skew

The setup miss is the top's own miss seen through the lane, 1.7 ps less.
The path out of lane 3 that top-36 missed by 9.6 ps keeps 5.4 ps. The port
registers reach 60.2 ps from the chip's register mean (66.0 ps in top-36),
since the lanes are still clocked 18.2 to 28.0 ps before the top's
registers at SS. At FF the lanes lie within 13.1 ps of the top, hold reads
+1.0 ps and the port registers 36.0 ps, and every mode passes.

Second ECO: an earlier clock for the completion ready
-----------------------------------------------------

The register that misses, ``u_cmp_merge.lane_cmp_ready[3]``, is fed from
lane 3's own ``cmp_valid`` and drives lane 3's ``cmp_ready``, so both of its
paths cross the strip. The paths into it keep 243.4 ps at SS, and it is not a
port register, so it can take its clock earlier. Its clock comes through a
leaf buffer and a ``BUFx24`` from ``clkbuf_3_2_1_clk_regs``, whose output
arrives 84 ps before the register's pin at SS. A timing session of ours on
the first ECO's layout moved the register's clock pin one and two levels up
that tree, on the extracted parasitics of every other net:

.. list-table::
   :header-rows: 1

   * - clock net
     - into ``u_lane3/cmp_ready``
     - into the register
     - worst hold at FF
   * - leaf (as routed)
     - -30.8 ps
     - 243.4 ps
     - +1.0 ps (sign-off; not printed in the session)
   * - one level up
     - +17.9 ps
     - 202.4 ps
     - +1.2 ps
   * - two levels up
     - +55.0 ps
     - 170.1 ps
     - -18.2 ps, into the scan input of the next register of its chain

The post-route ECO stage now does this before its repair, for the registers
and levels that a level lists (two levels for this register at the top), so
that its hold repair and the route take the new clock net with them. The ECO
was run again from top-37's base layout with ``make top-eco
ECO_VARIANT=eco_skew FLOW_THREADS=14``, in a variant folder of its own so
that the first ECO's results stayed for their checks:

.. code-block:: text

   ECO: clock of u_cmp_merge.lane_cmp_ready\[3\]$_SDFF_PP0_ from clknet_leaf_83_clk_regs to clknet_3_2_1_clk_regs, 2 levels up
   ECO: 50 repeaters on 50 lane inputs farther than 80 um from their drivers
   ECO: 99 hold endpoints under the margin, 100 delay cells, 4 endpoints left under 0
   ECO: 174 cells changed, 348 nets repaired, 309 nets beside them, 657 nets to reroute
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:30:00[h:]min:sec. CPU time: user 59368.34 sys 1830.43 (1133%). Peak memory: 27967480KB.
   [INFO FLW-0990] before, slow: setup WNS 1.4 TNS 0.0 ps, hold WNS 21.5 TNS 0.0 ps
   [INFO FLW-0990] after, slow: setup WNS 12.0 TNS 0.0 ps, hold WNS 21.5 TNS 0.0 ps
   ECO after slow: setup 12.0 ps, hold 1.5 ps, 0 slew and 0 capacitance violators
   ECO after fast: setup 183.6 ps, hold -19.7 ps, 0 slew and 0 capacitance violators

The ECO's setup repair started from +9.0 ps on its estimates instead of
-25.2 ps and ended at +11.5 ps. The route left +1.4 ps on the flow's
extraction, and the swap, 16 cells one threshold faster, +12.0 ps. The hold
figures at FF carry the ECO's 20 ps early margin at the host inputs; this
time a delay cell went in front of ``u_host_write.ready_reg``, whose setup
stood at 11.2 ps.

A run of the sign-off command on this layout, with only the checks that the
ECO touches (``--only placement,macros,grid,routing,equiv,lvs,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,ir``
from a scratch configuration in the build folder that names this variant's
files), took 64 min on 12 jobs:

.. code-block:: text

   FAIL  slack        54 of 55 items passed, 1059 s
         fail pending/*: nothing fails under the pending row nairn_lce:slack: remove the row
   PASS  clocks       24 of 24 items passed, 3833 s
   PASS  routing      6 of 6 items passed, 2884 s
   SIGNOFF FAIL nairn_lce (not signed off): 14 passed; failed: slack; not run: lock, design, bench, ...

Every timing item passes, so the slack row is removed. Setup reads +12.0 ps
at SS in func (out of ``u_lane3`` into ``u_read_return.g_slice[6].take_copy[1]``)
and +16.7 ps in mbist; hold +20.5 ps at SS and +0.3 ps at FF (into
``u_host_write.ready_reg``); port registers 43.1 ps from the mean at SS;
register clock pins 42.5 ps at TT; IR 1.30% and 1.59%; routing, LVS,
equivalence and electrical pass.

Flat timing on this run's sign-off parasitics (``scripts/flat_timing.py
--jobs 3`` from a scratch folder whose sign-off links name this variant's
folder) now meets setup and hold and fails only on the port registers at SS:

.. code-block:: text

   flat: setup chip 0.8 from u_read_return.g_slice[6].read_select[1]$_SDFFE_PP0P_/QN to host_rd_data[423]
   flat: hold chip 2.5 from host_wr_addr[13] to u_host_write.ready_reg$_DFF_P_/D
   flat: lane_mean u_lane3 -27.3 against_top
   flat: port_skew clk 60.9 at u_read_return.stage_count[0]$_SDFF_PP0_ limit 47.0 registers 5026 earliest -23.1 latest 60.9 other_endpoints 16

At FF every mode passes (hold +0.9 ps, port registers 36.7 ps).

After these runs, the variant's folders were renamed to ``eco`` (the first
ECO's to ``eco_first``) so that the build folder matches the committed flow.
A ``make top-final`` then found the ECO's stamp newer than its GDS, since a
comment in ``flow/eco.mk`` had changed after the ECO started, and its recipe
deleted the variant's routed and final databases before it was stopped. The
final database, netlist and parasitics were written again from the kept
``6_1_fill.odb`` by the finish's report step, and the GDS copied from the
kept merged GDS, as the finish does. The sign-off figures above were taken
from the files that the sign-off run had exported before this.

Not run on the second ECO: DRC, the rtl check, the bench on its netlist,
mutants, power, the own checks, the whole-chip simulations and the hand-off.
Its whole sign-off run is the next step.

