Bench runs
==========

These are the sign-off command's function checks on the RTL, run with
``--only`` while the design was built. Figures are the command's own.

i1: first benches at three BDI configurations
---------------------------------------------

State: ``09af8b3`` (the working tree that was committed as it). The lane bench
first failed its workload run because it still expected every one of ten
encodings on the DRAM side:

.. code-block:: text

   fail run/test=workload: BENCH FAIL, after: ERROR edge 6873: no line was sent with encoding 6

With ``BDI_CONFIGS = 3`` only ids 0 to 5 and 9 are built, so the check now
counts the built encodings alone. After that both benches passed.

.. code-block:: text

   nairn_lane  PASS bench 14 of 14 items, 86 s
     bench_wr_lines_per_kcycle=500 bench_rd_lines_per_kcycle=500 bench_decode_latency_cycles=5
   nairn_lce   PASS bench 16 of 16 items, 87 s
     bench_wr_lines_per_kcycle=1000 bench_rd_lines_per_kcycle=1000 bench_decode_latency_cycles=7
     bench_random_wr_lines_per_kcycle=993 bench_mbist_cycles=2568

i2: coverage and mutants
------------------------

Same state as i1.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants (of 30)
     - control mutants (of 20)
     - time
   * - ``nairn_lane``
     - 100%
     - 99.6%
     - 30
     - 19
     - 238 s
   * - ``nairn_lce``
     - 99.8%
     - 99.5%
     - 26
     - 19
     - 865 s

The lane's survivor is mutant 96 in ``lane_write_ctrl.sv``: ``first_loaded``
is left set after the second beat is loaded. Reading the code, this changes no
output, because a dropped first beat also cancels the read of its second beat,
so ``first_loaded`` is always set again before the next second beat arrives.
The command's own proof timed out, so it stays listed in signoff/pending.

The top's five survivors were BDI fit boundaries (0 and 31), a bit of the FPC
aligner (14), the completion merge's held tag (15) and the MBIST background at
a run start (108). The top bench gained BDI boundary and near-miss lines for
every built configuration, wide FPC lines at every reachable offset, tags
whose every bit toggles, and a second MBIST run.

toptb2: top mutants after the new lines
---------------------------------------

The encoder changed during the run, so the draw moved. On the new draw the top
bench catches 29 of 30 mutants and 20 of 20 in control logic (581 s). The five
old survivors were also run one by one on the old mutated netlists, and each
now fails a run (for example mutant 108: ``MBIST_CYCLES 1288, expected 2560 to
1300``). Mutant 30, a shift bit at step 2 of the FPC compaction network in
``lane_enc_fpc_pack.sv``, survives. Its equivalence proof timed out and 232
FPC lines with long drops ahead of a raw word did not catch it, so it is
listed in signoff/pending.

Not run: gate-level simulation (there is no final netlist yet).
