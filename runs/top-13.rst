top-13 and top-14: strip height, scan order and a balanced top tree
===================================================================

top-12 left two faults: the strip with upright merge banks did not route,
and the stock tree spread the top's registers over 283 ps at SS, which took
14,570 hold buffers, most of them on scan hops between gated branches. These
runs changed the die, the chain order and the tree, and judged each at
global route or after the tree. All ran on ``770de02`` with the changes of
the commit that carries this record, and on the lane views of lane-route-2.

Strip height
------------

Upright banks take 33.6 um of the strip from the horizontal layers (M2, M4)
over 129.5 um at the centre, where turned banks took 8.4 um (run top-7, which
routed at a 69.1 um strip). We counted, on the placed database, the nets with
pins on both sides of each north-south line through the strip. Between
x = 200 and 380 um there are 1,400 to 1,900 such nets, against about 2,200
horizontal tracks over the bank row of an 81.8 um strip after the router's
derating. Nets do not run straight, so that strip was expected to be full.

We kept the 2:1 outline and the 10 um channels, so a taller strip means a
wider die whose extra width goes to the side margins. Two dies were placed
and routed without a clock tree (``make top-global-route``), side by side:

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - strip (um)
     - extra iterations
     - overflow
     - routing time
   * - top-13a
     - 541.536 by 270.768
     - 81.8
     - 50
     - 330 (M4 145, M6 114, M2 60)
     - 14 min
   * - top-13b
     - 577.968 by 288.984
     - 100.1
     - 10
     - 0
     - 3 min

.. code-block:: text

   top-13a  Total          8528610       1786260           20.94%            29 /  2 / 330
   top-13b  Total         11535231       1811546           15.70%             0 /  0 /  0

The die of top-13b is now the floorplan (``flow/nairn_lce/floorplan.rst``).
The side margins are 36.3 um wide and hold no rows. The supply bumps follow
the die (``scripts/bump_points.py``), 116 points each rail.

Scan order
----------

