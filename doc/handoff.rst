Nairn-LCE hand-off
==================

Chip integration receives Nairn-LCE as the hard block ``nairn_lce``, which
holds four placements of the hardened lane ``nairn_lane``. Both levels are
handed off, so that the lane can be timed and verified on its own as well as
inside the top. ``make handoff`` gathers every file from the final databases
into build/handoff, one folder a level, with a manifest that gives the size
and SHA-256 of each file.

Sources
-------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - RTL
     - flow
   * - ``nairn_lane``
     - lane-route-7
     - ``2568447``
     - ``7c5f2b5``
   * - ``nairn_lce``
     - top-36, on the views of lane-route-7, with the post-route ECO
     - ``cf687f5``
     - ``b4d7f71``

The parasitics and the flattened mode constraints come from each level's
sign-off run on the same final database. The manifest step fails unless each
sign-off report holds the SHA-256 of its final database as it is at gathering,
and unless the top's sign-off read the lane's GDS, LEF and Liberty files that
are handed off. The manifest's first line gives the commit at which the
hand-off was gathered.

Files
-----

Each level's folder holds the files below, named after the level.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
     - checked by
   * - ``<level>.gds``
     - layout, the top's with the lane merged
     - the flow's final stage
     - sign-off LVS and DRC, ``handoff-lef-check``, ``handoff-gds-check``
   * - ``<level>.lef``
     - abstract, every routing layer covered whole
     - flow/block_views.tcl on the final database
     - ``handoff-lef-check``
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing view at SS, TT and FF
     - flow/block_views.tcl, OpenSTA's write_timing_model with the flow's
       SPEF, and the port arcs from the block's own timing
     - ``handoff-liberty-check``, lane only
   * - ``<level>.v``
     - netlist, the same as sign-off's
     - the flow's final stage
     - sign-off equivalence and LVS
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
     - sign-off's OpenRCX run on the final database with the platform's rules
     - sign-off, every loaded net annotated
   * - ``sdc/<level>_<mode>_<corner>.sdc``
     - flattened constraints of each mode (func, shift, mbist) at each corner
     - OpenSTA's write_sdc in sign-off
     - sign-off's SDC checks, on the constraints as written
   * - ``constraints/``
     - the mode constraints as written, with the files they source
     - the repository
     - sign-off's SDC checks
   * - ``<level>_scan_chains.txt``, ``.tsv``
     - chain list, and a table of each chain's ports, clock, length, level and end flops
     - flow/scan_chain_list.tcl and scripts/handoff/scan_summary.py on the final database
     - the tracing rules of flow/scan_chain_list.tcl

Beside the two level folders, the hand-off holds ``mbist_map.rst`` (the MBIST
macro map traced from both final databases) and ``MANIFEST.tsv``. The checks
below write their reports to ``checks/``.

Notes on the files:

* The platform's extraction rules hold one process corner, so the three SPEF
  files of a level come from one extraction and are the same. Sign-off sets
  its own via resistances before it extracts, so they differ slightly from the
  SPEF that the flow wrote and that the timing views were made with.
* The mode constraints as written source the sign-off command's SDC
  procedures for the port budgets, which refer each port delay to the
  register at the mean clock arrival. The flattened files need none of them,
  but they hold that register by name, so there is one a corner. They also carry sign-off's port driver
  (``BUFx4_ASAP7_75t_R``) and 4 fF port load.
* The SRAM macros (``fakeregfile_128x64``) are black boxes of the kit and have
  no layout in either GDS. Their LEF and Liberty come from the kit.
* The flow merges the lane's GDS into the top's. Cells that both levels use
  (standard cells and vias) therefore hold their shapes twice in the top's
  GDS, which leaves the geometry unchanged.

Checks
------

Sign-off of each run already judged the files it read or wrote. In both runs
the GDS passes LVS against the database (the kit has no LVS deck, so metal and
vias were traced to the cells' pins, with no shorts and no opens) and DRC (on
54 of the lane's 266 windows and 337 of the top's 1,682). The netlist is
equivalent to the RTL with ``scan_en`` and ``test_mode`` at 0, every loaded net
has parasitics at each corner, and the constraints pass sign-off's SDC checks.
The lane passes sign-off as a whole (``SIGNOFF PASS nairn_lane``). The top
does not: its sign-off misses setup by 1.8 ps at SS on one path out of lane 3
and the port-register window by 1.6 ps on one register (run top-36).

