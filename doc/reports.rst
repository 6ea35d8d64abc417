Nairn-LCE implementation reports
================================

Nairn-LCE is built as one hard block, ``nairn_lce``. Its top strip holds the
host write path, the read return with its eight merge banks, the registers and
the MBIST controller, and it sits above four copies of the hardened lane
``nairn_lane`` (``u_lane0`` at the west end to ``u_lane3`` at the east end),
each with four line-buffer banks. The figures here are those of the lane's
run lane-route-6 and of the top's run top-33, which was built on
lane-route-6's views. The lane passes its sign-off. The top misses setup on
two inputs of lane 3 and the slew limit on the nets into them, and its
record gives the cause.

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
     - 48.73
     - 2.16
     - 4.43%
     - lane-route-6
   * - ``nairn_lce``
     - 620 to 3449
     - 3490 to 5376
     - 56.31
     - 5.87
     - 10.43%
     - top-33
   * - chip (four lanes and the top)
     -
     -
     - 251.23
     - 14.51
     - 5.78%
     - lane-route-6, top-33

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
lane-route-6). Their paths start and end at lane registers on the lane's own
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
     - +483.6
     - +580.5
     - +527.4
     - +578.3
     - +377.6
     - lane-route-6
   * - ``u_lane0/u_line_buffer/u_bank1``
     - 1
     - +477.1
     - +547.9
     - +509.0
     - +586.9
     - +354.1
     - lane-route-6
   * - ``u_lane0/u_line_buffer/u_bank2``
     - 2
     - +496.6
     - +569.9
     - +553.2
     - +593.9
     - +280.8
     - lane-route-6
   * - ``u_lane0/u_line_buffer/u_bank3``
     - 3
     - +431.2
     - +537.5
     - +523.5
     - +588.8
     - +255.2
     - lane-route-6
   * - ``u_lane1/u_line_buffer/u_bank0``
     - 4
     - +483.6
     - +580.5
     - +527.4
     - +578.3
     - +377.6
     - lane-route-6
   * - ``u_lane1/u_line_buffer/u_bank1``
     - 5
     - +477.1
     - +547.9
     - +509.0
     - +586.9
     - +354.1
     - lane-route-6
   * - ``u_lane1/u_line_buffer/u_bank2``
     - 6
     - +496.6
     - +569.9
     - +553.2
     - +593.9
     - +280.8
     - lane-route-6
   * - ``u_lane1/u_line_buffer/u_bank3``
     - 7
     - +431.2
     - +537.5
     - +523.5
     - +588.8
     - +255.2
     - lane-route-6
   * - ``u_lane2/u_line_buffer/u_bank0``
     - 8
     - +483.6
     - +580.5
     - +527.4
     - +578.3
     - +377.6
     - lane-route-6
   * - ``u_lane2/u_line_buffer/u_bank1``
     - 9
     - +477.1
     - +547.9
     - +509.0
     - +586.9
     - +354.1
     - lane-route-6
   * - ``u_lane2/u_line_buffer/u_bank2``
     - 10
     - +496.6
     - +569.9
     - +553.2
     - +593.9
     - +280.8
     - lane-route-6
   * - ``u_lane2/u_line_buffer/u_bank3``
     - 11
     - +431.2
     - +537.5
     - +523.5
     - +588.8
     - +255.2
     - lane-route-6
   * - ``u_lane3/u_line_buffer/u_bank0``
     - 12
     - +483.6
     - +580.5
     - +527.4
     - +578.3
     - +377.6
     - lane-route-6
   * - ``u_lane3/u_line_buffer/u_bank1``
     - 13
     - +477.1
     - +547.9
     - +509.0
     - +586.9
     - +354.1
     - lane-route-6
   * - ``u_lane3/u_line_buffer/u_bank2``
     - 14
     - +496.6
     - +569.9
     - +553.2
     - +593.9
     - +280.8
     - lane-route-6
   * - ``u_lane3/u_line_buffer/u_bank3``
     - 15
     - +431.2
     - +537.5
     - +523.5
     - +588.8
     - +255.2
     - lane-route-6
   * - ``u_merge_buffer/u_bank0``
     - 16
     - +445.6
     - +529.5
     - +554.1
     - +116.5
     - +330.8
     - top-33
   * - ``u_merge_buffer/u_bank1``
     - 17
     - +413.3
     - +539.2
     - +564.1
     - +483.2
     - +341.4
     - top-33
   * - ``u_merge_buffer/u_bank2``
     - 18
     - +400.9
     - +507.3
     - +592.8
     - +407.9
     - +287.0
     - top-33
   * - ``u_merge_buffer/u_bank3``
     - 19
     - +361.3
     - +538.8
     - +532.9
     - +402.4
     - +270.7
     - top-33
   * - ``u_merge_buffer/u_bank4``
     - 20
     - +306.4
     - +529.8
     - +564.1
     - +366.0
     - +285.1
     - top-33
   * - ``u_merge_buffer/u_bank5``
     - 21
     - +270.3
     - +519.2
     - +667.9
     - +478.6
     - +277.9
     - top-33
   * - ``u_merge_buffer/u_bank6``
     - 22
     - +265.4
     - +457.4
     - +570.3
     - +468.2
     - +203.8
     - top-33
   * - ``u_merge_buffer/u_bank7``
     - 23
     - +264.5
     - +529.6
     - +553.9
     - +404.8
     - +201.5
     - top-33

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
     - +116.1
     - +102.8
     - +203.3
     - +155.7
     - +189.4
     - lane-route-6
   * - ``u_lane0/u_line_buffer/u_bank1``
     - 1
     - +156.6
     - +131.7
     - +210.4
     - +159.0
     - +185.2
     - lane-route-6
   * - ``u_lane0/u_line_buffer/u_bank2``
     - 2
     - +158.1
     - +123.4
     - +171.8
     - +141.2
     - +185.7
     - lane-route-6
   * - ``u_lane0/u_line_buffer/u_bank3``
     - 3
     - +163.4
     - +131.3
     - +197.2
     - +144.0
     - +187.6
     - lane-route-6
   * - ``u_lane1/u_line_buffer/u_bank0``
     - 4
     - +116.1
     - +102.8
     - +203.3
     - +155.7
     - +189.4
     - lane-route-6
   * - ``u_lane1/u_line_buffer/u_bank1``
     - 5
     - +156.6
     - +131.7
     - +210.4
     - +159.0
     - +185.2
     - lane-route-6
   * - ``u_lane1/u_line_buffer/u_bank2``
     - 6
     - +158.1
     - +123.4
     - +171.8
     - +141.2
     - +185.7
     - lane-route-6
   * - ``u_lane1/u_line_buffer/u_bank3``
     - 7
     - +163.4
     - +131.3
     - +197.2
     - +144.0
     - +187.6
     - lane-route-6
   * - ``u_lane2/u_line_buffer/u_bank0``
     - 8
     - +116.1
     - +102.8
     - +203.3
     - +155.7
     - +189.4
     - lane-route-6
   * - ``u_lane2/u_line_buffer/u_bank1``
     - 9
     - +156.6
     - +131.7
     - +210.4
     - +159.0
     - +185.2
     - lane-route-6
   * - ``u_lane2/u_line_buffer/u_bank2``
     - 10
     - +158.1
     - +123.4
     - +171.8
     - +141.2
     - +185.7
     - lane-route-6
   * - ``u_lane2/u_line_buffer/u_bank3``
     - 11
     - +163.4
     - +131.3
     - +197.2
     - +144.0
     - +187.6
     - lane-route-6
   * - ``u_lane3/u_line_buffer/u_bank0``
     - 12
     - +116.1
     - +102.8
     - +203.3
     - +155.7
     - +189.4
     - lane-route-6
   * - ``u_lane3/u_line_buffer/u_bank1``
     - 13
     - +156.6
     - +131.7
     - +210.4
     - +159.0
     - +185.2
     - lane-route-6
   * - ``u_lane3/u_line_buffer/u_bank2``
     - 14
     - +158.1
     - +123.4
     - +171.8
     - +141.2
     - +185.7
     - lane-route-6
   * - ``u_lane3/u_line_buffer/u_bank3``
     - 15
     - +163.4
     - +131.3
     - +197.2
     - +144.0
     - +187.6
     - lane-route-6
   * - ``u_merge_buffer/u_bank0``
     - 16
     - +95.4
     - +93.3
     - +148.9
     - +437.2
     - +264.9
     - top-33
   * - ``u_merge_buffer/u_bank1``
     - 17
     - +91.8
     - +85.1
     - +141.6
     - +68.8
     - +157.2
     - top-33
   * - ``u_merge_buffer/u_bank2``
     - 18
     - +112.6
     - +90.3
     - +130.8
     - +106.1
     - +221.6
     - top-33
   * - ``u_merge_buffer/u_bank3``
     - 19
     - +116.6
     - +122.3
     - +176.5
     - +107.1
     - +179.4
     - top-33
   * - ``u_merge_buffer/u_bank4``
     - 20
     - +153.4
     - +105.4
     - +160.4
     - +148.3
     - +195.8
     - top-33
   * - ``u_merge_buffer/u_bank5``
     - 21
     - +153.8
     - +98.3
     - +92.2
     - +74.5
     - +183.6
     - top-33
   * - ``u_merge_buffer/u_bank6``
     - 22
     - +111.5
     - +106.6
     - +112.9
     - +114.6
     - +229.3
     - top-33
   * - ``u_merge_buffer/u_bank7``
     - 23
     - +115.6
     - +125.1
     - +126.5
     - +117.3
     - +261.7
     - top-33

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
     - +25.4
     - +11.0
     - +42.0
     - +32.2
     - +197.9
     - lane-route-6
   * - ``nairn_lce`` (8 banks)
     - +10.6
     - +6.5
     - +11.3
     - +14.6
     - +183.7
     - top-33

