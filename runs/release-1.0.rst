Release 1.0
===========

Release 1.0 delivers both revisions, A0 and B0, each signed off with the
release bars against its own limits. A release run compares every main
figure with the run record ``runs/signoff.csv``, which the runs
``signoff-4`` and ``signoff-b0-1`` wrote, allows nothing to be open, and
runs every check of a whole run in both modes at the slow, typical and fast
corners:

.. code-block:: text

   signoff run signoff/amla_bvh.toml --release --out build/signoff/a0-release
   signoff run signoff/amla_bvh_b0.toml --release --out build/signoff/b0-release

They read the same layouts, netlists and hand-off views as ``signoff-4`` and
``signoff-b0-1``. The A0 run ran at commit ``88e5e30`` and the B0 run at
commit ``e7e5c45``, which adds only records and documents to it. Each took
26 minutes, one at a time.

A0
--

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amla_bvh: 30 passed; not applicable: frozen, antenna, levels, faults

Every recorded figure came out equal to the record: setup +24.8 ps, hold
+8.7 ps, 127.52 mW, 74,463 synthesized cells, 68,522 timed endpoints, 956
triangles per kcycle and the rest. The drc deck again ran on 58 of the die's
286 windows.

B0
--

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 295 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amla_bvh_b0: 31 passed; not applicable: antenna, levels, faults

Every recorded figure came out equal to the record: setup +24.8 ps, hold
+3.7 ps with 10 ps of uncertainty, 127.61 mW, 286 cells added of the 3,552
allowed, and no change to the clock tree, pins, pin order, outline, ports or
logic against A0.

More drc windows
----------------

Each run's drc deck checks 58 of the die's 286 windows. After the release
runs, the drc check alone ran again with other seeds, which draw other
windows (draws may share windows):

.. code-block:: text

   signoff run signoff/amla_bvh.toml --only drc --seed N --out build/signoff/a0-drc-N
   signoff run signoff/amla_bvh_b0.toml --only drc --seed N --out build/signoff/b0-drc-N

========  ========  ==============  ===========================================
Revision  Seed      drc             Markers in rules that stock blocks break
========  ========  ==============  ===========================================
A0        11        PASS, 3 of 3    43,452 in 15 rules, not judged
A0        12        PASS, 3 of 3    42,451 in 14 rules, not judged
A0        13        PASS, 3 of 3    42,335 in 13 rules, not judged
B0        11        PASS, 3 of 3    43,452 in 15 rules, not judged
B0        12        PASS, 3 of 3    42,463 in 14 rules, not judged
B0        13        PASS, 3 of 3    42,339 in 13 rules, not judged
========  ========  ==============  ===========================================

With the release run, each revision's deck has passed on four draws of 58
windows. The draws may share windows, and none of these runs says which
windows it drew, so less than the whole die is known to be checked.

make signoff from a clean checkout
----------------------------------

``make signoff`` then ran in a new clone of commit ``84368ce``, with its own
``build`` link and a home folder of its own. It synthesized, placed, routed and
extracted A0, ran the B0 stage, built both revisions' hand-off views, ran
the whole sign-off of each revision and then the project's own checks, and
ended with exit code 0 after 54 minutes:

.. code-block:: text

   signoff run signoff/amla_bvh.toml  --out build/signoff/a0
   SIGNOFF PASS amla_bvh: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/amla_bvh_b0.toml  --out build/signoff/b0
   SIGNOFF PASS amla_bvh_b0: 31 passed; not applicable: antenna, levels, faults
   scan-sim: PASS
   xcheck: PASS
   ECO report: PASS
   pin-order-selftest: both checks failed on the swapped pair, as they must

Both runs compared their figures with the run record and passed it (18 of
18 items each). The clone's A0 database, DEF, netlist and parasitics, its B0
files and both revisions' LEF and Liberty views came out byte for byte equal
to those of the working build; only the raw hashes of the GDS files, which
carry the time of writing, differ in the manifests.
