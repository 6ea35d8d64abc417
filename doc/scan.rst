Scan chains
===========

Every flop of both levels is an ASAP7 scan flop (``SDFHx*``), and the flops
of each level are stitched into chains of at most 700 flops that never leave
the level. The lane has 21 chains on ``clk``. The top has 106 scan ports, of
which bits ``21k+i`` pass straight to chain ``i`` of lane ``k``, bits 84 to
104 are the top's own ``clk`` chains and bit 105 is its ``aclk`` chain.

How chains are built
--------------------

* After floorplan, every ``DFFHQN`` is rebuilt as the ``SDFH`` of the same
  drive and threshold (flow/scan_swap.tcl). SE goes to ``scan_en``.
* After global placement the chains are stitched (flow/scan_stitch.tcl). The
  flops of each clock domain are sorted by x and cut into columns, one a
  chain, and inside a column the chain follows the rows.
* ``scan_in[p]`` reaches the first flop's SI through a buffer. Each QN drives
  the next SI. The last QN goes through an AND2 with ``test_mode`` and a
  buffer to ``scan_out[p]``, so the output is low outside test mode.
* Repair, hold repair and the clock tree may later put buffers and delay
  cells on these nets. Nothing else may appear on a chain.

The scan flop has only QN, so each flop inverts. A bit shifted into a chain
of length L appears at ``scan_out`` after L clocks, inverted when L is odd.

Chains of the final layouts
---------------------------

The chain lists of the hand-off are traced from the final databases of runs
lane-route-7 and top-36. Every chain runs from ``scan_in[p]`` to
``scan_out[p]`` of the same bit ``p``.

.. list-table::
   :header-rows: 1

   * - bits
     - level
     - clock
     - chains
     - flops a chain
     - flops
   * - ``21k`` to ``21k+20`` (k = 0 to 3)
     - ``nairn_lane`` as ``u_lane<k>``
     - ``clk``
     - 84
     - 589 or 590
     - 49,532
   * - 84 to 104
     - ``nairn_lce``
     - ``clk``
     - 21
     - 663 or 664
     - 13,942
   * - 105
     - ``nairn_lce``
     - ``aclk``
     - 1
     - 70
     - 70

The lane on its own has the same 21 chains on bits 0 to 20, 12,383 flops in
all. The longest chain holds 664 flops, so one load or unload takes 6.64 us
at the 10 ns shift period. The hand-off gives, for each chain, its ports,
clock, length, level and first and last flop in a table beside the full list.

Test protocol
-------------

The rules below are those of "Nairn-LCE interface" (Resets and Modes) and of
"Nairn-LCE integration notes" (Clocks and Test).

#. With ``rst_n`` and ``aresetn`` both asserted and both clocks running,
   ``test_mode`` is set to 1 and ``mbist_mode`` is held at 0. Both resets stay
   asserted for at least their minimum length (8 ``clk`` cycles and 4
   ``aclk`` cycles), because they are sampled by synchronizers, and
   ``test_mode`` stays at 1 for the whole test. ``test_mode`` forces every
   clock gate open.
#. Shift: ``scan_en`` is 1, and ``clk`` and ``aclk`` are both driven by the
   tester at 10 ns, in phase. Every chain shifts at each rising edge.
#. Capture: ``scan_en`` is 0 for one cycle in which exactly one of the two
   clocks pulses while the other is held low. No pin offset between the two
   clocks is defined in shift mode, so a capture with both clocks would time
   the short crossing paths against the tester's skew.
#. ``scan_en`` returns to 1 and the captured state is shifted out while the
   next pattern is shifted in.
#. To leave test mode, both resets are asserted again before ``test_mode``
   falls, and they stay asserted for their minimum length after it.

``scan_out`` is held low whenever ``test_mode`` is 0. While ``test_mode`` is 1,
each bank's read data is replaced by its write data.

Chain list
----------

flow/scan_chain_list.tcl runs in OpenROAD on a level's stage database and
traces every chain backwards from its ``scan_out`` port. It passes through
any buffer or delay cell (``BUF*``, ``HB*``), expects the AND2 output gate
with ``test_mode`` on one input, and then follows QN to SI from flop to flop
until it reaches a port. At the top a lane pin ends the trace, and the
chain's flops are taken from the lane's own list with the instance name as
prefix (``u_lane2/...``).

The script fails, with a message for each fault, if

* a chain is broken (its SI is driven by anything other than a scan flop's
  QN, a buffer or its own ``scan_in`` port, or is undriven),
* a chain ends at a port other than its own ``scan_in`` bit,
* a chain holds more than 700 flops or flops of more than one clock,
* a flop is reached from two chains, or a scan flop is on no chain,
* an SE pin is not driven from ``scan_en``,
* a net with cells on it carries a scan port's name but is not the port's
  net (a netlist written from the database would short it to the port),
