Layout and timing checks of our own
===================================

The sign-off command judges timing, clocks, layout and power, but some
targets of the plan are not among its checks. We measure these on the final
layout of each level with short scripts of our own. Each level is loaded in
one openroad session for every corner and mode, with the same libraries,
constraints and parasitics that sign-off uses, and the session writes its
measurements to ``build/checks/<level>/``. A script for each check then
judges the measurements and prints one line an item, ``PASS`` or ``FAIL``
with the figure, and a closing count. It exits non-zero on any failure.

Inputs
------

.. list-table::
   :header-rows: 1

   * - input
     - default
   * - layout database
     - ``build/flow/<level>/results/asap7/<level>/base/6_final.odb``
   * - parasitics, one a corner
     - ``build/signoff/<level>/parasitics/{SS,TT,FF}.spef``
   * - netlist, instead of the database (timing only)
     - unset; ``build/signoff/<level>/layout/final.v`` when set
   * - standard cells
     - ASAP7 NLDM at SS, TT and FF, RVT, LVT and SLVT, as the platform lists them
   * - banks
     - ``fakeregfile_128x64.lib``, typical only, derated by 10% in the SDC
   * - lane at the top
     - ``build/flow/nairn_lane/views/nairn_lane_{slow,typical,fast}.lib``
   * - constraints
     - ``constraints/<level>/{func,shift,mbist}.sdc``

Make variables ``LANE_CHECK_DB``, ``LANE_CHECK_SPEF`` and
``LANE_CHECK_NETLIST`` (and the ``TOP_`` ones) replace the defaults. With the
SPEF folder left empty, parasitics are estimated from the database's global
routes, or from placement where it has none. Clocks are propagated in every
session, so a database without a clock tree cannot pass the clock checks.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - source of the limit
     - what is measured
   * - ``sram_slack``
     - at least 60 ps
     - specification, with BIST logic in place, at SS
     - setup slack at every bank input and through every bank output, func mode at SS
   * - ``slvt_share``
     - at most 28%
     - specification
     - SLVT cells over all standard cells, each level and the chip (four lanes and the top)
   * - ``utilization``
     - at most 54%
     - specification's utilization per partition, taken as the upper bar
     - standard-cell area over the core area less the macros and their halos
   * - ``clock_skew``
     - every register and bank clock pin reached, each bank clock pin inside the register arrival window
     - the banks are sinks of the register tree, so they must not widen its skew
     - arrival of the rising edge at register, bank and (at the top) lane clock pins, func mode at SS, TT and FF
   * - ``clock_slew``
     - the SDC's ``set_max_transition -clock_path`` at every corner, or else 60 ps at TT
     - SDC, or the specification's figure for ASAP7 clock pins
     - slew at every pin of the clock network, every corner and mode

Notes on the measurements:

* ``sram_slack`` counts the bank pins that carry a path. Pins held constant
  by case analysis (the write masks, tied high) are counted apart and not
  judged. A bank pin with no constrained path fails.
* ``slvt_share`` leaves out taps, fillers and decaps. Tie cells count. The
  class comes from the cell name (``_SL``, ``_L``, ``_R``).
* ``utilization`` counts taps and leaves out fillers and decaps, since
  fill comes after routing. The halo is the flow's ``MACRO_ROWS_HALO_X`` and
  ``_Y`` of the level, and a macro with its halo is clipped to the core. At
  the top the lanes are macros, and the channels between them stay in the
  free area. The area covered by placement rows is printed as a note.
* ``clock_skew`` takes each pin midway between its early and late arrival,
  which is how the port budgets count the mean. It prints the minimum, mean,
  maximum and spread of register and bank clock pins at each corner. The
  arrival at each lane clock pin is printed at the top, against the top's
  own register mean. Skew between levels needs the lanes' registers, which
  only flat timing sees.
* ``clock_slew`` takes the clock network as the timer traces it, so it
  contains the buffers, gates, inverters and dummy loads of the tree and the
  clock pins of registers and banks. Our SDC sets no clock-path limit, so the
  script says so and holds every pin to 60 ps at TT. The worst pin at SS and
  FF is printed without a bar.

Running
-------

``make lane-own-checks`` and ``make top-own-checks`` measure what is out of
date and run every check of the level. The top also reads the lane's cell
count for the chip's SLVT share. ``make own-checks`` runs both. A missing
database, SPEF or view stops the measurement, and a missing, incomplete or
unreadable measurement fails the check, so a check that cannot run never
passes.

``make own-checks-bad`` shows that each check fails on a bad copy of the
lane's input, and on the item that the fault touches:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
   * - any
     - a measurement file that does not exist
   * - ``sram_slack``
     - func constraints with the banks derated to three times their delay
   * - ``slvt_share``
     - the layout with every cell that has an SLVT twin swapped to it
   * - ``utilization``
     - the layout with a third more cell area in added buffers
   * - ``clock_skew``
     - the layout with sixteen buffers in series put in front of one bank's ``rclk``
   * - ``clock_slew``
     - the layout with every clock tree buffer swapped to ``BUFx2``
