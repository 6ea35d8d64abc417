top-25: clock gates inferred on the widest enables
=================================================

This run judged a synthesis setting at global routing. It took the RTL
and flow of ``4993354`` from synthesis to global routing with repair, on 4
threads, against lane-route-4's final views. The only difference from
top-24 was set on the command line: ``NAIRN_CLOCK_GATES=1`` with
``NAIRN_CLOCK_GATE_MIN_FLOPS=512``. Nothing of it is in the flow's
settings.

Why
---

Top-24's sign-off failed the size check. Its synthesized top had 53,496
cells against 48,000 (1.5 times the planned 32,000), and 42.4% of the
top's cells were SLVT. Without inferred clock gates (``1d03b5f``), every
enable flop takes a mux, and abc maps most of these muxes to SLVT cells.
Top-20, with about 180 inferred gates, had 31,592 cells and 7.0% SLVT.
Those gates were taken out because their many small branches spread the
tree and chained hold buffers on the host inputs. With a threshold of 512
flops, yosys infers only 13 gates: one for each of the twelve write-queue
entries, and one for the host input register, which is enabled from
``u_host_write.ready_reg``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-24
     - top-25
   * - synthesized cells, buffers and ties aside (own count of the netlist)
     - 53,508
     - 38,673
   * - SLVT cells in the synthesized netlist
     - 31,208
     - 2,974
   * - register arrival after the tree, SS (spread)
     - 706.7 to 786.6 ps (79.8)
     - 750.0 to 829.7 ps (79.7)
   * - register arrival after the tree, FF (spread)
     - 426.2 to 472.6 ps (46.4)
     - 430.4 to 502.5 ps (72.1)
   * - hold buffers after the tree
     - 2,362
     - 2,837
   * - global route overflow
     - 0
     - 29 after 15 extra iterations (M6, M4, M2)
   * - slew repair on global routes
     - 696 violations, 982 buffers
     - 1,475 violations, 2,576 buffers
   * - setup after repair on global routes
     - -95.7 ps
     - -113.5 ps (``take_copy`` in a read-return slice), TNS -45.4 ns

.. code-block:: text

   [INFO FLW-0953] 13374 sinks from 581.5 to 837.0 ps, target 782.8 ps
   [INFO FLW-0957] 1 clock gates moved below their delay chains, 1 of them copies
   [INFO RSZ-0032] Inserted 2837 hold buffers.
   Total          9222842       2174802           23.58%             3 /  0 / 29
   final |  0 | 286 | 56 | 33 | 28 | +0.0% | -113.499 | -61567.8 | -45352.7 | 1233 | u_read_return.g_slice[3].take_copy[0]/D
   [INFO RSZ-0046] Found 2544 endpoints with hold violations.
   hold repair at -49.4 ps (bank 6 ren_in), TNS -1.17 ns, after 710 iterations, stopped

Diagnosis
---------

* The setting meets the size check with room to spare, and it brings the
  top's SLVT share back near top-20's. The thirteen gates cost less than
  top-20's 180: the tree spread at SS is unchanged.
* The spread at FF grew from 46.4 to 72.1 ps, and the gated branches' hold
  needs more buffers. Global routing no longer ends clean (29 overflows),
  and setup on global routes is 18 ps worse.
* A run to GDS with this setting therefore also needs the tree work named
  in the top-24 record, and the host input register's gate is a candidate
  to leave out, since its branch feeds the port registers with the worst
  hold.

Not run or not checked: the end of the hold repair on global routes
(stopped after 710 iterations, worst -49.4 ps at bank 6 ren_in), detailed routing, GDS, sign-off and own
checks.
