Nairn-LCE implementation reports
================================

Nairn-LCE is built as one hard block, ``nairn_lce``. Its top strip holds the
host write path, the read return with its eight merge banks, the registers and
the MBIST controller, and it sits above four copies of the hardened lane
``nairn_lane`` (``u_lane0`` at the west end to ``u_lane3`` at the east end),
each with four line-buffer banks. The figures here are those of the lane's
run lane-route-7 and of the top's run top-36, which was built on
lane-route-7's views. The lane passes its sign-off. The top misses setup by
1.8 ps on one path out of lane 3 and the port-register window by 1.6 ps on
one register, and its record gives the cause.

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
     - 2.17
     - 4.45%
     - lane-route-7
   * - ``nairn_lce``
     - 620 to 3449
     - 3490 to 5376
     - 56.64
     - 5.85
     - 10.34%
     - top-36
   * - chip (four lanes and the top)
     -
     -
     - 251.54
     - 14.53
     - 5.78%
     - lane-route-7, top-36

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
lane-route-7). Their paths start and end at lane registers on the lane's own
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
     - +483.4
     - +573.2
     - +522.0
     - +587.9
     - +378.8
     - lane-route-7
   * - ``u_lane0/u_line_buffer/u_bank1``
     - 1
     - +467.5
     - +560.3
     - +500.1
     - +592.4
     - +359.0
     - lane-route-7
   * - ``u_lane0/u_line_buffer/u_bank2``
     - 2
     - +494.4
     - +562.8
     - +547.1
     - +602.8
     - +276.9
     - lane-route-7
   * - ``u_lane0/u_line_buffer/u_bank3``
     - 3
     - +431.3
     - +538.1
     - +511.7
     - +601.6
     - +252.8
     - lane-route-7
   * - ``u_lane1/u_line_buffer/u_bank0``
     - 4
     - +483.4
     - +573.2
     - +522.0
     - +587.9
     - +378.8
     - lane-route-7
   * - ``u_lane1/u_line_buffer/u_bank1``
     - 5
     - +467.5
     - +560.3
     - +500.1
     - +592.4
     - +359.0
     - lane-route-7
   * - ``u_lane1/u_line_buffer/u_bank2``
     - 6
     - +494.4
     - +562.8
     - +547.1
     - +602.8
     - +276.9
     - lane-route-7
   * - ``u_lane1/u_line_buffer/u_bank3``
     - 7
     - +431.3
     - +538.1
     - +511.7
     - +601.6
     - +252.8
     - lane-route-7
   * - ``u_lane2/u_line_buffer/u_bank0``
     - 8
     - +483.4
     - +573.2
     - +522.0
     - +587.9
     - +378.8
     - lane-route-7
   * - ``u_lane2/u_line_buffer/u_bank1``
     - 9
     - +467.5
     - +560.3
     - +500.1
     - +592.4
     - +359.0
     - lane-route-7
   * - ``u_lane2/u_line_buffer/u_bank2``
     - 10
     - +494.4
     - +562.8
     - +547.1
     - +602.8
     - +276.9
     - lane-route-7
   * - ``u_lane2/u_line_buffer/u_bank3``
     - 11
     - +431.3
     - +538.1
     - +511.7
     - +601.6
     - +252.8
     - lane-route-7
   * - ``u_lane3/u_line_buffer/u_bank0``
     - 12
     - +483.4
     - +573.2
     - +522.0
     - +587.9
     - +378.8
     - lane-route-7
   * - ``u_lane3/u_line_buffer/u_bank1``
     - 13
     - +467.5
     - +560.3
     - +500.1
     - +592.4
     - +359.0
     - lane-route-7
   * - ``u_lane3/u_line_buffer/u_bank2``
     - 14
     - +494.4
     - +562.8
     - +547.1
     - +602.8
     - +276.9
     - lane-route-7
   * - ``u_lane3/u_line_buffer/u_bank3``
     - 15
     - +431.3
     - +538.1
     - +511.7
     - +601.6
     - +252.8
     - lane-route-7
   * - ``u_merge_buffer/u_bank0``
     - 16
     - +453.9
     - +529.7
     - +556.8
     - +34.0
     - +328.9
     - top-36
   * - ``u_merge_buffer/u_bank1``
     - 17
     - +423.0
     - +518.6
     - +567.0
     - +485.0
     - +329.8
     - top-36
   * - ``u_merge_buffer/u_bank2``
     - 18
     - +405.0
     - +486.5
     - +593.7
     - +415.8
     - +290.3
     - top-36
   * - ``u_merge_buffer/u_bank3``
     - 19
     - +367.4
     - +524.3
     - +545.2
     - +420.5
     - +276.3
     - top-36
   * - ``u_merge_buffer/u_bank4``
     - 20
     - +312.3
     - +496.4
     - +564.4
     - +340.6
     - +286.3
     - top-36
   * - ``u_merge_buffer/u_bank5``
     - 21
     - +277.5
     - +540.9
     - +672.6
     - +333.1
     - +280.2
     - top-36
   * - ``u_merge_buffer/u_bank6``
     - 22
     - +262.4
     - +469.8
     - +556.2
     - +505.9
     - +217.0
     - top-36
   * - ``u_merge_buffer/u_bank7``
     - 23
     - +260.7
     - +548.5
     - +548.0
     - +514.7
     - +220.7
     - top-36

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
     - +114.0
     - +90.2
     - +207.0
     - +145.5
     - +204.2
     - lane-route-7
   * - ``u_lane0/u_line_buffer/u_bank1``
     - 1
     - +158.4
     - +123.3
     - +217.3
     - +155.4
     - +191.7
     - lane-route-7
   * - ``u_lane0/u_line_buffer/u_bank2``
     - 2
     - +159.0
     - +115.2
     - +174.6
     - +133.2
     - +192.8
     - lane-route-7
   * - ``u_lane0/u_line_buffer/u_bank3``
     - 3
     - +153.4
     - +131.3
     - +205.8
     - +131.0
     - +196.0
     - lane-route-7
   * - ``u_lane1/u_line_buffer/u_bank0``
     - 4
     - +114.0
     - +90.2
     - +207.0
     - +145.5
     - +204.2
     - lane-route-7
   * - ``u_lane1/u_line_buffer/u_bank1``
     - 5
     - +158.4
     - +123.3
     - +217.3
     - +155.4
     - +191.7
     - lane-route-7
   * - ``u_lane1/u_line_buffer/u_bank2``
     - 6
     - +159.0
     - +115.2
     - +174.6
     - +133.2
     - +192.8
     - lane-route-7
   * - ``u_lane1/u_line_buffer/u_bank3``
     - 7
     - +153.4
     - +131.3
     - +205.8
     - +131.0
     - +196.0
     - lane-route-7
   * - ``u_lane2/u_line_buffer/u_bank0``
     - 8
     - +114.0
     - +90.2
     - +207.0
     - +145.5
     - +204.2
     - lane-route-7
   * - ``u_lane2/u_line_buffer/u_bank1``
     - 9
     - +158.4
     - +123.3
     - +217.3
     - +155.4
     - +191.7
     - lane-route-7
   * - ``u_lane2/u_line_buffer/u_bank2``
     - 10
     - +159.0
     - +115.2
     - +174.6
     - +133.2
     - +192.8
     - lane-route-7
   * - ``u_lane2/u_line_buffer/u_bank3``
     - 11
     - +153.4
     - +131.3
     - +205.8
     - +131.0
     - +196.0
     - lane-route-7
   * - ``u_lane3/u_line_buffer/u_bank0``
     - 12
     - +114.0
     - +90.2
     - +207.0
     - +145.5
     - +204.2
     - lane-route-7
   * - ``u_lane3/u_line_buffer/u_bank1``
     - 13
     - +158.4
     - +123.3
     - +217.3
     - +155.4
     - +191.7
     - lane-route-7
   * - ``u_lane3/u_line_buffer/u_bank2``
     - 14
     - +159.0
     - +115.2
     - +174.6
     - +133.2
     - +192.8
     - lane-route-7
   * - ``u_lane3/u_line_buffer/u_bank3``
     - 15
     - +153.4
     - +131.3
     - +205.8
     - +131.0
     - +196.0
     - lane-route-7
   * - ``u_merge_buffer/u_bank0``
     - 16
     - +102.3
     - +94.2
     - +146.3
     - +463.0
     - +149.1
     - top-36
   * - ``u_merge_buffer/u_bank1``
     - 17
     - +107.9
     - +84.8
     - +138.6
     - +100.9
     - +161.1
     - top-36
   * - ``u_merge_buffer/u_bank2``
     - 18
     - +114.3
     - +91.6
     - +129.4
     - +135.6
     - +187.2
     - top-36
   * - ``u_merge_buffer/u_bank3``
     - 19
     - +113.6
     - +92.0
     - +166.3
     - +131.9
     - +205.7
     - top-36
   * - ``u_merge_buffer/u_bank4``
     - 20
     - +140.6
     - +104.8
     - +160.1
     - +197.4
     - +152.0
     - top-36
   * - ``u_merge_buffer/u_bank5``
     - 21
     - +149.8
     - +91.1
     - +88.2
     - +231.5
     - +148.3
     - top-36
   * - ``u_merge_buffer/u_bank6``
     - 22
     - +121.1
     - +88.9
     - +127.8
     - +70.2
     - +170.5
     - top-36
   * - ``u_merge_buffer/u_bank7``
     - 23
     - +129.4
     - +94.5
     - +134.6
     - +61.2
     - +171.3
     - top-36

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
     - +22.7
     - +1.0
     - +43.6
     - +20.7
     - +205.5
     - lane-route-7
   * - ``nairn_lce`` (8 banks)
     - +14.0
     - +7.2
     - +9.0
     - +15.5
     - +156.8
     - top-36

