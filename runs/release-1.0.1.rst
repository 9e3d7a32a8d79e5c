Release 1.0.1
=============

Release 1.0.1 changes the hand-off of both revisions, A0 and B0, and not
their layouts. The routed databases, DEF files, netlists and parasitics are
those of Release 1.0, byte for byte, and the GDS streams differ from
Release 1.0's only in the dates that they no longer carry.

What changed
------------

============================  ===============================================================
Item                          Change
============================  ===============================================================
SDC                           Stand-alone files for each mode and corner,
                              ``handoff/REV/amla_bvh_REV_MODE_CORNER.sdc``, written by the
                              timer's SDC writer with each corner's reference pins resolved.
                              They replace the copies of the project's constraints, which
                              sourced the sign-off helper.
LEF                           The routing policy over the block: M1 to M8 obstructed over
                              the whole block, M9 everywhere but in the columns of the supply
                              straps, which stay the supply pins.
GDS                           Written with the dates of the library and of every structure
                              cleared, so a rebuild gives the same bytes. The A0 stream's
                              SHA-256 is now ``270bead5...``, the dates-cleared hash that
                              Release 1.0's manifests gave.
Manifests                     One hash for each file. A rebuild from a clean checkout no
                              longer rewrites them.
Build folders                 The bench runner and the builder's unit bench default to
                              folders under ``build/``.
============================  ===============================================================

The stand-alone files
---------------------

Sign-off times each mode and corner in a session of its own, and the
sign-off helper that the project's constraints use picks, in each session,
the register clock pin nearest that corner's mean arrival as the reference
of every port budget. The pick differs between SS and FF. One file for both
corners, with the single pin that came nearest both corners' picks, was
tried first: its worst slack differed from sign-off's by up to 0.83 ps in
functional mode at FF, more than the 0.5 ps allowed, and naming one pin for
the early and another for the late check does not hold in the timer, which
keeps one reference pin for each port and clock. The files are therefore
written one for each mode and corner, each in a session with that corner
alone, as sign-off reads the constraints.

``make handoff-sdc-check`` timed each revision's routed netlist and
parasitics under both sets of constraints, in OpenROAD, one session for each
mode and corner. The largest difference over the whole design and every port
group, setup and hold, was 0.000 ps for both revisions
(``runs/handoff_sdc_a0.rst``, ``runs/handoff_sdc_b0.rst``). With the A0
functional SS file's ``node_ready`` budget moved from 320 to 330 ps, the
check failed, as it must:

.. code-block:: text

   handoff-sdc-check: 22 rows compared, largest difference 10.000 ps, tolerance 0.5 ps
   handoff-sdc-check: FAIL: report build/handoff/selftest/sdc/report.rst
   handoff-sdc-check-selftest: the check failed on the changed budget, as it must

In shift mode OpenROAD leaves the registers behind the lane clock gate
untimed under both sets of constraints, since the gate's test enable is held
at 1, so the shift rows compare the other registers and the ports. The
typical corner has no hand-off file, as it has no Liberty view.

Release runs
------------

.. code-block:: text

   signoff run signoff/amla_bvh.toml --release -j 6 --out build/signoff/a0-release-1.0.1
   signoff run signoff/amla_bvh_b0.toml --release -j 6 --out build/signoff/b0-release-1.0.1

Both read the layouts of ``signoff-4`` and ``signoff-b0-1``, and both ran at
commit ``03e0ddd``, one after the other. The A0 run took 41 minutes on six
cores:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 922 s
   PASS  drc          3 of 3 items passed, 1478 s
   PASS  mutants      2 of 2 items passed, 1680 s
   PASS  sdc          23 of 23 items passed, 2438 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amla_bvh: 30 passed; not applicable: frozen, antenna, levels, faults

Every recorded figure came out equal to the record: setup +24.8 ps, hold
+8.7 ps, 127.52 mW, 74,463 synthesized cells, 68,522 timed endpoints and 956
triangles per kcycle. ``rebuilt`` compared the LEF, both Liberty views and
the four SDC files with those that ``make handoff`` wrote.

The B0 run took 34 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 227 s
   PASS  slack        36 of 36 items passed, 541 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 1471 s
   PASS  sdc          23 of 23 items passed, 2006 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amla_bvh_b0: 31 passed; not applicable: antenna, levels, faults

Every recorded figure came out equal to the record: setup +24.8 ps, hold
+3.7 ps with 10 ps of uncertainty, 127.61 mW and 286 cells added. The drc
deck again ran on 58 of the die's 286 windows in each run, as in Release
1.0.

A rebuild from a clean checkout
-------------------------------

A new clone of commit ``d8c0955``, which adds only a CI target to
``03e0ddd``, with its own ``build`` link and home folder, ran ``make
handoff``: synthesis, the routed A0 layout and its parasitics, the B0 stage,
and both revisions' views, SDC files and manifests. It ended with exit code
0 after 13 minutes, and ``git status`` in the clone was clean, so every
committed file came out byte for byte as committed. The A0 database, DEF
and GDS and the B0 GDS had the hashes of ``runs/a0_database.rst`` and
``handoff/b0/MANIFEST.rst``:

.. code-block:: text

   270bead5b0ebbefadf8f1b19106fc4e1a9475d2c7db488cab1758ee3afd8fee3  build/flow/final.gds
   b9260c1e67f79c7a3e6b74fa0fe97acfd9d96e50e0bb694d3a546a3408d6cbc8  build/b0/amla_bvh_b0.gds
   73261d3076283422d44b7ec98b0ae45e039258a73d29f0d8b7a5a5428246814e  build/flow/final.def
   78ce2b653512eb74e215863eb20305879094178f91d0e4d52ad3a473a167d90c  build/flow/results/asap7/amla_bvh/base/6_final.odb

The whole ``make signoff`` was not run again from the clone for this
release. The sign-off runs are those above, on the working build, whose
files the clone reproduced.

Still open
----------

Everything that Release 1.0 left open stays open (see the README): the
sampled drc windows, the memories' typical-only views and empty layouts, the
two surviving mutants, the 26 compare points on random cycles, and the
one-lane block's throughput of one triangle a cycle. The hand-off SDC files
cover SS and FF, where the views are, and not the typical corner.
