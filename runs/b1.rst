B1: the one-lane block with the capture change
==============================================

B1 is the one-lane block built again from the RTL with the builder's
capture change (``eco/b1``, ``make b1-rtl``): the A0 flow with every A0
script and setting, then the B0 repair script on its routed database, each
run as the released design's own target in a make of its own with the build
folder at ``build/b1/run`` (``make b1-layout``). The outline, pins, power
grid and macro places are A0's.

Layout
------

B1 synthesized to 76,113 cells with 16,548 flip-flops, 1,650 cells more
than A0 (74,463), mostly in the capture multiplexers, which now choose
among ten register sets a port instead of five. At the outline the scan
netlist fills 62.68% of the core (A0 62.07%), and 66.05% placed, inside the
floorplan check's 61 to 70% (``make check-floorplan`` on B1, 21 of 21).
Global route ended with no overflow, and detailed routing with no
violation.

The first repair moved a flip-flop of the sorter by one site (0.054 um),
which the ECO report's register rule refuses: the repair shifts the
neighbours of the buffers it places, and the script locked the other cells
only for its own legalization afterwards. B0 met the same four one-site
moves on cells that are no registers. The script now locks the sites of
every held cell for the repair when ``ECO_LOCK_HELD`` is set, which B1
sets and B0 does not; ``make b0`` then rebuilt B0's DEF, GDS and
parasitics with the hashes of its manifest.

============================  ======================  ======================
Figure                        B1 before the repair    B1 after the repair
============================  ======================  ======================
Setup, router's timer at SS   +25.4 ps                +25.4 ps
Hold, router's timer at FF    +8.5 ps (5 ps margin)   +3.5 ps (10 ps margin)
Cells added or resized        --                      322 added, 3 resized
Largest move                  --                      0.382 um (a resized
                                                      buffer), no register
Router violations             0                       0
============================  ======================  ======================

``make b1-own`` passed: the floorplan check, the flush of the 16 chains,
the four-state reset check on the RTL and the netlist, the clock and hold
buffer reports, the proof of the repaired netlist against the B1 RTL, the
ECO report (added 0.35% against the 4% bound of 3,633, hold buffer area
1.98%), the pins against A0's and the capture runs. ``make handoff-b1``
wrote ``handoff/b1``, whose LEF equals B0's but for the names. The routed
pre-repair DEF is ``e3d6a020``; the repaired DEF ``22ff4c95``, GDS
``a1e4bbfa`` and parasitics ``1a75f801``.

Whole sign-off
--------------

.. code-block:: text

   signoff run signoff/amla_bvh_b1.toml -j 4 --record --out build/signoff/b1

The run ``signoff-b1-1`` read the repaired layout above, its synthesized
netlist and the views of ``handoff/b1``, with B0's constraints in both modes
and a ``[frozen]`` table whose start is B1's own routed pre-repair DEF. It
started on the files of commit ``473674b``; ``cb1d73f``, committed while it
ran, changes only the shares check over the derivative's levels, which the
run does not read. It took 31 minutes and wrote its figures to
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS amla_bvh_b1: 30 passed; not applicable: antenna, levels, faults, record

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
goals                 pass    956 triangles per kcycle (at least 950), die 26,237 um2, 322
                              cells added (at most 3,633)
frozen                pass    clock tree, pins, pin order, outline, ports and logic unchanged
                              against the pre-repair DEF
slack                 pass    setup +29.1 ps at SS (builder level 7's ``closed`` into job
                              queue entry 1), hold +3.1 ps at FF with 10 ps of uncertainty
electrical            pass    worst slew 97.3 ps at SS (a hold buffer), limit 100
clocks                pass    skew 14.3 ps, clock slew 39.8 ps
ir                    pass    1.31% VSS, 1.15% VDD (limit 2.5%)
power                 pass    128.7 mW on the workload at TT (estimate)
mutants               pass    29 of 30 (96.7%), control 19 of 20
coverage              pass    100% of lines, 97.1% of branches
rebuilt               pass    every view of ``handoff/b1`` equals the rebuilt one
====================  ======  ==============================================================

Power and drop are estimates, because the memories have typical views
only.