.. end of generated table bank_hold_ff

Every pin group keeps the 60 ps setup target at SS but one: merge bank 0's
read enable has 34.0 ps, where bank 0's clock pins arrive 46 ps before the
register mean. The other merge-bank groups keep 217.0 ps or more, and the
lane banks 252.8 ps.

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

.. list-table:: Static IR drop, runs lane-route-7 and top-36 (estimates, generated)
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
     - 6,472
     - 8,367
     - 67,275
     - 7.9%
     - lane-route-7
   * - ``nairn_lce``
     - 5,378
     - 9,085
     - 47,325
     - 8.7%
     - top-36
   * - chip (four lanes and the top)
     - 31,266
     - 42,553
     - 316,425
     - 8.0%
     - lane-route-7, top-36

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
     - 11,538
     - 22,033
     - 4
     - 52.4%
     - 54.0%
     - lane-route-7
   * - ``nairn_lce``
     - 10,903
     - 60,749
     - 12
     - 17.9%
     - 68.1%
     - top-36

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
against. The flow measures it on its own extraction, which puts it 23.6 ps
earlier at SS than the sign-off extraction does in the lane, and 16.7 ps
earlier at the top.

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
     - 412.5
     - 434.3
     - 474.3
     - 61.8
     - 410.7
     - lane-route-7
   * - ``nairn_lane``
     - TT
     - 12,383
     - 305.3
     - 321.7
     - 358.8
     - 53.6
     - 307.7
     - lane-route-7
   * - ``nairn_lane``
     - FF
     - 12,383
     - 244.2
     - 258.6
     - 295.6
     - 51.4
     - 249.2
     - lane-route-7
   * - ``nairn_lce``
     - SS
     - 14,012
     - 667.1
     - 740.4
     - 790.4
     - 123.3
     - 723.7
     - top-36
   * - ``nairn_lce``
     - TT
     - 14,012
     - 473.7
     - 539.9
     - 588.2
     - 114.5
     - 529.8
     - top-36
   * - ``nairn_lce``
     - FF
     - 14,012
     - 360.3
     - 426.6
     - 475.5
     - 115.2
     - 419.7
     - top-36

