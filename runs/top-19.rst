top-19: top paths from flops, gates below their delay, a stronger grid
=====================================================================

The whole sign-off of top-18 failed setup by 443.8 ps, and its worst paths
were of four kinds, none of them a matter of placement. A lane's
``rd_valid`` decided in the same cycle the merge banks' write enables and
the tag FIFO's 128 entry gates, 250 um away. The write queues' binary head
drove a 256-bit beat mux into the lanes' ``wr_data`` pins (-242.7 ps). The
root gates were clocked 450 to 700 ps ahead of their registers, so the
write gate's enable missed by 405.5 ps. The bank read enables shared one
weak net with the 128 read-select enables (-181.1 ps). Static IR drop was
3.70% on VDD and 3.92% on VSS against 1.7%.

top-19 ran on ``a15091e`` (RTL of ``305ed68``) with the lane views of
lane-route-2, on ten threads.

Changes
-------

* RTL (``305ed68``, design review C6). The banks and the tag FIFO are
  written whenever a granted line is held and the bypass is closed, and
  only a taken line moves the pointer. The entry at the pointer is always
  free then, because the arbiter grants only with room. The tag FIFO's
  entry enables come from a one-hot write select. The write queues select
  their beat with one-hot copies per 64-bit slice, their busy flag is a
  flop, and the banks' read enable comes from copies of the empty and room
  flags. The top bench passed 16 of 16 runs with decode latency 7 and
  1,000 lines per kcycle each way (run rtl19, a sign-off run of bench,
  coverage and rtl on the RTL).
* Tree (``flow/balance_tree.tcl``). After the balancing chains, each gate
  whose branch starts with at least three single-load buffers gets a copy
  at the end of that chain. The read gate got copies below 10 buffers and
  the write gate below 15, so their enables are timed against the clock
  there.
* Grid (``flow/nairn_lce/pdn.tcl``, C7). M7 ties every 2.7 um, 2 um M8
  every 3 um, 8 um M9 every 10 um, extra M5 straps every 2.16 um over each
  merge bank. An exploratory solve of the routed top-18 database, with the
  sign-off's instance powers and bumps and OpenROAD's own
  ``analyze_power_grid``, put this grid (with bank straps every 1.08 um) at
  1.29% on VDD and 1.64% on VSS.

First attempt: registers gathered beside their gates
----------------------------------------------------

The first attempt also moved the registers of each gate with at most 24 of
them into a block beside the gate before the tree, to cure the tag FIFO's
145 ps of clock slew. Global routing then ended with congestion:

.. code-block:: text

   M2             1809699        356187           19.68%             4 /  1 / 7177
   M4             2087284        519751           24.90%             5 /  1 / 8175
   M6             1478581        321325           21.73%             5 /  1 / 4752
   Total         11177341       2112041           18.90%            17 / 13 / 20765
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat over the tag FIFO (x 303 to 363 um, y 223 to 251 um) and
north of it. With every entry in one block, each of the 17 bits' 128-input
read mux spans the whole FIFO, where placement had kept each bit's mux in
a column. The gathering was taken out (``a15091e``). The same database,
grid and tree without it routed with no overflow in 8 min 21 s, so the
tag FIFO's clock slew stays open.

Tree and routing
----------------

.. code-block:: text

   clock arrival at 13294 register clock pins
   corner        min     mean      max   spread
   slow        681.5    783.0    818.8    137.3
   fast        391.0    445.8    490.6     99.6
   worst slew at 13576 clock pins, any corner: 155.5 at u_merge_buffer.side_entry[2][498]$_DFFE_PP_/CLK, 1751 over 60

Setup after the tree and its repair was -236.6 ps on placement parasitics
(255 endpoints), against -344.6 ps in top-14, all at the read return's
output-stage registers behind ``rd_valid``. Hold repair took 5,225
buffers.

