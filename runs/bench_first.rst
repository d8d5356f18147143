Bench first run
===============

The first run of the ten bench runs against the complete RTL (commit 7ad1a19), through
``signoff run signoff/medaka_pgc.toml --only lock,design,bench``.

Seven runs passed, and the workload gave ``FIGURE samples_per_cycle 2.00`` and
``FIGURE envelope_latency_cycles 8``. The three reset runs failed on the same fault::

    fail run/test=reset_core: BENCH FAIL core reset at 8.15 ns: word 3 shows I 695/-812
      Q -2228/-602 marks 11, its value is I -155/-812 Q 1782/-602 marks 11
    fail run/test=reset_apb: BENCH FAIL APB reset at 8.15 ns: word 3 shows ...
    fail run/test=reset_both: BENCH FAIL core reset at 0.05 ns: word 2 shows ...

A reset landed between the even and the odd write of an envelope word. The even write
ended with PSLVERR and the odd write completed OKAY after the reset, but the word played
with the even sample of the word written before the reset. The write port's staging
registers had no reset, so the commit picked up a value held from before it, against the
specification's rule that a reset of either domain clears them.

The staging registers now load zero while the reset is asserted (commit eba687d). With that
change all ten runs pass, and the bench took about 3 s of simulation in all, well inside the
40 s budget.

=============== ========== ==========
run             before     after
=============== ========== ==========
reset_core      fail       pass
reset_apb       fail       pass
reset_both      fail       pass
other seven     pass       pass
=============== ========== ==========
