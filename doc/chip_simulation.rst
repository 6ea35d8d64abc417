Whole-chip simulation
=====================

Chip integration receives the top's final netlist and four copies of the
lane's. We simulate that chip as it is delivered: the top's netlist with
``u_lane0`` to ``u_lane3`` bound to the lane's final netlist, and the 24
banks bound to the project's bank model (``tb/models/fakeregfile_128x64.sv``).
The runs here are on run top-24 with the lane of run lane-route-4, about
404,000 cells and 62,956 scan flops in all.

Every run uses Icarus Verilog on one thread. The cell library is the one
that the scan shift script builds from the kit's models: the RVT modules are
repeated under their LVT and SLVT names, the timing checks are cut, and flop
outputs change 50 ps after the clock edge (see "Scan chains", section "Shift
and capture simulation"). The kit's clock gate model is used as it is, with
its delayed inputs tied to the pins. There is no SDF.

MBIST
-----

The bench (``tb/chip/chip_mbist_tb.sv``) sets ``mbist_mode`` while both
resets are held, releases them, reads ``ID``, writes 1 to ``MBIST_CTRL``
over AXI4-Lite and polls ``MBIST_CTRL[1]``. It then reads ``MBIST_FAIL``,
``MBIST_CYCLES`` and ``STATUS``. The same bench runs on the RTL and on the
final netlists. For the runs below the RTL is that of ``45740a7``, from
which top-24 was built (``CHIP_RTL_REVISION=45740a7``).

The stuck run forces the bank model's fault input in two banks, so that
read data bit 0 of each stays at 1: ``u_lane2/u_line_buffer/u_bank1``
(flag 9) and ``u_merge_buffer/u_bank5`` (flag 21). The netlists are not
edited. The solid background is written as zeros first, so each of the two
must fail and no other.

``scripts/chip_sim.py mbist-judge`` reads each log and fails unless the
simulator exited normally, the bench printed its last line, ``ID`` reads
0x4E4C4345, the flags are exactly the expected ones, and ``MBIST_CYCLES``
lies between 2,560 (March C- over two backgrounds of 128 words) and the
limit of 10,000.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - ``MBIST_FAIL``
     - ``MBIST_CYCLES``
     - result
   * - clean
     - RTL of ``45740a7``
     - 0x000000
     - 2,568
     - pass
   * - clean
     - final netlists
     - 0x000000
     - 2,568
     - pass
   * - stuck
     - RTL of ``45740a7``
     - 0x200200
     - 2,568
     - pass
   * - stuck
     - final netlists
     - 0x200200
     - 2,568
     - pass

The run takes 2,568 of the 10,000 cycles allowed, and the netlists count
the same cycles as the RTL. Both MBIST runs were repeated on run top-28 with
the lane of lane-route-5 and the RTL of ``cf687f5`` (``make chip-mbist
chip-mbist-stuck``), with the same four results: 0x000000 and 0x200200 in
2,568 cycles, on the RTL and on the final netlists. The shift run below was
repeated there too (``make chip-scan-shift``): 106 chains, 0 wrong bits. The
capture runs have not been repeated on those layouts. In every run the 257th poll read
``MBIST_CTRL[1]`` set, 2,580 ``clk`` cycles after the start write began.

Scan shift
----------

``make chip-scan-shift`` runs ``scripts/scan_shift.py`` on the final
netlists with a chain list that the scan targets trace from both
``6_final.odb`` files into ``build/chip_sim/chains``. The list holds 106
chains as the tester sees them: 84 lane chains of 589 or 590 flops, 21 top
``clk`` chains of up to 636 flops and the ``aclk`` chain of 70. The method
and its checks are those of "Scan chains", section "Shift and capture
simulation".

The run shifts 736 cycles with both clocks, then captures with ``aclk``
alone and unloads 636 cycles, then captures with ``clk`` alone and unloads
the ``aclk`` chain. It passes, 1,444 cycles in 911 s.

.. list-table::
   :header-rows: 1

   * - phase
     - bits checked
     - wrong
   * - shift, every chain
     - 15,166
     - 0
   * - after the ``aclk`` capture, the ``clk`` chains unloaded
     - 67,452 (62,886 of them the loaded state)
     - 0
   * - after the ``clk`` capture, the ``aclk`` chain unloaded
     - 71 (70 of them the loaded state)
     - 0

Scan capture
------------

Each capture run loads a pseudo-random state into every chain, drops
``scan_en`` for one cycle in which only ``clk`` (first run) or only ``aclk``
(second run) pulses, raises ``scan_en`` again and unloads every chain. The
load, capture and unload go through the shift bench of the levels.

The expected values come from a second simulation of the same netlists
(``tb/chip/chip_state_tb.sv``). It forces the loaded value onto the QN pin
of every flop, with both clocks low and ``scan_en`` low, and prints every D
pin. After the capture, a flop of the pulsed clock must hold its D (its QN
the inverse), and a flop of the other clock must hold what was loaded. Every
bit that leaves a chain in the unload is checked, inverted once for each
flop that it passes.

Some inputs are fixed for both simulations:

* ``rst_n`` and ``aresetn`` are high, and the registered reset copies and
  synchronizer flops are loaded with their released values, so that the
  capture sees the core and the AXI slave out of reset.
* Every other data input holds a fixed pseudo-random value.
* The read data of the 24 banks is forced to a fixed word each, because the
  banks hold no scan state and their contents after the load are not known
  to the second simulation. In ``test_mode`` the bank data reaches only the
  MBIST comparators.

.. list-table::
   :header-rows: 1

   * - run
     - flops that capture
     - bits checked
     - wrong
     - captured values that differ from the load
   * - ``clk`` only (seed 1)
     - 62,886 ``clk`` flops
     - 62,886 captured, 70 kept
     - 0
     - 25,982
   * - ``aclk`` only (seed 2)
     - 70 ``aclk`` flops
     - 70 captured, 62,886 kept
     - 0
     - 6

Bad inputs
----------

Each check is run once on an input that it must reject.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``chip-mbist-bad``
     - the netlists' stuck run judged against flag 9 alone
     - fails, flag 21 differs
   * - ``chip-scan-shift-bad``
     - ``scan_in[5]`` and ``scan_in[26]`` exchanged in a copy of the top's
       netlist (chain 5 of lanes 0 and 1, equal in length)
     - fails, 760 wrong bits, all on ``scan_out[5]`` and ``scan_out[26]``
   * - ``chip-capture-bad``
     - the ``clk`` capture judged with one expected bit flipped
     - fails, 1 wrong bit (chain 0, flop 0)

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - action
     - time on one thread
   * - ``chip-mbist``
     - clean MBIST on the RTL and the final netlists, judged
     - RTL 2 min, netlists 5 min
   * - ``chip-mbist-stuck``
     - the same with the two stuck bits
     - the same
   * - ``chip-scan-shift``
     - shift and the capture checks of the scan script, all 106 chains
     - 16 min
   * - ``chip-capture-clk``, ``chip-capture-aclk``
     - capture with one clock, judged against the state simulation
     - 15 to 17 min
   * - ``chip-mbist-bad``, ``chip-scan-shift-bad``, ``chip-capture-bad``
     - the bad inputs above
     - seconds, except the shift run

The netlists come from ``TOP_RESULTS`` and ``LANE_RESULTS`` of the flow
make files (``CHIP_TOP_NETLIST`` and ``CHIP_LANE_NETLIST`` select others),
and every result goes to ``build/chip_sim``. No process of these runs
took more than 4.7 GB.

Known limits
------------

* Apart from the 50 ps at flop outputs, gates have no delay. A race between
  flops on clock branches of unequal depth would show as a failure, but
  timing itself is not checked here.
* Capture runs check one pattern each. They cover every flop's capture and
  hold, not the logic's fault coverage.
* Banks are outside the capture check. Their test is the MBIST run.