.. end of generated table bank_hold_ff

Every pin group keeps the 60 ps setup target at SS, the merge banks by
116.5 ps at worst (bank 0) and the lane banks by 255.2 ps.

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

.. list-table:: Static IR drop, runs lane-route-6 and top-33 (estimates, generated)
   :header-rows: 1

   * - rail
     - lane
     - top
     - sum
     - against 2.5%
   * - VDD
     - 0.47% (3.3 mV, limit 0.8%)
     - 1.30% (9.1 mV, limit 1.7%) at ``u_lane3``
     - 1.77%
     - +0.73%
   * - VSS
     - 0.47% (3.3 mV, limit 0.8%)
     - 1.59% (11.1 mV, limit 1.7%) at ``u_lane2``
     - 2.06%
     - +0.44%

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
     - 6,503
     - 8,337
     - 67,391
     - 7.9%
     - lane-route-6
   * - ``nairn_lce``
     - 5,253
     - 8,315
     - 47,849
     - 8.6%
     - top-33
   * - chip (four lanes and the top)
     - 31,265
     - 41,663
     - 317,413
     - 8.0%
     - lane-route-6, top-33

.. end of generated table vt_share

Both levels and the chip keep the limit.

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
     - 11,548
     - 22,033
     - 4
     - 52.4%
     - 54.0%
     - lane-route-6
   * - ``nairn_lce``
     - 10,875
     - 60,749
     - 12
     - 17.9%
     - 68.1%
     - top-33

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
     - 407.4
     - 431.9
     - 472.4
     - 65.0
     - 408.8
     - lane-route-6
   * - ``nairn_lane``
     - TT
     - 12,383
     - 300.6
     - 320.1
     - 353.3
     - 52.7
     - 306.4
     - lane-route-6
   * - ``nairn_lane``
     - FF
     - 12,383
     - 240.7
     - 257.5
     - 290.9
     - 50.2
     - 248.3
     - lane-route-6
   * - ``nairn_lce``
     - SS
     - 14,012
     - 648.1
     - 733.1
     - 770.2
     - 122.0
     - 715.0
     - top-33
   * - ``nairn_lce``
     - TT
     - 14,012
     - 473.0
     - 533.1
     - 564.0
     - 90.9
     - 522.2
     - top-33
   * - ``nairn_lce``
     - FF
     - 14,012
     - 359.8
     - 420.6
     - 456.6
     - 96.7
     - 413.1
     - top-33

