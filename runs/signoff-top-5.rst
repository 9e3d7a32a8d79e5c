Whole sign-off of the dual-lane top after the capture change
============================================================

This run took the routed top of ``top-14`` (``top.rst``) through the whole
sign-off of the top level, in ``func`` and ``shift`` at the slow, typical
and fast corners, with both lanes as hardened blocks of ``lane-6`` by their
views, LEF and undated GDS:

.. code-block:: text

   signoff run signoff/amla_bvh_dual.toml -j 4 --record --out build/signoff/top

It ran with sign-off version 1.6d on the files of commit ``473674b``, after
the lane's ``signoff-lane-6``, and read ``build/top/flow/final.def``
(SHA-256 ``a51458ca``) and the merged GDS (``5d0173f4``). It took 36 minutes
and wrote its figures to ``runs/signoff.csv``.

A first run on the first layout of ``top-14`` (DEF ``945eb754``) failed on
lvs, drc and levels, because the top's copy of the lane's GDS was still
``lane-5``'s: ``make top-route`` alone does not write the lane views that
sign-off reads, which ``make top-lane-views`` (run by ``make top-signoff``
and by CI) does. Its other checks passed.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN amla_bvh_dual (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  drc          3 of 4 items passed, 2170 s
           fail rule/M4.W.3: 480 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   OPEN  levels       0 of 1 items passed, 0 s
           fail amla_lane: build/signoff/lane/report.json says OPEN [open: listed at the block's level]

Both open items are listed, as in ``signoff-top-4``. The levels check
stands on the lane's run, which is open on its listed mutants row alone,
and ``make levels-drc-memories`` places all 480 markers on the memories
inside the lanes.

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
slack                 pass    36 of 36; setup +28.9 ps (lane 1's ``head_valid`` into the
                              arbiter), hold +8.6 ps at FF, lanes by views
clocks                pass    port skew 7.0 ps of ``clk`` at FF, clock slew 41.4 ps at TT
ir                    pass    0.73% VDD, 0.40% VSS (limit 1.0%)
mutants               pass    26 of 30 (86.7%), control 19 of 20
coverage              pass    100% of lines, 97.7% of branches
bench                 pass    every run, 1,921 triangles per kcycle in the workload
lvs, routing          pass    the merged GDS equals the database, 0 router violations
====================  ======  ==============================================================

Over both levels (``make levels`` on ``lane-6`` and ``top-14``): flat setup
+20.6 ps and hold +8.2 ps, the ``clk`` spread 28.5 ps at SS and 19.7 ps at
FF over 32,805 sinks (bound 30), hold buffers 4.08% and SLVT 10.8% flat,
the summed drop at each lane 1.88% VDD and 1.72% VSS (at most 2.5%), the
16-chain shift and the four-state reset check. Power and drop are
estimates, because the memories have typical views only.
