Whole sign-off of the lane after the capture change
===================================================

This run took the routed lane of ``lane-6`` (``lane.rst``) through the
whole sign-off of the lane level, in ``func`` and ``shift`` at the slow,
typical and fast corners, with the lane's own testbench as an extra bench
beside the locked top-level bench:

.. code-block:: text

   signoff run signoff/amla_lane.toml -j 4 --record --out build/signoff/lane

It ran with sign-off version 1.6d on the RTL of commit ``55293c8`` and read
``build/lane/flow/final.def`` (SHA-256 ``0fb8ff60``) and the GDS streamed
without dates (``87e35d1f``). It took 26 minutes and wrote its figures to
``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN amla_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 1552 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The open item is the listed row ``amla_lane:mutants:all``. The draw is the
same set of mutants as in ``signoff-lane-5``, but the builder's longer
capture section moved two of them to other numbers: the leaf close flag in
the keep arm is now survivor 25 (4 before) and the first beat admitted
without room 28 (27 before). The survivors are 0, 6, 18, 25 and 28, and the
set-aside analysis of 25 and 18 again ended without a verdict
(``mutants/proofs/spread25.log`` stops at 19.0 s and ``spread18.log`` at
23.9 s, under the 27 s limit). The run read the row's reason with the old
numbers, which ``signoff/pending`` now gives as 25 and 28.

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
slack                 pass    setup +27.9 ps (a quantizer key register), hold +5.1 ps at FF
                              (``claim_busy`` to ``skid_busy[0]``), with 10 ps of hold
                              uncertainty; ``head_valid`` +42.1 ps
clocks                pass    port skew 11.1 ps at FF, clock slew 40.6 ps at TT
ir                    pass    1.31% worst rail (VSS), limit 1.5%
power                 pass    123.8 mW on the workload run at TT
bench, coverage       pass    every run of both benches, 100% of lines, 97.1% of branches
mutants               open    25 of 30 (83.3%), control 19 of 20 (95%)
drc, lvs, routing     pass    0 markers in the judged rules, 0 router violations
====================  ======  ==============================================================

Hold at FF is 2.8 ps lower than in ``signoff-lane-5`` (+7.9 ps), on the
same path from the top's claim input into the skid entry. Power and drop
are estimates, because the memories have typical views only.
