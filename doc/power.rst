Idle power
==========

The standard cells of an idle block must draw at most 14% of their power
under the sustained workload, because the block idles between bursts within
a tight standby budget. Both figures come from the same netlist, the same
parasitics, the same corner and the same tool, so their ratio carries no
offset between methods.

Method
------

We simulate the sign-off netlist at gate level and annotate its activity in
OpenROAD.

* Full load is the load window of the main testbench's ``workload`` run,
  from ``load_start_ns`` to ``load_end_ns`` (3,000 cycles at 943 ps).
* Idle is a run of the idle testbench (``tb/power``) on the same netlist. The
  clock runs, resets are released, every setting is at its reset value and no
  port carries traffic, so the root clock gates close. The window is 2,000
  cycles and starts 200 cycles after the reset release.
* The idle stretch at the end of the ``workload`` run is measured the same
  way and reported beside it. It differs from the idle run in that the
  testbench keeps changing the data inputs while the valids are low.

The simulator is Verilator, with the kit's behavioural models of the cells
and ``tb/models/fakeregfile_128x64.sv`` for the banks. The kit models only
its RVT cells, so the script repeats those modules under the LVT and SLVT
names, whose functions are the same. Simulation has zero delay, so glitches
are not counted.

``scripts/idle_power.py`` reads the value dump of each run, counts the
transitions and the high time of every net of the design within each
window, and writes a SAIF file that gives each cell pin the activity of its
net. ``flow/power/power.tcl`` reads the netlist, the TT libraries of all
three threshold flavours, the functional SDC and the typical-corner SPEF
(one file for the top and one for each lane instance), then ``read_saif``
and ``report_power``.

The standard-cell figure is the total of ``report_power`` less the power of
the bank macros. Clock-tree buffers, clock gates and the dummy loads of the
tree are standard cells and are counted. The tool puts them in its Clock
group, which the script reports separately. Bank leakage and bank switching
are left out of both figures.

Checks
------

The script exits non-zero when any of these holds:

.. list-table::
   :header-rows: 1

   * - condition
     - reason given
   * - a netlist, SPEF or library is absent
     - ``missing input``
   * - a run ends without ``$finish`` and a testbench verdict, or stops on the watchdog
     - ``did not reach its end``
   * - a testbench reports ``BENCH FAIL`` (not fatal with ``--development``)
     - ``a bench failed``
   * - fewer than 95% of the cell pins have annotated activity, in any window
     - ``activity on N% of pins``
   * - idle standard-cell power above 14% of full load
     - ``over 14%``

The annotated share is taken from ``report_activity_annotation``. On the
lane the only pins left without activity are the unconnected outputs of the
clock tree's dummy loads (984 pins).

Clock nets
----------

With the clock process of these testbenches, Verilator 5.046 marks its
trace as changed after the rising assignment only, so the clock is recorded
at its first rising edge and then stays high in the dump. Every net the
simulator merges with that clock (the port and the ungated buffers of the
tree) is affected. Gated clocks and all other nets are
recorded in full. The script therefore gives those merged nets the activity
of the ideal clock whenever fewer than half of its edges were seen, and
records how many nets it replaced in ``result.json``.

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - inputs
     - result
   * - ``lane-idle-power``
     - ``build/signoff/nairn_lane/layout/final.v``, ``parasitics/TT.spef``
     - ``build/power/lane/result.json``
   * - ``top-idle-power``
     - top and lane ``final.v``, top SPEF, lane SPEF on ``u_lane0`` to ``u_lane3``
     - ``build/power/top/result.json``
   * - ``idle-power-bad``
     - as ``lane-idle-power``, idle run with ``cfg_gate_force`` high
     - must fail on the ratio
   * - any of them with ``POWER_DEV=1``
     - lane global-route database, wires estimated from placement
     - ``build/power/dev/``

The fragment is ``flow/power.mk``. Each Verilator build of the lane takes
12 to 16 minutes on two threads and is kept until the netlist or a
testbench changes. A lane run then takes about 12 minutes, most of it spent
reading the 1.1 GB value dump of the workload run.

Figures
-------

These are development figures, from a netlist written out of an older lane
global-route database (18 scan chains, tied by name) with wires estimated from
placement. That netlist predates the rule that an idle lane holds
``wr_ready`` low, so both testbenches report that one error on it. The root
gate's output (``lane_clk``) has no edge in either idle window.

.. list-table::
   :header-rows: 1

   * - window
     - standard cells (mW)
     - of which Clock group (mW)
     - banks, left out (mW)
     - share of load
   * - load, 299.874 to 3128.874 ns
     - 44.43
     - 10.08
     - 23.34
     - 100%
   * - idle run, 203.688 to 2089.688 ns
     - 0.284
     - 0.184
     - 0.516
     - 0.64%
   * - end of the workload run, 4595.239 to 6481.239 ns
     - 1.971
     - 0.184
     - 0.516
     - 4.44%

Activity was annotated on 99.65% of the 278,764 cell pins in every window.
With ``cfg_gate_force`` held high in the idle run, the ratio is
36.32% (standard cells 16.14 mW, Clock group 8.46 mW) and the script fails, as it must.

The idle power is mostly leakage and the free-running part of the clock tree
above the root gate. At the end of the workload run the data inputs keep
changing while the valids are low. The Clock group is the same as in the idle
run, so the extra 1.7 mW is in the input buffers and the logic in front of
the input registers.

Open items
----------

* The top has not been run at gate level, since no top netlist with its
  lanes exists yet. Its idle testbench passes on the RTL. The SAIF nests the
  lane cells under ``u_lane0`` to ``u_lane3``, and whether the reader finds
  them in the linked design is shown only by the annotated share. Its build
  and its value dump are about five times the lane's.
* Wires on development data are estimated from placement. The final figures
  use the extracted SPEF.
