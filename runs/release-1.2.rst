Release 1.2
===========

Release 1.2 is the 1.60 GHz speed grade ``amla_bvh_1g6`` at commit
``7325dcb``: the released one-lane block at 625 ps, built from the RTL of
``rtl/1g6`` and laid out by ``make 1g6-eco`` in the released outline with
the released pins (DEF ``eee4bf83``, GDS ``9cb9e707``, SPEF ``acbe1e41``),
with the hand-off views of ``handoff/1g6``. It is signed off: its whole run
and its release run both end in SIGNOFF PASS.

The two runs
------------

Both ran with sign-off version 1.6d at commit ``7325dcb``, one after the
other, each with its own folder:

.. code-block:: text

   signoff run signoff/amla_bvh_1g6.toml -j 4 --record --out build/signoff/1g6
   signoff run signoff/amla_bvh_1g6.toml -j 4 --release --out build/signoff/1g6-release

The release run started after the whole run had written the level's
figures into ``runs/signoff.csv``, and compared its own figures with them.

====================  ==========================================  ==============================
Run                   Verdict                                     Items that failed
====================  ==========================================  ==============================
``signoff-1g6-1``     SIGNOFF PASS, 29 passed, 37 minutes         none
release               SIGNOFF PASS, 30 passed, 43 minutes         none
====================  ==========================================  ==============================

.. code-block:: text

   SIGNOFF PASS amla_bvh_1g6: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1872 s
   PASS  coverage     3 of 3 items passed, 629 s

At a release only the locked testbench counts for coverage and mutants, so
the core reset sweep, the extra bench, was left out there. The figures of
both checks are the same with and without it: 100% of lines, 97.2% of
branches, 29 of 30 mutants and 19 of 20 control mutants, with the same two
survivors (24 and 103).

The own checks on the same layout
---------------------------------

====================================  ===========================================================
Check                                 Result
====================================  ===========================================================
``make 1g6-bench``                    11 of 11 runs pass, 956 per kcycle, the released rate table
``make 1g6-lef-compare``              5 passed: outline, pins, pin order, scan ports, supply pins
                                      equal to ``handoff/a0``; the self-test's moved pin fails
``make 1g6-scan-sim``                 16 of 16 chains flushed, 16,863 flip-flops
``make 1g6-xcheck``                   no unknown output after reset, RTL and netlist
``make 1g6-checks``                   14 passed: SLVT 8.4%, hold buffers 2.43%, skew 16.4 ps at
                                      SS, clock transition 63.3 ps at SS and 46.7 ps at TT,
                                      63.4% at the outline; each planted fault fails
``make 1g6-handoff-sdc-check``        44 rows, largest difference 0.000 ps; the self-test's
                                      changed budget fails
``make 1g6-equivalence-final``        the routed netlist proved equal to the speed grade's RTL
``make 1g6-proofs``                   11 of 11 as expected: merge control and builder proved
                                      unbounded, memory stages passed to 14 cycles
``make 1g6-register-equivalence``     quantizer and lane proved register by register; each
                                      planted change fails
``make 1g6-proofs-selftest``          fails: the memory stages' bounded proofs miss a planted
                                      link change (a listed miss)
====================================  ===========================================================

Not checked: the memories' own timing and power beyond their typical
views, the drc deck outside its 58 sampled windows, and the memory stages'
equivalence with the released stages beyond 14 cycles.

The two proof rows above were run again at ``878a8bb`` on the same RTL,
with the memory stages' bound at 16 cycles and the proof of survivor 103
added; ``runs/proofs_1g6.rst`` has the results, and the self-test passes
there.
