Nairn-LCE implementation reports
================================

Nairn-LCE is built as one hard block, ``nairn_lce``. Its top strip holds the
host write path, the read return with its eight merge banks, the registers and
the MBIST controller, and it sits above four copies of the hardened lane
``nairn_lane`` (``u_lane0`` at the west end to ``u_lane3`` at the east end),
each with four line-buffer banks. The figures here are those of the lane's
run lane-route-4 and of the top's run top-24, which was built and signed off
on lane-route-4's views. Neither level is signed off yet. The misses of each
run are in its run record.

Every figure is read from the outputs of those two runs: the sign-off
command's reports of each level, our own layout checks (see "Layout and timing
checks of our own"), and flat timing of both levels together (see "Flat
timing"). The bank pins and the lane ports are timed once more by a session of
our own on the same final databases, sign-off parasitics and constraints,
because the outputs above give only part of those figures. The tables are
written by ``make reports`` (``scripts/reports/tables.py``), which fails when
an input is missing or has a line it cannot read, and each table says in its
title that it is generated.

The banks have a typical Liberty view only, which the constraints derate by
10% at every corner. Every figure at a bank pin, and the IR drop, which counts
the banks' power, is therefore an estimate and is marked as one.

Idle power
----------

The standard cells of an idle block must draw at most 14% of their power
under the sustained workload. We take both figures from the sign-off power
check of each level, run over two windows of the gate-level ``workload`` test:
the sustained traffic and the idle stretch after it has drained (``make
lane-idle-ratio`` and ``make top-idle-ratio``, see "Idle power"). Power is at
TT on the extracted parasitics, with activity from a simulation without cell
delays, so glitches are not counted. Bank power is left out of both windows.
The sign-off check counts each lane as a macro at the top, so the top's row
holds the strip alone, and the chip row adds four lanes to it.

.. generated table idle_power: written by scripts/reports/tables.py (make reports) from build/signoff/nairn_{lane,lce}_{load,idle}/report.json

.. list-table:: Standard-cell power at TT, sustained workload and idle stretch (generated)
   :header-rows: 1

   * - level
     - load window (ns)
     - idle window (ns)
     - full load (mW)
     - idle (mW)
     - idle share (at most 14%)
     - run
   * - ``nairn_lane``
     - 300 to 3129
     - 4596 to 6482
     - 48.21
     - 2.28
     - 4.73%
     - lane-route-4
   * - ``nairn_lce``
     - 620 to 3449
     - 3490 to 5376
     - 68.56
     - 5.73
     - 8.36%
     - top-24
   * - chip (four lanes and the top)
     -
     -
     - 261.40
     - 14.86
     - 5.68%
     - lane-route-4, top-24

.. end of generated table idle_power

Note that the lane's windows come from the lane testbench, in which one lane
carries 500 lines a kcycle each way, while the top's workload spreads 1,000
lines a kcycle over four lanes. The chip row therefore counts more lane
traffic at full load than the chip would see under its own workload, and its
ratio is on the low side. No gate-level power run of the whole chip with its
lanes has been made.

SRAM pin timing
---------------

Every functional path into or out of a bank must keep 60 ps of setup slack at
SS with the MBIST collar in place. The figures below are the worst path
through each pin in func mode at SS, on the final database with the sign-off
SPEF, and the collars are part of those netlists. Pins are grouped as read and
write address, write data, write enable, read enable and read data. The write
masks are tied high and carry no path.

The four lane banks are timed in the lane's own sign-off context (run
lane-route-4). Their paths start and end at lane registers on the lane's own
tree, so the same figures hold for all four placements, and the table repeats
them for each lane. Flat timing reports no bank pin, so the lanes' in-context
figures were not measured.

Before it writes the tables, the generator compares our session with the
sign-off timing facts at every bank input pin (setup and hold) and with the
own check at every bank pin (setup). They must agree within 0.05 ps.

.. generated table bank_setup: written by scripts/reports/tables.py (make reports) from the bank pin measurement at SS, checked against sign-off and the own checks

