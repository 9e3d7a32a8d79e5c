Sequential proofs of the speed grade, run 2
===========================================

``make 1g6-proofs`` and ``make 1g6-proofs-selftest`` were run at commit
``878a8bb`` on the speed grade's RTL from ``make 1g6-rtl`` (the patches of
the RTL freeze, unchanged since ``4722b50``), four proofs side by side,
one thread each. The run before it, at ``7325dcb``, is the one in
``runs/release-1.2.rst``. At ``a388073``, before the input rules moved
into a module of their own, the same runs gave the same verdicts, the
4-row check taking 1,376 s beside the other proofs.

What changed
------------

The miter of the memory stages holds the key bits at zero in its netlist,
where it assumed them before, so the memories and window registers lose
their key bits and each cycle of the bound costs less. The bound of the
stages of levels 5 to 7 went from 14 to 16 cycles. At 14 cycles the
planted read address that ignores the link on the read data passed. It
fails at the 15th cycle: a chunk's last entry ends a run early, so short
runs reach the reads that follow a link within a few cycles. The earlier
reading, that a second run needs 32 or more entries at level 5, left the
chunk ends out.

The stage at 4 rows, a reduced instance, passes the same change at any
depth tried. ``sort_stage_memory_2_unwritten`` proves why: that stage never
writes its memory, so the changed line never acts. Its self-test runs the
same check at 8 rows, which writes, and ends in a counterexample.

``survivor_103`` proves sorter stage 6 with mutant 103 of the whole run
(the lost reset of ``second_pending``) equal to stage 6 without it, for
every input and every reset after the first cycle, by induction over 8
cycles with lemmas that relate the two copies' registers.

Results
-------

===============================  ===============================  ==================  ========
Run                              Scope                            Verdict             Time
===============================  ===============================  ==================  ========
sort_stage_0 to 4                unbounded                        proved              1-3 s
sort_stage_memory_5, 6, 7        16 cycles                        passed              22, 42, 55 s
sort_stage_memory_2, 3           16 cycles, 4 and 8 rows          passed              29, 18 s
builder                          unbounded                        proved              564 s
survivor_103                     unbounded, induction             proved              29 s
===============================  ===============================  ==================  ========

::

    proofs: proofs: 12 of 12 as expected; table in build/1g6/proofs/proofs.rst
    proofs: sort_stage_memory_5.2: counterexample (FAIL, 11 s)
    proofs: sort_stage_memory_6.2: counterexample (FAIL, 14 s)
    proofs: sort_stage_memory_7.2: counterexample (FAIL, 22 s)
    proofs: sort_stage_memory_2.2: passed (PASS, 29 s)
    proofs: sort_stage_memory_3.2: counterexample (FAIL, 7 s)
    proofs: builder.1: counterexample (FAIL, 925 s)
    proofs: builder.2: counterexample (FAIL, 652 s)
    proofs: survivor_103.1: counterexample (FAIL, 15 s)
    proofs: sort_stage_memory_2_unwritten: proved (PASS, 764 s)
    proofs: sort_stage_memory_2_unwritten.1: counterexample (FAIL, 1 s)
    proofs: selftest: 20 of 20 as expected; table in build/1g6/proofs/selftest.rst

Every planted change ends in a counterexample but the link change at 4
rows, which is expected to pass there and does.

Not proved: the memory stages of levels 5 to 7 beyond 16 cycles. In
scratch runs with the key bits at zero, property-directed proofs of levels
5, 6 and 7 and of the reduced stages gave no verdict in 15 to 25 minutes,
and a bound of 20 cycles at level 5 took 677 s. Survivor 24 has no proof.