.. end of generated table clock_trees

In flat timing the lane registers' mean arrival is compared with the top's
own, which the lane port budgets take to be within 15 ps:

.. generated table flat_clock: written by scripts/reports/tables.py (make reports) from build/flat/{SS,FF}/func.log

.. list-table:: Flat timing of both levels, func mode, runs top-33 and lane-route-6 (generated)
   :header-rows: 1

   * - corner
     - mean register arrival (ps)
     - ``u_lane0`` mean against the top's (ps)
     - ``u_lane1`` mean against the top's (ps)
     - ``u_lane2`` mean against the top's (ps)
     - ``u_lane3`` mean against the top's (ps)
     - worst port register against the mean (limit 47 ps)
   * - SS
     - 718.0
     - -17.2
     - -20.7
     - -18.8
     - -21.7
     - +37.2 at ``u_host_write.line_data[231]$_DFFE_PP_``
   * - FF
     - 427.5
     - +15.7
     - +3.7
     - +3.0
     - +11.8
     - -35.8 at ``u_host_write.line_data[438]$_DFFE_PP_``

.. end of generated table flat_clock

The top's tree was balanced against the lane view's mean of 408.8 ps at SS,
and the lanes' registers are still clocked 17 to 22 ps ahead of the top's at
SS, beyond the 15 ps that the lane port budgets assume. What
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