.. list-table:: Setup slack at SS in ps, target at least 60, func mode, worst pin of each group (estimates, generated)
   :header-rows: 1

   * - macro
     - ``MBIST_FAIL`` bit
     - address
     - data in
     - write enable
     - read enable
     - data out
     - run
   * - ``u_lane0/u_line_buffer/u_bank0``
     - 0
     - +463.0
     - +571.8
     - +517.7
     - +559.0
     - +378.5
     - lane-route-4
   * - ``u_lane0/u_line_buffer/u_bank1``
     - 1
     - +479.3
     - +558.0
     - +521.8
     - +574.5
     - +341.5
     - lane-route-4
   * - ``u_lane0/u_line_buffer/u_bank2``
     - 2
     - +472.7
     - +547.0
     - +544.0
     - +573.3
     - +275.1
     - lane-route-4
   * - ``u_lane0/u_line_buffer/u_bank3``
     - 3
     - +410.9
     - +533.5
     - +522.2
     - +559.6
     - +276.5
     - lane-route-4
   * - ``u_lane1/u_line_buffer/u_bank0``
     - 4
     - +463.0
     - +571.8
     - +517.7
     - +559.0
     - +378.5
     - lane-route-4
   * - ``u_lane1/u_line_buffer/u_bank1``
     - 5
     - +479.3
     - +558.0
     - +521.8
     - +574.5
     - +341.5
     - lane-route-4
   * - ``u_lane1/u_line_buffer/u_bank2``
     - 6
     - +472.7
     - +547.0
     - +544.0
     - +573.3
     - +275.1
     - lane-route-4
   * - ``u_lane1/u_line_buffer/u_bank3``
     - 7
     - +410.9
     - +533.5
     - +522.2
     - +559.6
     - +276.5
     - lane-route-4
   * - ``u_lane2/u_line_buffer/u_bank0``
     - 8
     - +463.0
     - +571.8
     - +517.7
     - +559.0
     - +378.5
     - lane-route-4
   * - ``u_lane2/u_line_buffer/u_bank1``
     - 9
     - +479.3
     - +558.0
     - +521.8
     - +574.5
     - +341.5
     - lane-route-4
   * - ``u_lane2/u_line_buffer/u_bank2``
     - 10
     - +472.7
     - +547.0
     - +544.0
     - +573.3
     - +275.1
     - lane-route-4
   * - ``u_lane2/u_line_buffer/u_bank3``
     - 11
     - +410.9
     - +533.5
     - +522.2
     - +559.6
     - +276.5
     - lane-route-4
   * - ``u_lane3/u_line_buffer/u_bank0``
     - 12
     - +463.0
     - +571.8
     - +517.7
     - +559.0
     - +378.5
     - lane-route-4
   * - ``u_lane3/u_line_buffer/u_bank1``
     - 13
     - +479.3
     - +558.0
     - +521.8
     - +574.5
     - +341.5
     - lane-route-4
   * - ``u_lane3/u_line_buffer/u_bank2``
     - 14
     - +472.7
     - +547.0
     - +544.0
     - +573.3
     - +275.1
     - lane-route-4
   * - ``u_lane3/u_line_buffer/u_bank3``
     - 15
     - +410.9
     - +533.5
     - +522.2
     - +559.6
     - +276.5
     - lane-route-4
   * - ``u_merge_buffer/u_bank0``
     - 16
     - +304.3
     - +283.0
     - +184.3
     - +123.8
     - +363.1
     - top-24
   * - ``u_merge_buffer/u_bank1``
     - 17
     - +260.8
     - +310.0
     - +156.6
     - +424.9
     - +393.2
     - top-24
   * - ``u_merge_buffer/u_bank2``
     - 18
     - +265.7
     - +183.8
     - +123.9
     - +252.4
     - +339.9
     - top-24
   * - ``u_merge_buffer/u_bank3``
     - 19
     - +234.5
     - +159.3
     - +152.8
     - +263.0
     - +334.5
     - top-24
   * - ``u_merge_buffer/u_bank4``
     - 20
     - +137.2
     - +120.3
     - +59.2
     - +418.7
     - +372.0
     - top-24
   * - ``u_merge_buffer/u_bank5``
     - 21
     - +102.6
     - +162.2
     - +30.4
     - +442.3
     - +361.9
     - top-24
   * - ``u_merge_buffer/u_bank6``
     - 22
     - +75.0
     - +139.2
     - +7.1
     - +391.9
     - +340.4
     - top-24
   * - ``u_merge_buffer/u_bank7``
     - 23
     - +72.7
     - +146.0
     - -22.2
     - +433.9
     - +290.0
     - top-24

.. end of generated table bank_setup