* at the top, a lane chain is not on the bit ``21k+i`` or the lane list does
  not cover it.

The list is a text file. Its first line names the level, the database and
the script. At the top a second comment line names the lane list. Each chain
then follows as a header line and its flops, one a line, from ``scan_in`` to
``scan_out``, spelled as in the netlist without escapes::

  # nairn_lane scan chains from .../3_place.odb by flow/scan_chain_list.tcl
  # each chain: port bit, clock port and length, then its flops from scan_in to scan_out
  chain 0 clock clk length 589
  u_encoder.out_data[40]$_DFFE_PP_
  ...

The targets below write build/handoff/nairn_lane_scan_chains.txt and
build/handoff/nairn_lce_scan_chains.txt from the newest stage database, and
the same run writes the level's netlist from that database for the simulation
below. ``make handoff`` traces both levels again from their final databases
and writes each list, with its summary table, into the level's folder of the
hand-off.

Shift and capture simulation
----------------------------

scripts/scan_shift.py simulates a level's netlist with Icarus Verilog. The
cells are the ASAP7 models of the kit and the banks use
tb/models/fakeregfile_128x64.sv. At the top, each lane is its own netlist,
so the 84 lane chains are checked through the top's ports. The sign-off
netlist (build/signoff/<level>/layout/final.v) is used once it exists beside
6_final.odb, and the netlist written from the database before that.

The kit has RVT models only, so the script builds a library in the run
folder in which each cell is repeated under its LVT and SLVT names. The
specify blocks and the gates that build their timing-check conditions are
cut, because the simulation has no delays and those gates took a third of
the run time.

The bench (tb/scan/scan_shift_tb.sv) holds ``test_mode`` high and
``mbist_mode`` low and ties every other input to 0. It reads a list of
cycles (clock pulses, ``scan_en``, ``scan_in``) and records ``scan_out`` at
the end of each cycle. The script writes that list and predicts every output
bit from a model of each chain as a shift register of the chain-list length
with an inversion at each flop. A capture makes the capturing domain's bits
unknown and keeps the others. Bits that are still unknown are not compared.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - check
   * - shift
     - longest chain + 100, both clocks
     - each ``scan_out`` shows its chain's input after exactly the listed length, with the inversion; at least 100 bits a chain
   * - capture ``aclk``
     - one ``aclk`` pulse, ``scan_en`` low, then the longest chain
     - every ``clk`` chain shifts out exactly what was loaded
   * - capture ``clk``
     - one ``clk`` pulse, ``scan_en`` low, then the ``aclk`` chain length
     - the ``aclk`` chain shifts out exactly what was loaded

The capture phases run only where the chain list holds more than one clock,
that is at the top. The capture whose kept chains are shortest goes last, so
that only those are unloaded after it.

Any wrong or unknown bit fails the run. A chain that is broken, cut short or
longer than listed shows unknown or misaligned data and fails within a few
bits.

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - action
   * - ``lane-scan-chains``, ``top-scan-chains``
     - chain list and netlist from the newest stage database of the level
   * - ``lane-scan-shift``, ``top-scan-shift``
     - shift and capture simulation
   * - ``lane-scan-chains-bad``, ``top-scan-chains-bad``
     - the chain list must fail on a database copy in which one flop's SI is moved to its own D net
   * - ``lane-scan-shift-bad``, ``top-scan-shift-bad``
     - the simulation must fail on a netlist copy in which flops 10 and 20 of one chain have their SI pins swapped

``LANE_SCAN_DATABASE`` and ``TOP_SCAN_DATABASE`` select another database,
and ``LANE_SCAN_NETLIST`` and ``TOP_SCAN_NETLIST`` another netlist. Results
go to build/scan.

Run times on one thread:

.. list-table::
   :header-rows: 1

   * - run
     - compile
     - simulation
   * - lane after placement, 21 chains of up to 590 flops, 690 cycles
     - 5 s
     - 51 s
   * - lane after global route, with its clock tree, 690 cycles
     - 6 s
     - 68 s
   * - top after placement, 106 chains of up to 622 flops, 1,416 cycles
     - 24 s
     - 778 s

Known limits
------------

* The simulation has no delays. A flop whose clock passes through several
  more buffers than its chain neighbour's could take the neighbour's new
  value in the same edge. The chain then looks shorter and the run fails, so
  such a race shows as a failure, not as a pass. If it is seen, the remedy is
  an SDF-annotated run. The lane after its clock tree shows none.
* Verilator 5.046 compiles the kit's primitive tables, but in a two-flop test
  a flop behind a clock gate took its neighbour's new value, so Verilator is
  not used.
* The capture checks show that the non-capturing domain keeps its state. The
  values captured by the pulsed domain are not checked here.