The hand-off adds the checks below. The results are those of the final
databases of lane-route-7 and top-36, and each check has a target that must
fail on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
     - bad input (target)
   * - LEF against GDS: outline, and every pin's name, layer and shapes
     - ``handoff-lef-check``
     - pass, lane 135.216 by 183.6 um with 1,282 pins and 1,348 shapes, top
       577.968 by 288.984 um with 3,830 pins and 3,886 shapes
     - ``wr_data[0]`` moved 48 nm (``handoff-lef-check-bad``)
   * - the top's GDS holds the lane's layout, cell for cell and shape for shape
     - ``handoff-gds-check``
     - pass, 192 cells with 925,084 distinct shapes, 4 placements
     - one shape dropped (``handoff-gds-check-bad``)
   * - lane Liberty against the lane's timing on its final layout
     - ``handoff-liberty-check``
     - pass at every corner on the views of lane-route-7, see below
     - one setup arc 20 ps larger, one input limit beyond its table
       (``handoff-liberty-check-bad``)
   * - MBIST map: one macro a bit, bit as documented
     - ``make mbist-map``, and ``make handoff`` compares the committed map
     - pass, 24 bits
     - bit 17's macro given bit 16 too (``mbist-map-bad``)
   * - sign-off read the final databases and the lane views handed off
     - ``make handoff`` (scripts/handoff/manifest.py)
     - pass
     - the top's LEF, which its sign-off never read (``handoff-manifest-bad``)
   * - scan chains complete, one clock each, at most 700 flops
     - ``make handoff`` (flow/scan_chain_list.tcl)
     - pass, 106 chains at the top and 21 in the lane
     - see "Scan chains" (``lane-scan-chains-bad``)