.. generated table bank_hold: written by scripts/reports/tables.py (make reports) from the bank pin measurement at SS, checked against sign-off

.. list-table:: Hold slack at SS in ps, func mode, worst pin of each group (estimates, generated)
   :header-rows: 1

   * - macro
     - ``MBIST_FAIL`` bit
     - address
     - data in
     - write enable
     - read enable
     - data out
     - run
   * - ``u_lane0/u_line_buffer/u_bank0``
     - 0
     - +117.5
     - +109.9
     - +210.9
     - +170.1
     - +236.2
     - lane-route-4
   * - ``u_lane0/u_line_buffer/u_bank1``
     - 1
     - +147.3
     - +107.9
     - +192.6
     - +162.8
     - +238.8
     - lane-route-4
   * - ``u_lane0/u_line_buffer/u_bank2``
     - 2
     - +153.2
     - +114.8
     - +178.8
     - +155.9
     - +231.0
     - lane-route-4
   * - ``u_lane0/u_line_buffer/u_bank3``
     - 3
     - +168.1
     - +131.2
     - +197.0
     - +168.2
     - +219.0
     - lane-route-4
   * - ``u_lane1/u_line_buffer/u_bank0``
     - 4
     - +117.5
     - +109.9
     - +210.9
     - +170.1
     - +236.2
     - lane-route-4
   * - ``u_lane1/u_line_buffer/u_bank1``
     - 5
     - +147.3
     - +107.9
     - +192.6
     - +162.8
     - +238.8
     - lane-route-4
   * - ``u_lane1/u_line_buffer/u_bank2``
     - 6
     - +153.2
     - +114.8
     - +178.8
     - +155.9
     - +231.0
     - lane-route-4
   * - ``u_lane1/u_line_buffer/u_bank3``
     - 7
     - +168.1
     - +131.2
     - +197.0
     - +168.2
     - +219.0
     - lane-route-4
   * - ``u_lane2/u_line_buffer/u_bank0``
     - 8
     - +117.5
     - +109.9
     - +210.9
     - +170.1
     - +236.2
     - lane-route-4
   * - ``u_lane2/u_line_buffer/u_bank1``
     - 9
     - +147.3
     - +107.9
     - +192.6
     - +162.8
     - +238.8
     - lane-route-4
   * - ``u_lane2/u_line_buffer/u_bank2``
     - 10
     - +153.2
     - +114.8
     - +178.8
     - +155.9
     - +231.0
     - lane-route-4
   * - ``u_lane2/u_line_buffer/u_bank3``
     - 11
     - +168.1
     - +131.2
     - +197.0
     - +168.2
     - +219.0
     - lane-route-4
   * - ``u_lane3/u_line_buffer/u_bank0``
     - 12
     - +117.5
     - +109.9
     - +210.9
     - +170.1
     - +236.2
     - lane-route-4
   * - ``u_lane3/u_line_buffer/u_bank1``
     - 13
     - +147.3
     - +107.9
     - +192.6
     - +162.8
     - +238.8
     - lane-route-4
   * - ``u_lane3/u_line_buffer/u_bank2``
     - 14
     - +153.2
     - +114.8
     - +178.8
     - +155.9
     - +231.0
     - lane-route-4
   * - ``u_lane3/u_line_buffer/u_bank3``
     - 15
     - +168.1
     - +131.2
     - +197.0
     - +168.2
     - +219.0
     - lane-route-4
   * - ``u_merge_buffer/u_bank0``
     - 16
     - +121.1
     - +77.1
     - +252.5
     - +350.9
     - +130.0
     - top-24
   * - ``u_merge_buffer/u_bank1``
     - 17
     - +120.5
     - +85.5
     - +277.9
     - +127.2
     - +178.7
     - top-24
   * - ``u_merge_buffer/u_bank2``
     - 18
     - +172.9
     - +175.0
     - +292.7
     - +213.0
     - +198.1
     - top-24
   * - ``u_merge_buffer/u_bank3``
     - 19
     - +174.0
     - +170.4
     - +269.0
     - +172.1
     - +188.5
     - top-24
   * - ``u_merge_buffer/u_bank4``
     - 20
     - +256.5
     - +91.6
     - +370.2
     - +133.3
     - +138.0
     - top-24
   * - ``u_merge_buffer/u_bank5``
     - 21
     - +258.0
     - +106.1
     - +396.3
     - +121.3
     - +135.1
     - top-24
   * - ``u_merge_buffer/u_bank6``
     - 22
     - +289.2
     - +104.5
     - +412.7
     - +107.0
     - +145.3
     - top-24
   * - ``u_merge_buffer/u_bank7``
     - 23
     - +290.5
     - +104.6
     - +439.8
     - +109.0
     - +140.8
     - top-24

