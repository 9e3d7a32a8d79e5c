Whole sign-off of the lane with the sorted-entry queue
======================================================

This run took the routed lane of ``lane-7`` (``lane.rst``) through the
whole sign-off of the lane level, in ``func`` and ``shift`` at the slow,
typical and fast corners, with the lane's own testbench (now six runs) as
an extra bench beside the locked top-level bench:

.. code-block:: text

   signoff run signoff/amla_lane.toml -j 4 --record --out build/signoff/lane-7

It ran with sign-off version 1.6d on the files of commit ``e685eea`` and
read ``build/lane/flow/final.def`` (``847bc2bc``) and the GDS streamed
without dates (``6b765f96``). It took 30 minutes.

.. code-block:: text

   SIGNOFF PASS amla_lane: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
slack                 pass    setup +7.2 ps at SS (``claim_busy`` into the skid register, a
                              port budget), hold +8.5 ps at FF with 10 ps of uncertainty
electrical            pass    worst slew 73.3 ps at SS, limit 100
clocks                pass    skew 15.8 ps, port skew 7.4 ps, clock slew 39.4 ps at TT
ir                    pass    1.31% of VSS, 1.15% of VDD (limit 1.5% in the lane)
power                 pass    135.9 mW on the workload run at TT
drc, lvs, routing     pass    no router violation
bench                 pass    every locked run and the six lane runs; 1,921 triangles per
                              kcycle
coverage              pass    100% of lines, 97.2% of branches
mutants               pass    26 of 30 (86.7%, at least 85), control 19 of 20 (95%)
====================  ======  ==============================================================

The mutants check passes for the first time on the lane, so the row
``amla_lane:mutants:all`` left ``signoff/pending``; the run itself noted
that nothing failed under it. The survivors are 0 and 6 (redundant logic),
26 (the builder's leaf close flag in the keep arm, 25 in ``signoff-lane-6``)
and 29 (a first beat admitted without room, 28 before); the control draw
leaves 93, the encoder's condition for moving a job to its waiting
register stuck at 1, which was not analysed. The idle read of record
buffer 1's ID memory (survivor 18 before) is not among the survivors of
this draw; the record store now reads only at the builder's edges.
