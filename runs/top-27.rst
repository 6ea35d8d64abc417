top-27: new read return, scan_en tree and trunk, to global route
================================================================

This run took ``f165031`` from synthesis to global routing, in a clean
worktree of that commit with its own work folder, on 4 and later 6 threads,
against lane-route-4's views. It holds the RTL of ``cf687f5`` (host read
output stage on registered selects, registered merge-bank inputs), the
trunk and lane branch of top-26, the 13 inferred clock gates, and the
flow constraints and scan_en tree of ``f165031``. The tree step was ended
three times by a watchdog of our own that protected the lane's detailed
route when the machine ran short of memory, and ran through the fourth time.
The global route with repair was stopped after 40 minutes in its slew
repair (see below).

Results
-------

.. code-block:: text

   [INFO FLW-0953] 13962 sinks from 365.3 to 683.2 ps, target 683.2 ps
   [INFO FLW-0985] scan_en: 5 levels, 599 buffers (6 repeaters), 9 to 11 deep, worst slew 140.0 ps
   repair_timing after the tree: final +1.587 ps, u_merge_buffer.bank_room[3]
   [INFO RSZ-0032] Inserted 3476 hold buffers.
   Total          9219845       2215794           24.03%             6 /  1 / 46
   worst slack max -339.55 (global routes, before repair)
   worst slack min -32.13

.. list-table::
   :header-rows: 1

   * - figure
     - top-24
     - top-27
   * - synthesized cells, buffers and ties aside (SLVT, flops)
     - 53,508 (31,208, 13,424)
     - 39,789 (834, 14,012)
   * - setup after the tree's repair, placement estimates
     - -26.6 ps (``bank_room``)
     - +1.6 ps
   * - register arrival after the tree at SS (spread), mean
     - 706.7 to 786.6 ps (79.8), about 750
     - 650.0 to 713.3 ps (63.3), 685.7
   * - register arrival spread after the tree at FF
     - 46.4 ps
     - 48.4 ps
   * - hold buffers after the tree
     - 2,362
     - 3,476
   * - global route overflow
     - 0
     - 47 after 15 extra iterations (46 horizontal)
   * - setup and hold on global routes before repair
     - not recorded
     - -339.6 ps and -32.1 ps

Diagnosis
---------

* On placement estimates, the new read return and the trunk close setup
  after the tree (+1.6 ps against -26.6 ps in top-24), and the synthesized
  top passes the size check with 39,789 cells, with SLVT back under 2% of
  the synthesized cells.
* The overflows sit in the same places as top-25's: in gcells along the
  east pin edge of merge bank 6 (x 328 to 330 um) and along bank 7 and the
  east end of the bank row (x 349 to 352 um), from y 235 to 287 um, where
  the banks leave two to seven horizontal tracks. Counted on the tree
  database, those two patches hold 997 and 1,230 cells: 506 and 756 logic
  cells without a register name, 153 and 121 hold buffers, 82 and 186 flops
  of the tag FIFO's side entries, and fewer than eight each of the new bank
  input registers (``bank_wdata``). The cause is not found yet. Top-24,
  without the gates, the trunk and the new read return, had no overflow, and
  top-26 with the gates and the trunk had none either, so the new read
  return and its extra hold buffers are the first suspects; the congestion
  map is to be read before the next try.
* The slew repair on global routes moved through about 1,000 nets every
  10 to 15 minutes after its first 50,000, and was stopped. The nets of
  the congested patch and of the scan_en tree are the first to check.
* Not measured: slack after repair on global routes, hold at FF.
