Runs fold_bench and fold_cov: the top's function checks after the fold
======================================================================

Release 1.3 folds the drive limit of release 1.2 into the base design. Both
runs took the checkout of commit 0c11476, whose top RTL, model and bench are
those of the drive-limit patch and whose register run takes
``+test=registers +drive_limit``. They ran at 8 cores, and the partition's
RTL was the same as in release 1.2.

Bench
-----

``signoff run signoff/clackamas_lde.toml --only lock,design,bench --out
build/fold_bench`` took 7 min 22 s, most of it the Verilator build::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 441 s
  figures: bench_map_cycles=2876

The 12 runs took 12.1 s of simulation, 4.8 s of it in the register run. That
run streamed 47 maps, each matching the model at its limit, and its log
holds the lines of the drive-limit tests after the register test::

  map 1 took limit 0 of '{'h0}
  a lone frame gives its first map word 3444 or 3445 cycles after it is pushed
  the swap takes a limit written 13 cycles before the first word, not 12
  maps with the limit 2876 cycles apart
  limit writes cut by a port reset: 9 performed, 1 not
  limit writes across a core reset: 14 performed after it, 34 cleared by it
  test registers passed at 277206.5 ns
  BENCH PASS

Gate-level simulation was not run, because it needs the top's synthesized
and routed netlists.

Coverage and mutants
--------------------

``signoff run signoff/clackamas_lde.toml -j 8 --only
lock,design,bench,coverage,mutants --out build/fold_cov`` took 16 min 24 s::

  PASS  coverage     3 of 3 items passed, 457 s
  PASS  mutants      2 of 2 items passed, 982 s
    note: survivor 107 (control): rtl/strip/strip_search.sv:57: u_strip1.u_search.step[3] inverted in 'if (swap) begin'

==========================  =================  ===========
figure                      fold_cov           bar
==========================  =================  ===========
lines covered               930 of 940         90 %
branches covered            345 of 350         90 %
mutants caught, all         30 of 30           85 %
mutants caught, control     19 of 20           70 %
==========================  =================  ===========

Every line and branch of the drive-limit logic was reached. The 10 lines
and 5 branches left lie in the top's event counters and the decision
collection's frame start. None of the 50 mutants of the draw lies in the
drive-limit logic, and survivor 107 is the one listed in *Verification*,
Mutants.
