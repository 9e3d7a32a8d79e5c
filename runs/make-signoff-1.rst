make signoff from a clean checkout
==================================

``make signoff`` was run on clean checkouts of the repository, in a folder
outside the project's, with an empty build folder at first. Outside the
project's folder there is no locked copy beside it, so every whole run
gives the lock check as N/A; ``signoff lock`` in the project's folder gives
LOCK PASS.

Build
-----

The first run, at commit ``de100d9``, started at 00:39 UTC with an empty
build folder. It laid out A0, B0, B1, the speed grade and the lane by 00:44,
then wrote their hand-off views, and built the top after the lane's route,
which the early lane views now wait for. ``git status`` stayed clean: every committed view
and manifest was rebuilt byte for byte, B1's with the hashes of its release
(DEF ``22ff4c95``, GDS ``a1e4bbfa``). Its whole runs went one at a time, each
about 40 minutes, so it was stopped after the lane's had passed. An earlier
start with four whole runs side by side ran out of memory (a 10.6 GB
process of B1's run was killed).

Whole runs
----------

The second run, at commit ``7db3d41``, which gives the whole runs two
slots, went on from the first run's build folder at 01:49. Each whole run
took four cores and read the layout of the run record named:

================  ===============================  ===========================================  =========
Level             Layout, as in                    Verdict                                      Minutes
================  ===============================  ===========================================  =========
Lane              ``signoff-lane-7``, GDS          SIGNOFF PASS, 28 passed, setup +7.2 ps,      43
                  ``6b765f96``                     hold +8.5 ps
Speed grade       ``signoff-1g6-3``, DEF           SIGNOFF PASS, 29 passed, setup +24.4 ps,     52
                  ``66c52ad0``                     hold +7.1 ps
B1                ``signoff-b1-1``, DEF            SIGNOFF PASS, 30 passed, setup +29.1 ps,     44
                  ``22ff4c95``                     hold +3.1 ps, 322 cells added
A0                ``signoff-5``, DEF ``e20f2dd2``  SIGNOFF PASS, 29 passed, setup +24.5 ps,     52
                                                   hold +7.8 ps
Top               ``signoff-top-7``, DEF           SIGNOFF OPEN, 28 passed, open: drc, the      54
                  ``fc57da80``                     listed tool item ``M4.W.3`` alone (498
                                                   markers), setup +41.4 ps, hold +8.6 ps
B0                ``signoff-b0-2``, DEF            SIGNOFF PASS, 30 passed, setup +24.5 ps,     53
                  ``9c03a31e``                     hold +2.8 ps, 241 cells added
================  ===============================  ===========================================  =========

.. code-block:: text

   SIGNOFF PASS amla_lane: 28 passed; not applicable: lock, frozen, antenna, levels, goals, faults
   SIGNOFF PASS amla_bvh_1g6: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS amla_bvh_b1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS amla_bvh: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF OPEN amla_bvh_dual (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS amla_bvh_b0: 30 passed; not applicable: lock, antenna, levels, faults

Each run's record check passed: its main figures lie within 2% of
``runs/signoff.csv``. With two whole runs beside the groups' own checks the
machine held at most 37.5 GB of its 47.

Own checks
----------

These ended and passed in the second run before it was stopped:

* B1: the floorplan check, the scan flush, the reset check, the clock and
  hold buffer reports, the proof of the repaired netlist, the ECO report,
  the capture, capture_mix and jobs_held runs and the stand-alone SDC check
  (44 rows, no difference).
* Speed grade: its testbench, the reset sweep and its self-test, its own
  checks with their self-tests (the LEF comparison, the scan flush, the
  reset check, the shares, skew, transition and utilization checks and the
  stand-alone SDC check, 44 rows, no difference), both equivalence proofs
  and their self-test, the memory input check, the register equivalence and
  ``1g6-proofs`` (12 of 12 as expected).
* Derivative: the benches, the lane's own checks and self-tests, the top's
  proof and its self-test, the floorplan check and its self-test,
  ``levels`` (flat skew 23.6 ps at SS and 25.4 ps at FF, summed drop 1.81%)
  with its self-tests, ``handoff-dual`` and the stand-alone SDC check
  (68 rows, no difference).
* Released design: the scan flushes of A0 and B0, the reset check, the
  floorplan check, the clock and hold buffer reports, both routed proofs,
  the ECO report and its self-test, the pin order checks and their
  self-test, and the manifest self-test.

At 04:44 UTC, 2 hours 55 minutes into the second run, with a CI run
started beside it, the machine's memory ran out, and both were stopped. These had not
ended, and were not run again before this record:
``1g6-proofs-selftest`` (its planted changes had given the counterexamples
they must, the last proof was still running), ``handoff-sdc-check-dual-selftest``,
the released design's stand-alone SDC checks (``handoff-sdc-check-a0``,
``handoff-sdc-check-b0``, ``handoff-sdc-check-selftest``) and
``b1-pin-order``, which runs after the groups. ``make signoff`` therefore
has no exit code from this run.

``b1-pin-order`` was then run on its own on the same checkout and build
folder, and passed: B1's pins equal A0's, and both follow the stack's order.