.. end of generated table bank_hold

Hold is closest at FF, so the worst hold at FF of each level is given as
well:

.. generated table bank_hold_ff: written by scripts/reports/tables.py (make reports) from the bank pin measurement at FF

.. list-table:: Worst hold slack at FF in ps, func mode (estimates, generated)
   :header-rows: 1

   * - level
     - address
     - data in
     - write enable
     - read enable
     - data out
     - run
   * - ``nairn_lane`` (4 banks)
     - +25.2
     - +9.4
     - +49.3
     - +42.1
     - +219.6
     - lane-route-4
   * - ``nairn_lce`` (8 banks)
     - +32.2
     - +12.9
     - +128.2
     - +14.2
     - +114.2
     - top-24

.. end of generated table bank_hold_ff

Setup at the write enables of merge banks 4 to 7, which hold line bits
511:256, misses the 60 ps target, worst at bank 7. In the top's sign-off
timing each of these paths starts at the valid flag of lane 2's return
assembly register (``u_read_return.asm_valid[2]``). Every other pin group
keeps the target, and the lane banks keep it by more than 200 ps.

Static IR drop
--------------

The specification shares 2.5% of static drop as 0.8% in the lane and 1.7% at
the top. The sign-off IR check of the lane feeds it at its 34 M6 pin shapes
of each net. The check of the top feeds the M9 straps at the modelled bump
points (252 points for VDD and 210 for VSS, see "Nairn-LCE integration
notes", section "Power"), and its worst points lie at the lanes. The sum of
the two worst drops is the drop from a bump to the worst lane cell, taken
conservatively, because the two worst points need not lie in the same lane.
The banks' power in both checks is only what their Liberty view and the
sign-off configuration (1.5 mW a macro) state.

.. generated table ir: written by scripts/reports/tables.py (make reports) from the ir check of build/signoff/nairn_{lane,lce}/report.json

.. list-table:: Static IR drop, runs lane-route-4 and top-24 (estimates, generated)
   :header-rows: 1

   * - rail
     - lane
     - top
     - sum
     - against 2.5%
   * - VDD
     - 0.47% (3.3 mV, limit 0.8%)
     - 1.30% (9.1 mV, limit 1.7%) at ``u_lane3``
     - 1.76%
     - +0.74%
   * - VSS
     - 0.47% (3.3 mV, limit 0.8%)
     - 1.58% (11.0 mV, limit 1.7%) at ``u_lane2``
     - 2.05%
     - +0.45%

.. end of generated table ir

Threshold voltage mix
---------------------

At most 28% of the standard cells may be SLVT. The counts leave out taps,
fillers and decaps and include tie cells. The chip counts four lanes and the
top.

.. generated table vt_share: written by scripts/reports/tables.py (make reports) from build/checks/nairn_{lane,lce}/cells.txt

.. list-table:: Standard cells by threshold voltage, final layouts (generated)
   :header-rows: 1

   * - level
     - SLVT
     - LVT
     - RVT
     - SLVT share (at most 28%)
     - run
   * - ``nairn_lane``
     - 6,609
     - 8,339
     - 67,232
     - 8.0%
     - lane-route-4
   * - ``nairn_lce``
     - 31,909
     - 7,687
     - 35,741
     - 42.4%
     - top-24
   * - chip (four lanes and the top)
     - 58,345
     - 41,043
     - 304,669
     - 14.4%
     - lane-route-4, top-24

.. end of generated table vt_share

The top misses its own share. It infers no clock gates in synthesis, so
about 20,000 enable flops each take a mux, and the record of run top-24 finds
those muxes to be most of its SLVT cells. The chip as a whole keeps the
limit.

Utilization
-----------

Utilization is the standard-cell area (taps included, fillers and decaps
left out) over the core area less each macro and its placement halo. At the
top the lanes are macros, and the channels between them count as free area.
The specification's 54% is taken as the upper bar. The sign-off command's
placement figure, shown beside ours, counts the macros (at the top, the
lanes) as used area over the whole core.

.. generated table utilization: written by scripts/reports/tables.py (make reports) from build/checks/nairn_{lane,lce}/cells.txt and sign-off figures

.. list-table:: Utilization of each partition, final layouts (generated)
   :header-rows: 1

   * - level
     - cell area (um2)
     - free core area (um2)
     - macros cut out
     - utilization (at most 54%)
     - sign-off placement figure
     - run
   * - ``nairn_lane``
     - 11,521
     - 22,033
     - 4
     - 52.3%
     - 53.9%
     - lane-route-4
   * - ``nairn_lce``
     - 11,889
     - 60,749
     - 12
     - 19.6%
     - 68.7%
     - top-24

.. end of generated table utilization

The top's low figure is a consequence of its floorplan: the strip's height
is set by the routing across it, not by its cells.

Clock trees
-----------

Each level's tree is measured from its own clock pin to the register clock
pins, in func mode on the sign-off parasitics of each corner. An arrival is
the midpoint of the early and late arrival under the 5% derate, as the port
budgets count it, and skew is the spread between the earliest and latest
register. The mean in each level's timing view is what the parent balances
against. The flow measures it on its own extraction, which puts it 23 to
25 ps earlier at SS than the sign-off extraction does.

.. generated table clock_trees: written by scripts/reports/tables.py (make reports) from build/checks/nairn_{lane,lce}/{SS,TT,FF}_func.txt and the level views

.. list-table:: Clock arrival at the register clock pins from each level's clock pin, func mode, in ps (generated)
   :header-rows: 1

   * - level
     - corner
     - registers
     - earliest
     - mean (insertion)
     - latest
     - skew
     - mean in the timing view
     - run
   * - ``nairn_lane``
     - SS
     - 12,383
     - 395.2
     - 439.0
     - 489.2
     - 94.0
     - 416.0
     - lane-route-4
   * - ``nairn_lane``
     - TT
     - 12,383
     - 289.5
     - 322.1
     - 364.1
     - 74.6
     - 308.5
     - lane-route-4
   * - ``nairn_lane``
     - FF
     - 12,383
     - 230.1
     - 257.2
     - 296.3
     - 66.2
     - 248.1
     - lane-route-4
   * - ``nairn_lce``
     - SS
     - 13,424
     - 759.7
     - 808.9
     - 879.6
     - 119.9
     - 783.9
     - top-24
   * - ``nairn_lce``
     - TT
     - 13,424
     - 533.5
     - 600.6
     - 660.7
     - 127.2
     - 585.5
     - top-24
   * - ``nairn_lce``
     - FF
     - 13,424
     - 401.9
     - 483.2
     - 534.8
     - 132.9
     - 473.0
     - top-24

.. end of generated table clock_trees

In flat timing the lane registers' mean arrival is compared with the top's
own, which the lane port budgets take to be within 15 ps:

.. generated table flat_clock: written by scripts/reports/tables.py (make reports) from build/flat/{SS,FF}/func.log

.. list-table:: Flat timing of both levels, func mode, runs top-24 and lane-route-4 (generated)
   :header-rows: 1

   * - corner
     - mean register arrival (ps)
     - ``u_lane0`` mean against the top's (ps)
     - ``u_lane1`` mean against the top's (ps)
     - ``u_lane2`` mean against the top's (ps)
     - ``u_lane3`` mean against the top's (ps)
     - worst port register against the mean (limit 47 ps)
   * - SS
     - 791.2
     - -11.2
     - -29.5
     - -36.3
     - -14.1
     - +54.8 at ``u_host_write.line_data[387]$_DFFE_PP_``
   * - FF
     - 470.6
     - -4.7
     - -23.7
     - -29.9
     - -7.7
     - +55.1 at ``u_host_write.line_data[387]$_DFFE_PP_``

.. end of generated table flat_clock

The top's tree was balanced against the lane view's mean of 416.0 ps at SS,
and the lanes' registers are still clocked 11 to 36 ps ahead of the top's.
Lanes 1 and 2 are beyond the 15 ps that the lane port budgets assume. What
the routed top takes of each budget is in "Lane port budgets against the
routed top".

Not measured
------------

* Bank pins of the lane instances in the chip's context, since flat timing
  reports no bank pin.
* The aclk tree on its own. Its registers are among the top's registers in
  the clock table.
* Power and IR drop with bank power from anything but the kit's typical-only
  bank view and the configured 1.5 mW a macro.
