Release 1.1
===========

Release 1.1 is the dual-lane derivative at commit ``76e4307``: the lane
``amla_lane`` of ``lane-4`` and the top ``amla_bvh_dual`` of ``top-12``,
both rebuilt byte for byte (lane DEF ``915210ff``, GDS ``0fa0422c``; top
DEF ``41d21b1e``, merged GDS ``5eddb456``), with the lock copied in again
and the lane's mutant row stated from its run. It is released as it
stands and is not signed off: the open items below are the two rows of
``signoff/pending`` and the top's levels check, which is open through the
lane's row, and the release bars, which allow nothing open, fail on those
items and on nothing else.

The four runs
-------------

All four ran with sign-off version 1.6d at commit ``76e4307``, in this
order, each with its own folder:

.. code-block:: text

   signoff run signoff/amla_lane.toml -j 4 --record --out build/signoff/lane
   signoff run signoff/amla_bvh_dual.toml -j 6 --record --out build/signoff/top
   signoff run signoff/amla_lane.toml --release -j 4 --out build/signoff/lane-release
   signoff run signoff/amla_bvh_dual.toml --release -j 6 --out build/signoff/top-release

The lane's release run started after its whole run had written its
figures, beside the top's whole run, and the top's release run after the
top's whole run. Both whole runs wrote figures equal to those already in
``runs/signoff.csv``, so the file did not change and both release runs
compared their figures with the same record.

==================  ==========================================  ==============================================
Run                 Verdict                                     Items that failed
==================  ==========================================  ==============================================
``signoff-lane-4``  SIGNOFF OPEN, 27 passed, 31 minutes         mutants (listed)
``signoff-top-3``   SIGNOFF OPEN, 27 passed, 30 minutes         drc, levels (listed)
lane, release       SIGNOFF FAIL, 28 passed, 34 minutes         mutants
top, release        SIGNOFF FAIL, 28 passed, 29 minutes         drc, levels
==================  ==========================================  ==============================================

.. code-block:: text

   SIGNOFF FAIL amla_lane (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, levels, goals, faults
   FAIL  mutants      1 of 2 items passed, 2030 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ... [open: tool: the mutants check's set-aside analysis gives survivors 4 and 18 no verdict, ...]

   SIGNOFF FAIL amla_bvh_dual (not signed off): 28 passed; failed: drc, levels; not applicable: frozen, antenna, rebuilt, faults
   FAIL  drc          3 of 4 items passed, 1751 s
           fail rule/M4.W.3: 486 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: at the top the deck ...]
   FAIL  levels       0 of 1 items passed, 0 s
           fail amla_lane: build/signoff/lane-release/report.json says FAIL

Each release run passes its record check (18 of 18 figures within 2% of the
record). The lane's release run passes drc on 51 windows of 252 and the
top's fails it on the same 486 markers as ``signoff-top-3``, on 143 windows
of 714. The top's release run read the lane's release run, the latest lane
run under ``build/signoff``, for its levels check.

Items named by the release runs
-------------------------------

Every item that the release runs name is one of these three; none is new.

==================================  ==============================================================
Item                                Figure and cause
==================================  ==============================================================
``amla_lane:mutants:all``           25 of 30 caught (83.3%) against 26, a tool item. The
                                    mutants check's set-aside analysis gives survivors 4 and 18
                                    no verdict: its logs stop without one under the 27 s CPU
                                    limit. 4 sits in the builder's keep arm, which no lane
                                    clock edge takes while the sorted stream has no gap inside a
                                    chunk; 18 is an idle read of record buffer 1's ID memory
                                    whose word enters only a front stage left invalid. The bar
                                    allows four survivors, the other three are redundant logic
                                    and a protocol term, and the replacements of 4 and 18 are
                                    not known. The project's own proofs stand in (Verification,
                                    section Lane survivors).
``amla_bvh_dual:levels``            The lane's run is not PASS (OPEN in the whole run, FAIL in
                                    the release run), so the top's check follows it.
``amla_bvh_dual:drc:rule/M4.W.3``   486 markers, a tool item: at the top the deck takes no
                                    memory inside a hardened block as its LEF pins, so it judges
                                    the lane grid's via enclosures on the memories' M4 pins.
                                    ``make levels-drc-memories`` places all 486 on the lanes'
                                    memories (184 and 234 on one encoder memory of each lane,
                                    the rest on record buffer memories) and none elsewhere.
==================================  ==============================================================

Checks over both levels
-----------------------

``make levels``, run on the same layouts after the two whole runs, passed:
flat timing (setup +8.4 ps, hold +7.4 ps, boundary +8.4 / +26.5 ps), the
``clk`` spread over all 30,961 sinks (23.0 ps at SS, 24.2 ps at FF), the
shares (SLVT 10.2% and hold buffers 3.28% flat), the summed drop at each
lane (1.58% on VDD, 1.60% on VSS, against 2.5%), the 16-chain shift, the
four-state reset check and the placement of the deck's markers.