The chains still cut the flops into columns by location, one column a chain.
Inside a column, flops on one clock net (one gate's branch before the tree)
now follow each other, and branches are taken by their mean row
(``NAIRN_SCAN_BY_CLOCK_NET``). A shift hop then crosses a branch only where
the chain moves to the next gate. The chains hold 621 or 622 flops, as
before.

Tree
----

``flow/balance_tree.tcl`` runs after the stock tree and the bank clock
buffers. It walks the tree from the ``clk`` port, reads each sink's arrival
at SS, and counts a lane's clock pin at its arrival plus the lane's mean
insertion delay from its slow view (454.2 ps, the mean of the min and max
clock tree path arcs). The target is the 99.5th percentile of the sinks. A
branch whose latest sink is more than 25 ps early gets a chain of BUFx4 in
front of its driver, so the net that the driver feeds keeps its load, and the
branches below are judged with that delay added. Three rounds measure again
each time:

.. code-block:: text

   [INFO FLW-0953] 13074 sinks from 699.6 to 875.2 ps, target 818.4 ps
   [INFO FLW-0954] 151 chains added, sinks now 778.2, 793.0, 811.5, 826.9 and 873.5 ps at 0, 5, 50, 95 and 100%
   [INFO FLW-0954] 183 chains added, sinks now 778.3, 798.9, 820.3, 830.0 and 872.7 ps at 0, 5, 50, 95 and 100%
   [INFO FLW-0954] 109 chains added, sinks now 778.3, 805.7, 822.1, 831.9 and 872.7 ps at 0, 5, 50, 95 and 100%

A trial of the same script on the database of top-12 took its spread from
283 to 116 ps before hold repair.

.. list-table:: top-14 after the tree and repair, placement parasitics
   :header-rows: 1

   * - figure
     - top-12
     - top-14
   * - register arrival at SS, min / mean / max (ps)
     - 581.1 / 677.0 / 864.5
     - 778.6 / 821.3 / 862.8
   * - spread at SS / FF (ps)
     - 283.4 / 181.2
     - 84.2 / 64.8
   * - merge banks against the mean at SS (ps)
     - +109 to +176
     - +19 to +54
   * - hold buffers
     - 14,570
     - 4,535
   * - worst hold (ps)
     - +6.8
     - +3.2
   * - WNS / TNS at SS (ps)
     - -482.8 / -184,723
     - -344.6 / -80,015

Setup after the tree
--------------------

The worst paths all start at a lane's ``rd_valid`` and end at the enable of
a clock gate in the read return (the tag FIFO and merge-buffer write
gates):

.. code-block:: text

                      383.7  383.7   clock network delay (propagated)
                52.7    0.0  383.7 ^ u_lane3/clk (nairn_lane)
     1   21.8  103.9 1070.8 1454.5 v u_lane3/rd_valid (nairn_lane)
     1   22.4   23.4   66.6 1521.0 v wire6428/Y (BUFx16f_ASAP7_75t_SL)
     2   22.8   22.4   76.6 1597.7 v rebuffer7415/Y (BUFx16f_ASAP7_75t_SL)
   ...
                44.4    4.1 1886.4 v _59396_/ENA (ICGx1_ASAP7_75t_R)
                      662.5 1605.5   clock network delay (propagated)
                            -344.6   slack (VIOLATED)

The lane's view gives ``rd_valid`` 1,070.8 ps from its clock pin, so it
leaves 633 ps after the top's mean register edge, as the lane's output
budget allows (350 ps outside). The top then carries it 250 um to the centre
and through the arbiter into gate enables, whose clock pins sit 160 ps
before the registers they feed. The budget assumed a register at the end of
that wire. Closing this needs a register on each lane's read valid at the
top, or a smaller lane output delay, and is left to closure.

Global route after the tree: the tag FIFO
-----------------------------------------

With the tree of top-14, global routing after the tree did not converge
either (18,072 overflows after 15 extra iterations), but now in one patch of
about 25 by 20 um beside the east end of the bank row, where single gcells
held 400 wires on 21 tracks:

.. code-block:: text

   Horizontal 21 414 393 342.5700 236.5500 net:_34419_ net:clknet_0__34506_ net:clknet_0__34493_ ...

The patch is the merge buffer's tag FIFO, 128 entries of 17 flops, each
behind a clock gate of its own. The patch held 123 of these gates, placed by
their enables, and 291 tree buffers, since the tree builder gave each entry
a root buffer, two branch buffers and a dummy load. Three changes followed,
each judged by the overflow that the global router reports after 5, 10 and
15 extra iterations:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - after 5
     - after 10
     - after 15
     - after 20
   * - top-14
     - balanced tree
     - 17,290
     - 17,970
     - 18,072
     - stopped
   * - top-15
     - each gate at the centre of its registers
     - 10,550
     - 2,607
     - 3,324
     - stopped
   * - top-16
     - and a gate with up to 24 registers drives them without a tree, sized
       up to ICGx4 (138 gates)
     - 2,504
     - 1,687
     - 1,609
     - 1,468
   * - top-17
     - each gate beside one of its registers instead of their centre
     - 2,074
     -
     -
     -

At the centre of their registers the gates piled up again, because every
entry's flops spread over the whole FIFO. Beside one register each (the n-th
gate beside its n-th register from the west) they spread as the FIFO does.
In top-16 and top-17 two gcells at the south-east corner of bank 7 each keep
an overflow of 200 on one clock net, ``_34414_``, whose flops stand in the
rows beside the bank:

.. code-block:: text

   Horizontal 0 200 200 351.1200 255.3600 net:_34414_

Its flops sit 1.2 um east of the bank, and the gcell that the router charges
lies inside the bank's halo, where no track is free.

