Whole sign-off of the lane after the descriptor edge
====================================================

These runs took the routed lane of ``lane-5`` (``lane.rst``) through the
whole sign-off of the lane level, in ``func`` and ``shift`` at the slow,
typical and fast corners, with the lane's own testbench as an extra bench
beside the locked top-level bench:

.. code-block:: text

   signoff run signoff/amla_lane.toml -j 4 --record --out build/signoff/lane

Both ran with sign-off version 1.6d on the RTL of commit ``d56e3be`` and
read ``build/lane/flow/final.def`` (SHA-256 ``40a14b48``) and the GDS
streamed without dates (``60318d2b``). Each took about 26 minutes.

The first, with the lane testbench's four runs, ended in SIGNOFF OPEN with
24 of 30 mutants caught: besides the five survivors of ``signoff-lane-4``,
mutant 13, waiting entry 3 of the primitive packer loading its chunk
number from the wrong entry, survived, because no case had chunk lengths
that leave a chunk's first ID behind an odd number of three or more IDs of
the chunk before. The ``tails`` case was added for it (commit
``d009ab3``), and the second run, with five runs, is ``signoff-lane-5``. It
wrote its figures to ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN amla_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 1551 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The open item is the listed row ``amla_lane:mutants:all``. The survivors
are 0, 4, 6, 18 and 27, those of ``signoff-lane-4``.

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
slack                 pass    setup +19.6 ps (a quantizer converter), hold +7.9 ps at FF,
                              with 10 ps of hold uncertainty; ``claim_busy`` +16.5 ps,
                              ``head_valid`` +48.0 ps
clocks                pass    skew 16.1 ps, port skew 8.6 ps, clock slew 39.7 ps
ir                    pass    1.31% worst rail, limit 1.5%
power                 pass    123.6 mW on the workload run at TT
bench, coverage       pass    every run of both benches, 100% of lines, 97.1% of branches
mutants               open    25 of 30 (83.3%), control 19 of 20 (95%)
drc, lvs, routing     pass    0 markers in the judged rules, 0 router violations
====================  ======  ==============================================================
