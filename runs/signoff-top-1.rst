Whole sign-off of the dual-lane top
===================================

This run took the routed top of ``top-11`` (``top.rst``) through the whole
sign-off of the top level, in ``func`` and ``shift`` at the slow, typical
and fast corners, with both lanes as hardened blocks of ``lane-4`` by their
views, LEF and undated GDS:

.. code-block:: text

   make top-signoff TOP_SIGNOFF_ARGS="-j 6 --record"
   signoff run signoff/amla_bvh_dual.toml -j 6 --record --out build/signoff/top

It ran at commit ``eab9907`` and read ``build/top/flow/final.def`` (SHA-256
``10843769``) and the merged GDS (``84f4b695``). Each lane counts with the
power of its own run, ``signoff-lane-3``. It took 31 minutes.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN amla_bvh_dual (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  drc          3 of 4 items passed, 1807 s
           fail rule/M4.W.3: 484 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   OPEN  levels       0 of 1 items passed, 0 s
           fail amla_lane: build/signoff/lane/report.json says OPEN [open: listed at the block's level]

Both open items are listed. The levels check stands on the lane's run,
which is open on its mutant miss (``signoff-lane-3.rst``). The deck's
markers all lie on the memories inside the lanes, which the deck takes as
their LEF pins at the lane's level and not at the top's, a tool item in
``signoff/pending`` (``top.rst``, section Whole run on ``top-10``). ``make
levels-drc-memories`` places all 484 on the lanes' memories.

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
slack                 pass    36 of 36; setup +39.0 ps, hold +9.1 ps, with 10 ps of hold
                              uncertainty, the lanes timed by their views
clocks                pass    skew 14.6 ps over the top's own registers, port skew 7.1 ps,
                              clock slew 32.9 ps
ir                    pass    0.56% of VDD, 0.30% of VSS, limit 1.0%, each lane drawing
                              its own run's 123.3 mW, fed over 208 and 209 M9 pin shapes
power                 pass    257.2 mW on the workload run at TT, both lanes included
gatesim               pass    24 of 24; every run on both netlists, the lanes as RTL
bench, coverage       pass    16 and 3 items; 1,916 triangles per kcycle, 100% of lines,
                              97.7% of branches
mutants               pass    27 of 30 (90%), control 19 of 20 (95%)
goals                 pass    1,916 triangles per kcycle (at least 1,900), die
                              69,731.8 um2 (at most 69,732)
design, rtl, equiv    pass    14, 7 and 6 items, with the lane listed as a macro and the
                              scan chains as inserted
lvs, routing          pass    7 and 6 items; the lanes traced to their pins
drc                   open    484 markers of M4.W.3 on the lanes' memories, 143 windows
                              of 714
levels                open    the lane's run is open
====================  ======  ==============================================================

The checks over both levels ran on the same layouts: flat timing and the
clock spread (23.0 ps at SS, 24.1 ps at FF), the shares, the summed drop at
each lane (1.71% on VDD and 1.61% on VSS, against 2.5%), the 16-chain
shift, the four-state reset check and the floorplan check all pass
(``top.rst``).

The first whole run of this configuration, on ``top-10``, failed ``ir``
(8.8%) and ``drc`` on the causes that ``top.rst`` gives, and recorded its
figures under the same name, which this run's replaced.
