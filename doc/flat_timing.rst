Flat timing
===========

Sign-off times each level alone, and the top sees each lane only through the
lane's Liberty view. That leaves out the paths inside a lane that start or end
at the top, the real clock arrival at the lane registers, and so the skew
between the top's port registers and the lanes'. We therefore also time the
chip flat, with the four lane netlists linked into the top's netlist in place
of ``u_lane0`` to ``u_lane3`` and each level on its own extracted parasitics.

Method
------

``flow/flat_timing.tcl`` runs in OpenSTA (``sta``), one corner (SS or FF) and
one mode a session. It reads:

* the ASAP7 NLDM Liberty of the corner for RVT, LVT and SLVT, the same files
  that the flow reads, and the bank's Liberty,
* ``build/signoff/nairn_lane/layout/final.v`` and
  ``build/signoff/nairn_lce/layout/final.v``, linked as ``nairn_lce``,
* the top's SPEF of the corner, and the lane's once for each copy with
  ``read_spef -path u_laneK`` (``build/signoff/LEVEL/parasitics/CORNER.spef``),
* the top's mode SDC (``func``, ``shift`` or ``mbist``), with every clock
  propagated and on-chip variation analysis.

The ICG's falling ``GCLK`` arc carries the condition ``ENA + !ENA * SE``.
Once case analysis holds ``ENA`` or ``SE`` at 1, as in ``shift`` and
``mbist``, OpenSTA disables the rising arc too, and no register behind a gate
held open has a clock. The session therefore reads a copy of each SEQ
Liberty without that condition, written to its report folder, as sign-off
does. A register left without a clock arrival fails the session.

The SDC is read after the parasitics. Both top SDCs set every load before
they first ask for a clock arrival, so a second read of the SPEF is not
needed.

Each session reports and judges:

.. list-table::
   :header-rows: 1

   * - item
     - limit
   * - worst setup and hold over the chip
     - 0 ps
   * - worst setup and hold of paths into a lane and out of a lane
     - 0 ps
   * - worst setup and hold from ``clk`` to ``aclk`` and from ``aclk`` to ``clk``
     - 0 ps
   * - clock arrival of each host and DRAM port register against the mean
     - 47 ps either side
   * - drivers with a load and without parasitics
     - 0
   * - registers without a clock arrival
     - 0

A path crosses a lane pin exactly when it passes a load of that pin's net on
the far side. The boundary slack is therefore the worst slack over those
loads, which is much quicker than a path search through the 5,100 lane pins.
Lane clock pins are left out, because the slack at a pin of the clock network
is that of the paths launched below it.

The ``aclk`` window of the integration notes is in the SDC as 80 ps of added
uncertainty between the two clocks (setup from ``aclk`` to ``clk``, hold from
``clk`` to ``aclk``). The session prints the inter-clock uncertainty of the
worst crossing path, and the path reports show it. In ``shift`` both clocks
come from the tester in phase and carry no window.

The arrival of a register is the mid-point of its early and late clock
latency, as the port budgets take it. The mean is over every ``clk``
register of the chip, lanes included, with the bank clock pins left out.
Port registers are the registers that the host and DRAM ports reach, found
from the ports, so a register behind a lane pin is found in its lane. The
session also prints each lane's mean against the top's own mean, which the
lane port budgets take to be within 15 ps. That figure is not judged.

In ``sta`` the SDC's helper cannot tell banks from registers, so the
reference pin that it picks for the port budgets may be a bank clock pin. The
session prints the pin and its offset from the mean.

A session exits with 1 on any failed item and with 2 on anything it cannot
read: a missing Liberty file, netlist, SPEF or SDC, a lane without its
netlist, or a cell without a timing view other than taps and fillers. Dummy
clock loads and unused input bits drive nothing and are not counted as
unannotated. A driver's own pin is not one of its loads, so an input port
that connects to nothing is not counted either.

Running
-------

``make flat-timing`` runs every mode at SS and FF, two sessions at a time
with one thread each, and needs ``make top-signoff`` to have run first. The
logs and path reports go to ``build/flat/CORNER/``. A session on the placed
top and a lane after global route took about 5 minutes and 6 GB.

``make flat-timing-bad`` shows that the check fails on bad input, each time
for its own reason:

.. list-table::
   :header-rows: 1

   * - case
     - expected failure
   * - lane SPEF missing
     - ``error cannot read SPEF``, exit 2
   * - ``func`` with the ``clk`` setup uncertainty raised from 28 to 628 ps
     - ``FAIL`` on setup, exit 1
   * - top SPEF of SS without every second net
     - ``FAIL`` on unannotated, exit 1

The script takes its settings from the environment:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``FLAT_CORNER``
     - ``SS`` (or ``FF``)
   * - ``FLAT_MODE``
     - ``func`` (or ``shift``, ``mbist``)
   * - ``FLAT_SDC``
     - ``constraints/nairn_lce/MODE.sdc``
   * - ``FLAT_TOP_NETLIST``, ``FLAT_LANE_NETLIST``
     - the sign-off layouts' ``final.v``
   * - ``FLAT_TOP_SPEF``, ``FLAT_LANE_SPEF``
     - the sign-off extraction of the corner
   * - ``FLAT_REPORTS``
     - ``build/flat/CORNER/MODE``
   * - ``FLAT_UNANNOTATED_LIMIT``
     - 0
   * - ``FLAT_DEVELOPMENT``
     - 0

``FLAT_DEVELOPMENT=1`` lets a session run on netlists without parasitics,
skipping a missing SPEF and not judging annotation. It is for trying the
script on flow databases only. No make target sets it, and its output says
``development``.
