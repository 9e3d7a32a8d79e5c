Whole sign-off of the dual-lane top at Release 1.1
==================================================

This run took the routed top of ``top-12`` (``top.rst``) through the whole
sign-off of the top level again, in ``func`` and ``shift`` at the slow,
typical and fast corners, with both lanes as hardened blocks of ``lane-4``
by their views, LEF and undated GDS, after the lock was copied in again
with the die area goal among the top's limits:

.. code-block:: text

   signoff run signoff/amla_bvh_dual.toml -j 6 --record --out build/signoff/top

It ran with sign-off version 1.6d at commit ``76e4307``, right after the
lane's ``signoff-lane-4`` at the same commit, and read
``build/top/flow/final.def`` (SHA-256 ``41d21b1e``) and the merged GDS
(``5eddb456``), ``top-12``'s byte for byte. Each lane counts with the power
of its own run. It took 30 minutes. The 16 figures it wrote to
``runs/signoff.csv`` equal those of ``signoff-top-2``, so the file is
unchanged.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN amla_bvh_dual (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  drc          3 of 4 items passed, 1820 s
           fail rule/M4.W.3: 486 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   OPEN  levels       0 of 1 items passed, 0 s
           fail amla_lane: build/signoff/lane/report.json says OPEN [open: listed at the block's level]

Both open items are listed, as in ``signoff-top-2``, and every figure is
that run's. The levels check stands on ``signoff-lane-4``, open on its
mutants row alone. The goals check now reads the die area goal from the
locked limits and passes with it.

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
slack                 pass    36 of 36; setup +24.8 ps (lane 0's descriptor lookup,
                              ``descriptor_tag[2]`` to ``descriptor_origin[81]``), hold
                              +7.9 ps (a scan path of the register block at FF), with
                              10 ps of hold uncertainty, the lanes timed by their views
clocks                pass    skew 16.9 ps over the top's own registers, port skew 8.2 ps,
                              clock slew 32.3 ps
ir                    pass    0.43% of VDD, 0.29% of VSS, limit 1.0%, each lane drawing
                              its own run's 123.3 mW, fed over 208 and 209 M9 pin shapes
power                 pass    257.1 mW on the workload run at TT, both lanes included
gatesim               pass    24 of 24; every run on both netlists, the lanes as RTL
bench, coverage       pass    16 and 3 items; 1,916 triangles per kcycle, 100% of lines,
                              97.7% of branches
mutants               pass    27 of 30 (90%), control 19 of 20 (95%)
goals                 pass    1,916 triangles per kcycle (at least 1,900), die
                              69,731.8 um2 (at most 69,732, the locked limits' goal)
design, rtl, equiv    pass    14, 6 and 6 items, with the lane listed as a macro and the
                              scan chains as inserted
lvs, routing          pass    7 and 6 items; the lanes traced to their pins
drc                   open    486 markers of M4.W.3 on the lanes' memories, 143 windows
                              of 714
levels                open    the lane's run is open
====================  ======  ==============================================================

