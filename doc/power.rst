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

The script changes the kit models in three ways before the build:

* The flop UDP (``altos_dff``) is replaced by a nonblocking register. Under
  Verilator the UDP output can change before every flop of the same edge has
  sampled it, so a flop behind more clock-tree buffers or behind a clock gate
  takes the new value. With the UDP, the workload run on the lane of run
  lane-route-4 read wrong ``rd_data`` bits from edge 27 on, while the
  sign-off's gate-level run of the same netlist passed. Cells on the set and
  reset flop UDPs are left out, so a netlist that uses one fails to build
  instead of racing.
* The timing section of each model is cut. Verilator ignores it except for
  the delayed input copies that ``$setuphold`` drives, and these become plain
  assignments.
* The models are kept out of the value dump. Only the nets of the netlist
  are read, and the signals inside the cells made up six in seven of the
  traced signals of the lane.

The latch UDP of the clock gates is kept. It is closed while the clock is
high, and the enables it samples come from registers, which now change only
after the edge.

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
clock tree's dummy loads (1,008 pins on run lane-route-4).

Clock nets
----------

While the cell models were traced with the design, Verilator 5.046 recorded
the testbench clock, and every net it merges with it (the port and the
ungated buffers of the tree), at the first rising edge only. With the models
kept out of the dump the clock is recorded in full. No net was rebuilt in
the lane windows of run lane-route-4, and the top's idle run records every
edge of ``clk`` and ``aclk``. The script still gives those merged nets the
activity of the ideal clock whenever fewer than half of its edges were seen,
and records how many nets it replaced in ``result.json``.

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

The fragment is ``flow/power.mk``. ``POWER_BUILD`` moves the results and
the builds to another folder. The Verilator builds use ``POWER_BUILD_THREADS``
compile jobs (2 by default) and OpenROAD uses ``POWER_THREADS`` (1). On run
lane-route-4 the two lane builds took 379 s and 214 s on two threads, with a
peak of 1.8 GB, and are kept until the netlist, a testbench or the cell
models change. The whole lane target took 14 minutes with its builds, and
the value dump of the workload run is 368 MB.

Figures
-------

Lane
~~~~

These figures are from the final lane netlist of run lane-route-7 with its
typical-corner SPEF (``make lane-idle-power``). Both testbenches pass on it,
and the workload run moves 500 lines a kilocycle each way with a decode
latency of 5 cycles. The bank figures rest on the typical-only model of the
macro and are estimates.

.. list-table::
   :header-rows: 1

   * - window
     - standard cells (mW)
     - of which Clock group (mW)
     - banks, left out (mW)
     - share of load
   * - load, 299.874 to 3128.874 ns
     - 48.85
     - 12.86
     - 23.34
     - 100%
   * - idle run, 203.688 to 2089.688 ns
     - 0.315
     - 0.197
     - 0.516
     - 0.64%
   * - end of the workload run, 4596.182 to 6482.182 ns
     - 2.168
     - 0.197
     - 0.516
     - 4.44%

Activity was annotated on 99.65% of the 290,496 cell pins in every window.
The sign-off power windows of the same run (``make lane-idle-ratio``) give
4.45%. On lane-route-6 the target read 4.42% at the end of the workload, on
lane-route-5 4.42%, on
lane-route-4 4.72%, and
with ``cfg_gate_force`` held high in the idle run the ratio was 37.07% and the
script failed, as it must.

The root gate's output (``lane_clk``) has no edge in either idle window. The
idle power is mostly leakage and the free-running part of the clock tree
above the root gate. At the end of the workload run the data inputs keep
changing while the valids are low, so the extra power over the idle run is in
the Combinational and Sequential groups.

Whole chip
~~~~~~~~~~

``make top-idle-power`` runs both testbenches on the top's final netlist of
run top-36 with four copies of the lane-route-7 netlist, each with its
typical-corner SPEF, and links the design hierarchically so that each lane
SPEF lands in its own instance. Both benches pass. The workload build took
961 s on two threads.

.. list-table::
   :header-rows: 1

   * - window
     - standard cells (mW)
     - of which Clock group (mW)
     - banks, left out (mW)
     - share of load
   * - load, 620.259 to 3449.259 ns
     - 177.61
     - 51.88
     - 140.24
     - 100%
   * - idle run, 199.916 to 2085.916 ns
     - 5.941
     - 3.858
     - 3.094
     - 3.34%
   * - end of the workload run, 3489.808 to 5375.808 ns
     - 7.489
     - 3.858
     - 3.094
     - 4.22%

Activity was annotated on 99.64% of the 1,375,946 cell pins. On top-33 with
lane-route-6 the ratios were 3.39% and 4.23%, and on top-28 with
lane-route-5 3.40% and 4.24%. The bank figures
are estimates, as on the lane. These figures count the cells of the four lanes
as well as the top's own. The sign-off power windows of the top count the
lanes as macros and give the ratio of the top's own cells only: 10.34% on
top-36 (``make top-idle-ratio``), 10.43% on top-33 and 8.36% on top-24.

Open items
----------

* The ratio that the specification limits is also taken from the sign-off
  power windows (``lane-idle-ratio``, ``top-idle-ratio``).