A timing probe of the global-route database with route estimates (an
exploratory session, raw mode constraints) showed the targeted paths met:
write gate enable +252.6 ps (was -405.5), read gate enable +175.4 ps, bank
write enables +102.0 to +108.0 ps (was -357.0), lane ``wr_data`` +204.0 ps
(was -242.7), lane ``cmp_ready`` -84.2 ps (was -271.9), bank read enables
-27.0 to -68.6 ps (was -181.1).

Global routing: 0 overflow. Detailed routing: 27,768 violations after the
first pass, 5,638, 4,921, then 450 after the fourth.
The router ended with no violation after 67 minutes on ten threads.

.. image:: top-19.png

Sign-off
--------

Whole run with ``--record`` on the final database (lane views of
lane-route-2): SIGNOFF FAIL, 23 checks passed, LVS, equivalence, routing,
gatesim (24 of 24), bench, coverage, mutants, structure and crossings among
them.

.. code-block:: text

   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row nairn_lce:ir: remove the row
   FAIL  drc          3 of 4 items passed
           fail rule/M9.W.5: 56 of 'Max. width of M9 : 2000nm' at (336.08, 144.45) in nairn_lce ...
   OPEN  slack        fail setup/func/SS: -0.42561 ns, u_lane3/rd_valid to
                      u_read_return.g_slice[8].skid_has_copy$_DFF_P_/D; 1357 of 30106 endpoints miss
   OPEN  clocks       fail slew/func/TT: 176.4 ps (at most 60), u_merge_buffer.side_entry[2][383]$_DFFE_PP_/CLK
                      fail port_skew/func/SS/clk: 0.087849 ns (at most 0.04715)
   OPEN  electrical   fail slew/func/SS: 888 pins over; worst _43441_/C 0.6828 ns
   OPEN  levels       fail nairn_lane: build/signoff/nairn_lane/report.json says FAIL

.. list-table::
   :header-rows: 1

   * - item
     - top-18
     - top-19
   * - setup at SS, func (ps)
     - -443.8 (1,077 endpoints)
     - -425.6 (1,357 endpoints), all behind ``rd_valid``
   * - hold at SS / FF (ps)
     - -78.8 / -47.1
     - -62.3 / -49.2
   * - static IR, VDD / VSS
     - 3.70% / 3.92%
     - 1.34% / 1.58% (limit 1.7%)
   * - DRC
     - pass
     - 56 M9 width markers
   * - clock-pin slew at TT (ps)
     - 144.7
     - 176.4
   * - port-register skew at SS (ps)
     - 78.2
     - 87.8
   * - slew pins over 320 ps at SS
     - 743
     - 888
   * - SRAM-path slack, into / out of the banks (ps, own)
     - -357.0 / +214.9
     - -162.7 / +127.0
   * - flat timing, SS func setup / hold (ps, own)
     - -468.0 / -78.8
     - -442.2 / -114.2
   * - scan shift on the final netlist (own)
     - 105 of 106 chains
     - 106 of 106, 0 wrong bits
   * - SLVT, top / chip (own)
     - 4.6% / 7.8%
     - 7.2% / 8.2%

The gate and bank enables and the write-queue beats no longer appear among
the misses. What is left of setup is the read return's output-stage copies,
which still take the lane's ``rd_valid`` in the cycle it arrives. The
static drop now meets its limit on both rails, but the 8 um M9 straps break
the rule deck's 2 um maximum width, which the exploratory solve did not
check. The next grid needs M9 straps of at most 2 um at a finer pitch.
The scan shift passes on every chain once flop outputs change 50 ps after
the edge in the simulation; chain 90's 48 wrong bits in top-18 came from
the zero-delay race, and the same top-18 netlist passes with the change.

The idle-power ratio of the standard cells is 12.04% (4.932 mW idle over
1,886 ns against 40.953 mW at full load, ``make top-idle-ratio``), against
10.01% in top-18 and the limit of 14%. The cause of the rise was not
analysed; the speculative bank and tag FIFO writes only act while the read
gate is open.
