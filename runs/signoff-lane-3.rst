Whole sign-off of the lane, with its own testbench
==================================================

This run took the routed lane of ``lane-4`` (``lane.rst``) through the whole
sign-off of the lane level, in ``func`` and ``shift`` at the slow, typical
and fast corners, with the lane's own testbench as an extra bench beside the
locked top-level bench:

.. code-block:: text

   signoff run signoff/amla_lane.toml -j 4 --record --out build/signoff/lane

It ran at commit ``6fa6449`` and read ``build/lane/flow/final.def`` and the
GDS streamed without dates (``0fa0422c``), whose DEF and parasitics equal
``lane-4``'s byte for byte. The RTL is the derivative's with the assertion
guards of ``rtl/dual/`` (the lane netlist is unchanged, ``4fc55f26``). It
took 32 minutes. ``signoff-lane-2`` (``build/signoff/lane-2``) was the same
layout without the lane's testbench and the guards, and ended the same way.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN amla_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 1921 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Every layout, timing, logic and deck check passed. The draw over all
modules keeps its five survivors, and the control draw rose from 17 to 18 of
20 with the lane's testbench.

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
slack                 pass    36 of 36; setup +19.2 ps at SS, hold +7.5 ps at FF and
                              +19.9 ps at SS, with 10 ps of hold uncertainty
clocks                pass    skew 13.3 ps, port skew 6.9 ps, clock slew 44.4 ps, mean
                              insertion 224.0 ps at SS and 143.6 ps at FF
ir                    pass    1.31% (9.19 mV) worst rail, limit 1.5%, fed over the 65 M9
                              strap pins
power                 pass    123.3 mW on the workload run at TT, 78.6 mW of it in memories
                              (estimate)
drc                   pass    no marker outside the 14 rules that stock blocks break,
                              51 windows of 252
lvs, routing          pass    7 and 6 items; no router violation
rtl, equiv            pass    7 and 6 items, scan outputs left out with ``scan_en`` at 0
gatesim               pass    24 of 24; every run on both netlists
bench, coverage       pass    15 and 3 items; 1,916 triangles per kcycle, 100% of lines,
                              97.1% of branches
mutants               open    25 of 30 (83.3%, at least 85%), control 18 of 20 (90%)
rebuilt, macros       pass    3 and 23 items; the committed abstract and both Liberty views
                              equal the built ones
====================  ======  ==============================================================

Mutants
-------

The survivors are those of ``signoff-lane-1`` (0, 4, 6, 18 and 27). The
lane's testbench (``doc/verification.rst``, section Lane testbench) leaves
gaps inside chunks, holds and shares the node port and drops chunks, and
caught 5 of 18 hand mutants of the port queue, the record store and the
builder's counters, but none of the five:

* 4 and 18 act only while the lane is held with its clock running. The
  lane stops its clock through its clock gate whenever it is held, so no
  input at its ports reaches them. A trial with the gate held open
  (``scan_en`` high, which in the RTL only opens the gate) failed on the
  unmutated RTL, so the lane depends on the gate for its hold, and such a
  run is no test of it. Corrected at Release 1.1: neither acts only while
  the lane's clock is stopped. 4 needs a lane clock edge with ``advance``
  low, which no run of the sorted stream gives, and 18 changes the word of
  idle reads with the lane clock running, which enters only a front stage
  left invalid (``signoff-lane-4.rst``; Verification, section Lane
  survivors).
* 0 changes no decision that a chunk can reach, 6 loses a row that the
  spare row takes up, and 27 matters only for a first beat admitted without
  room, which the top never admits.

Three attempts have missed the bar: the locked bench, the analysis of each
survivor and the lane's own testbench. The miss stays in
``signoff/pending`` with this cause, and the top's levels check, which
needs a passing lane run, stays open with it.