The Liberty check times the lane in OpenSTA with the view's own constraints,
the libraries that made the view and sign-off's SPEF of the corner, one
session for each corner and output load (1.44, 11.52 and 46.08 fF, points of
the view's tables). Each input is launched at the clock edge with no delay, so
its setup and hold margins follow from the port slacks, and each output is
captured at the next edge with no delay, which gives its clock to output
delay. The check reads the view as the top's timer does. Setup and hold arcs
are compared with the margins under the OCV derates of the view constraints,
clock to output arcs with the delays without derates, and each table is read
at the load plus the output pin's capacitance. The tolerance is 2 ps.

Lane timing views
~~~~~~~~~~~~~~~~~

write_timing_model builds the table of each output from the delay table of
the cell that drives the output. It takes the path's arrival at the port,
removes the driver's delay at the output net's own capacitance, adds the
driver's delay at the table's load, and puts the net's capacitance on the
output pin, where the parent adds it to its own load. The wire's capacitance
is kept that way, but its resistance is lost, and with it the wire delay that
the load adds and the slew that the wire degrades. In lane-route-5,
``rd_tag[8]`` is driven by a ``BUFx2`` through 2.3 kohm and 15.8 fF of wire,
and its view from write_timing_model alone was early at SS by 0.9 ps at
1.44 fF, 7.2 ps at 11.52 fF and 27.2 ps at 46.08 fF. The check of
lane-route-4 read the tables at the load without the pin's capacitance, which
overstated the error (42.2 ps at 1.44 fF).

The settings around write_timing_model do not change this. Every port net is
annotated from the SPEF (the only drivers without parasitics are the clock
tree's dummy loads), and the flow's SPEF of lane-route-5 is the same as each
of sign-off's SS, TT and FF files, because the kit has one extraction corner.
A ``set_load`` of 11.52 fF on the outputs before the SPEF is read moved the
whole table of ``rd_tag[8]`` up by 36.5 ps and left its pin capacitance as it
was, because the arrival is taken with the load and the driver's delay is
removed without it.

flow/block_views.tcl therefore replaces the port arcs of the model with the
lane's own timing in the same session. Each output is timed at every load of
its table, with the SPEF read again after each ``set_load``, since the timer
keeps the reduced output nets of the first load otherwise. The table takes
the clock to output delay and the slew at the port, and the output pins carry
no capacitance. The combinational arcs (``test_mode`` to ``scan_out``) are
rebuilt the same way.

write_timing_model also leaves out every derate. The top's constraints derate
every cell delay by 5%, and OpenSTA applies that derate to the clock to output
arcs of the lane instances as to those of any cell, which gives the flat
timing's derated delay, since no lane output path starts at a bank. OpenSTA
derates no timing check with it, so the setup and hold arcs reach the top as
written and must hold the lane's own derates. The views therefore carry the
derates in their setup and hold arcs and none in their delays, where the
top's derate would count them twice. A lane instance timed in OpenSTA with
propagated clocks showed both: its clock to output arc grew by exactly 5%
under the top's derates, its setup and hold arcs not at all.

The check on the views of lane-route-5, with write_timing_model's arcs and
with the arcs replaced:

.. list-table::
   :header-rows: 1

   * - corner
     - port arcs
     - setup and hold, 2,568 values
     - clock to output, 3,822 values
     - over 2 ps
   * - SS
     - write_timing_model
     - short of the derated margins by 21.2 to 185.4 ps (``scan_en``)
     - early by up to 33.7 ps (``rd_tag[9]`` at 46.08 fF)
     - 3,982
   * - SS
     - replaced
     - within 0.01 ps
     - within 0.01 ps
     - 0
   * - TT
     - write_timing_model
     - short by 15.4 to 133.8 ps
     - early by up to 44.6 ps (``rd_tag[9]``)
     - 3,940
   * - TT
     - replaced
     - within 0.01 ps
     - within 0.01 ps
     - 0
   * - FF
     - write_timing_model
     - short by 12.3 to 108.1 ps
     - early by up to 54.3 ps (``scan_out[18]``)
     - 3,956
   * - FF
     - replaced
     - within 0.01 ps
     - within 0.01 ps
     - 0

The top's timing on the lane will change with the views. At SS the setup arcs
grew by 21.2 to 185.4 ps (median 28.3 ps) and the hold arcs by 25.4 to
35.7 ps (median 28.9 ps). At FF the hold arcs grew by 15.0 to 21.4 ps. Clock
to output, read as the top reads it, grew by at most 1.4 ps at 1.44 fF,
8.8 ps at 11.52 fF and 33.7 ps at 46.08 fF at SS. Some arcs at SS:

.. list-table::
   :header-rows: 1

   * - arc
     - write_timing_model (ps)
     - replaced (ps)
   * - ``wr_valid`` setup, rising data
     - 0.8
     - 38.5
   * - ``wr_valid`` hold, rising data
     - 267.7
     - 298.3
   * - ``dram_rd_tag[8]`` setup, rising data
     - -250.3
     - -224.4
   * - ``scan_en`` setup, rising data
     - 2,986.5
     - 3,171.8
   * - ``rd_tag[8]`` clock to output, rising, 1.44 fF
     - 606.7
     - 607.7
   * - ``rd_tag[8]`` clock to output, rising, 11.52 fF
     - 632.4
     - 639.6
   * - ``rd_tag[8]`` clock to output, rising, 46.08 fF
     - 720.3
     - 747.5
   * - ``dram_wr_valid`` clock to output, rising, 11.52 fF
     - 851.1
     - 853.7

Input transition
~~~~~~~~~~~~~~~~

write_timing_model takes the setup and hold arcs with ideal edges at the
inputs, and its view sets no limit on them. The top's timer therefore read the
same arc however slow the edge that it drove into a lane pin. In top-32, 216
lane inputs had edges over the kit's 320 ps limit at SS and 1,297 over 100 ps,
nearly all of them ``wr_data`` bits that the ``OR3x1`` of each write queue's
beat select drives across the strip. Flat timing put the lane's first buffer
behind ``u_lane2/wr_data[152]`` (535 ps edge) at 110 ps instead of about 30,
and the top's own timing did not.

flow/block_views.tcl therefore takes each data input's setup and hold arcs at
input transitions of 5, 20, 50, 100, 200 and 320 ps and writes them as tables
over the input transition. Each data input pin carries a ``max_transition`` of
320 ps, the last point of its tables and the kit's limit, so that the top's
repair and sign-off hold every such net within the table. On lane-route-6 at
SS, the setup arc of ``wr_data[152]`` (rising data) goes from -196.5 ps at
5 ps to -134.6 ps at 320 ps and its hold arc from 292.9 ps to 236.8 ps. The
Liberty check compares every point of every table and fails on an input whose
limit lies beyond its table.

Open
----

* The top's Liberty is built by the same script and has no check of its own.
* The lane's combinational arcs (``test_mode`` to ``scan_out``), the input pin
  capacitances and the output slews are not compared.
* Each output has one clock to output table, from its latest path, and the
  top times hold at the lane outputs with it too. Hold there is optimistic
  where an output's earliest path is shorter.
* The top of this hand-off, top-36, is not signed off (see above). Top-32,
  an earlier hand-off, passed sign-off on lane views with ideal input
  edges.