.. end of generated table clock_trees

In flat timing the lane registers' mean arrival is compared with the top's
own, which the lane port budgets take to be within 15 ps:

.. generated table flat_clock: written by scripts/reports/tables.py (make reports) from build/flat/{SS,FF}/func.log

.. list-table:: Flat timing of both levels, func mode, runs top-36 and lane-route-7 (generated)
   :header-rows: 1

   * - corner
     - mean register arrival (ps)
     - ``u_lane0`` mean against the top's (ps)
     - ``u_lane1`` mean against the top's (ps)
     - ``u_lane2`` mean against the top's (ps)
     - ``u_lane3`` mean against the top's (ps)
     - worst port register against the mean (limit 47 ps)
   * - SS
     - 717.3
     - -29.1
     - -29.4
     - -30.2
     - -30.8
     - +66.0 at ``u_read_return.g_slice[6].read_select[2]$_SDFFE_PP0P_``
   * - FF
     - 425.6
     - +4.0
     - -5.1
     - -8.1
     - +2.5
     - +47.4 at ``u_read_return.g_slice[6].read_select[2]$_SDFFE_PP0P_``

.. end of generated table flat_clock

The top's tree was balanced against the lane view's mean of 410.7 ps at SS,
and the lanes' registers are clocked 29 to 31 ps ahead of the top's at SS,
beyond the 15 ps that the lane port budgets assume. At FF they lie within
8 ps of the top's. What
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
