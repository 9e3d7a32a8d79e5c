Whole sign-off of the dual-lane top after the descriptor edge
=============================================================

This run took the routed top of ``top-13`` (``top.rst``) through the whole
sign-off of the top level, in ``func`` and ``shift`` at the slow, typical
and fast corners, with both lanes as hardened blocks of ``lane-5`` by their
views, LEF and undated GDS:

.. code-block:: text

   signoff run signoff/amla_bvh_dual.toml -j 4 --record --out build/signoff/top

It ran with sign-off version 1.6d on the files of commit ``0d25362``, after the lane's
``signoff-lane-5``, and read ``build/top/flow/final.def`` (SHA-256
``42626a38``) and the merged GDS (``5aef7835``). It took 34 minutes and
wrote its figures to ``runs/signoff.csv``. A first run on the first layout
of ``top-13`` (one delay buffer, DEF ``f5007439``) ended the same way, with
the same open items.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN amla_bvh_dual (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  drc          3 of 4 items passed, 1775 s
           fail rule/M4.W.3: 478 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   OPEN  levels       0 of 1 items passed, 0 s
           fail amla_lane: build/signoff/lane/report.json says OPEN [open: listed at the block's level]

Both open items are listed, as in ``signoff-top-3``. The levels check
stands on the lane's run, which is open on its listed mutants row alone.

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
slack                 pass    36 of 36; setup +38.9 ps (``node_ready`` to the arbiter's
                              count), hold +7.7 ps at FF, with 10 ps of hold uncertainty,
                              the lanes timed by their views
clocks                pass    skew 18.3 ps over the top's own registers, port skew 12.5 ps,
                              clock slew 42.5 ps
ir                    pass    0.60% worst rail, limit 1.0%, each lane drawing its own
                              run's 123.6 mW
power                 pass    262.4 mW on the workload run at TT, both lanes included
gatesim               pass    24 of 24; every run on both netlists, the lanes as RTL
bench, coverage       pass    16 and 3 items; 1,921 triangles per kcycle, 100% of lines,
                              97.7% of branches
mutants               pass    26 of 30 (86.7%), control 19 of 20 (95%)
goals                 pass    1,921 triangles per kcycle (at least 1,900), die
                              69,731.8 um2 (at most 69,732)
design, rtl, equiv    pass    14, 6 and 6 items
lvs, routing          pass    7 and 6 items; 0 router violations
drc                   open    478 markers of M4.W.3 on the lanes' memories, 143 windows
                              of 714
levels                open    the lane's run is open
====================  ======  ==============================================================

The mutants that survive are 9 (a sort stage's head register bit in lane
1), 15 (lane 1's second descriptor entry pushed into the first), 16 (a row
compare in lane 1's builder) and 25 (record buffer 1's box memory enable
in lane 0 stuck at 1, the kind of A0's listed survivor). The locked
testbench never queues two descriptors for lane 1 at once, so 15 survives
it; the derivative's own ``descriptor_queue`` run fails on it (the
derivative's notes, section Own runs).

``make levels`` on this run and ``signoff-lane-5`` passed: flat setup
+16.0 ps and hold +8.3 ps, the ``clk`` spread 21.3 ps (SS) and 27.9 ps (FF)
over 32,813 sinks, shares (hold buffers 4.79% flat, SLVT 8.5%), the summed
drop at each lane (1.74% VDD, 1.75% VSS, at most 2.5%), the 16-chain shift
(longest chain 3,919), the four-state reset check and all 478 markers on
the lanes' memories. The top's own hold buffers are 13.92% of its own cell
area, from the 12 ps of input hold margin, a figure the check does not
judge at the top alone.
