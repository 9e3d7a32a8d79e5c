Whole sign-off of the dual-lane top, second run
===============================================

This run took the routed top of ``top-12`` (``top.rst``), whose register
clock is balanced over both levels, through the whole sign-off of the top
level, in ``func`` and ``shift`` at the slow, typical and fast corners, with
both lanes as hardened blocks of ``lane-4`` by their views, LEF and undated
GDS:

.. code-block:: text

   make top-signoff TOP_SIGNOFF_ARGS="-j 6 --record"
   signoff run signoff/amla_bvh_dual.toml -j 6 --record --out build/signoff/top

It ran with sign-off version 1.6d at commit ``b518c96`` and read
``build/top/flow/final.def`` (SHA-256 ``41d21b1e``) and the merged GDS
(``5eddb456``). Each lane counts with the power of its own run,
``signoff-lane-3``. It took 27 minutes. Its figures replaced those of
``signoff-top-1`` in ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN amla_bvh_dual (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  drc          3 of 4 items passed, 1640 s
           fail rule/M4.W.3: 486 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   OPEN  levels       0 of 1 items passed, 0 s
           fail amla_lane: build/signoff/lane/report.json says OPEN [open: listed at the block's level]

Both open items are listed, as in ``signoff-top-1``. The levels check
stands on the lane's run, which is open on its mutant miss
(``signoff-lane-3.rst``). The deck's tool item was run again with this
version and stands: ``make levels-drc-memories`` places all 486 markers on
memories inside the lanes (184 and 234 on one encoder memory of each lane,
the rest on record buffer memories), and none elsewhere.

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
                              69,731.8 um2 (at most 69,732)
design, rtl, equiv    pass    14, 6 and 6 items, with the lane listed as a macro and the
                              scan chains as inserted
lvs, routing          pass    7 and 6 items; the lanes traced to their pins
drc                   open    486 markers of M4.W.3 on the lanes' memories, 143 windows
                              of 714
levels                open    the lane's run is open
====================  ======  ==============================================================

The checks over both levels ran on the same layouts (``make levels``):
flat timing with setup +8.4 ps and hold +7.4 ps, the ``clk`` spread over
every sink (23.0 ps at SS, 24.2 ps at FF) and ``s_axi_aclk``'s mean +2.5 ps
(SS) and -12.9 ps (FF) from ``clk``'s, the shares (SLVT 10.2% and hold
buffers 3.28% flat), the summed drop at each lane (1.58% on VDD and 1.60%
on VSS, against 2.5%), the 16-chain shift, the four-state reset check and
the deck markers' placement all pass, and so do ``make
top-check-floorplan`` and ``make top-equivalence-final``.

Against ``signoff-top-1``, setup fell from +39.0 to +24.8 ps and hold from
+9.1 to +7.9 ps. The worst setup end is now lane 0's descriptor lookup, a
round trip on ``clk`` alone through the top's multiplexer, which this run's
tree repair, placement legalisation and route laid anew; the register
block's clock is not on it. The worst hold end is a scan path inside the
register block, between two of its own registers.
