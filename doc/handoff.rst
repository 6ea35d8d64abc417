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
     - lane-route-4
     - ``2568447``
     - ``85b0d5c``
   * - ``nairn_lce``
     - top-24, on the views of lane-route-4
     - ``45740a7``
     - ``2d5d1b7``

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
     - flow/block_views.tcl, OpenSTA's write_timing_model with the flow's SPEF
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
Neither run passes sign-off as a whole, on timing among other items.

The hand-off adds the checks below. The results are those of the final
databases of lane-route-4 and top-24, and each check has a target that must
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
     - pass, 198 cells with 925,838 distinct shapes, 4 placements
     - one shape dropped (``handoff-gds-check-bad``)
   * - lane Liberty against the lane's timing on its final layout
     - ``handoff-liberty-check``
     - fails at every corner on clock to output, see below
     - one setup arc 20 ps larger (``handoff-liberty-check-bad``)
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
delay. The tolerance is 2 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - setup and hold, 2,568 values
     - clock to output, 3,822 values
     - over 2 ps
   * - SS
     - within 0.01 ps
     - view early by up to 67.5 ps (``rd_tag[8]`` at 46.08 fF), ``scan_out`` by up to 106.8 ps
     - 2,407
   * - TT
     - within 0.01 ps
     - up to 65.1 ps, ``scan_out`` 82.6 ps
     - 2,189
   * - FF
     - within 0.01 ps
     - up to 67.8 ps, ``scan_out`` 82.1 ps
     - 2,057

At 11.52 fF the view is early by up to 47.6 ps at SS (569 of 1,232 values
over 2 ps). The view is early on the outputs with long wires inside the lane
at every load, and it falls further behind as the load grows. ``rd_tag[8]``,
which drives about 16 fF of wire from its output buffer to the pin, is 42.2 ps
early at 1.44 fF and 67.5 ps at 46.08 fF. So the lane's own output wires are
not fully in the tables that write_timing_model builds, and the top's timing
on the lane views is optimistic on the lane outputs. The flat timing of both
levels times these wires in full.

The view's setup and hold arcs match the layout without OCV derates.
write_timing_model leaves out the derates of the view constraints, so the
arcs hold none of the 5% OCV on the lane's own clock and data paths. At SS
the derated margins would be up to 42.6 ps larger on functional inputs
(``wr_valid`` setup) and 189.5 ps on ``scan_en``. The check compares without
derates and writes the derated margins beside the others in its tables.

Open
----

* The lane Liberty fails its check on clock to output at every corner.
* The top's Liberty is built the same way and has no check of its own.
* The lane's combinational arcs (``test_mode`` to ``scan_out``), the pin
  capacitances and the output transition tables are not compared.