top-17 routed globally with ``-allow_congestion``. The router then took the
tree's double-spacing rule off one clock net and started its 30 extra
iterations again, twice in 55 minutes:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__34519_
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: _34427_

We stopped it. top-18 takes the rule off all 356 clock nets that carry it
before routing (``flow/nairn_lce/route_layers.tcl``) and allows 15 extra
iterations. The tree is that of top-17, rebuilt, and global routing ended
with no overflow in 9.4 minutes:

.. code-block:: text

   [INFO FLW-0960] non-default rules taken off 356 nets
   Total         11369531       1904539           16.75%             0 /  0 /  0

The two gcells at bank 7 went away with the rules. Their double spacing
may leave no legal track beside the bank's edge, which we did not check.

.. list-table:: top-18 after the tree and repair, placement parasitics
   :header-rows: 1

   * - figure
     - value
   * - register arrival at SS, min / mean / max (ps)
     - 737.2 / 826.0 / 864.7
   * - spread at SS / FF (ps)
     - 127.5 / 88.2
   * - hold buffers
     - 5,523
   * - worst hold (ps)
     - -10.8
   * - WNS / TNS at SS (ps)
     - -379.7 / -89,383
   * - worst clock-pin slew, any corner (ps)
     - 152.0 at a tag FIFO flop, 1,862 pins over 60

The gates that drive their registers without a tree cost the clock slew:
an ICGx4 reaches 17 flops spread over the whole tag FIFO, and their early
arrival widens the spread from 84 to 128 ps. Both are for closure, where the
tag FIFO's entries should be placed together, so that a gate and its
registers stand in one spot.

top-18 to GDS
-------------

Detailed routing ended with no violation after 38 minutes on 14 threads
(25,991 violations after the first pass, 4,418 after the second, 0 from the
tenth). The top then went through fill, the final report, the GDS merge with
the lane's GDS, its own LEF and Liberty views (one session a corner) and
``make handoff``. Figures of the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup WNS / TNS at SS, func
     - -443.8 ps / 153.2 ns over 1,077 endpoints
     - sign-off slack
   * - hold at SS / FF, func
     - -78.8 ps / -47.1 ps (802 endpoints at FF), scan hops
     - sign-off slack
   * - register arrival at SS (min / mean / max)
     - 748.4 / 894.5 / 948.2 ps
     - own clock-skew check
   * - lane clock pins at SS
     - 406.5 to 432.0 ps, 462 to 488 ps before the top's register mean
     - own clock-skew check
   * - port-register skew at SS
     - 78.2 ps against 47.2, 429 of 1,216 port registers over
     - sign-off clocks
   * - clock-pin slew at TT
     - 144.7 ps on tag FIFO flops, 1,850 pins over 60
     - sign-off clocks
   * - static IR drop
     - VDD 3.70%, VSS 3.92%, at the merge banks
     - sign-off ir
   * - DRC, LVS, equivalence, routing
     - pass
     - sign-off
   * - SRAM-path slack at SS
     - -357.0 ps into bank 7's write enable, +214.9 ps out of the banks
     - own check
   * - utilization, SLVT share
     - 12.9% of the free core, 4.6% SLVT (7.8% for the chip)
     - own checks
   * - idle standard-cell power
     - 10.01% (4.18 mW against 41.72 mW)
     - own ratio of two sign-off power windows
   * - flat timing, func
     - setup -468.0 / -133.0 ps, hold -78.8 / -47.1 ps at SS / FF
     - own flat timing

.. image:: top-18.png

The lane's ``rd_valid`` path is the main setup miss. It reaches the
merge-buffer write enables too, which is why the SRAM-path check fails into
the banks while the banks' outputs keep 215 ps. The drop peaks at the bank
row, which stands at the die's north centre between two VDD bump rows. The
scan shift simulation on the final netlist passes on 105 of 106 chains;
chain 90 reads 48 wrong bits (not analysed). These stand in the open list
with their figures, for closure.
