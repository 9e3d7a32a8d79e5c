Whole sign-off of the speed grade after the capture change
==========================================================

This run took the speed grade's layout, laid out again from its RTL with
the builder's capture change (``rtl/1g6``, commit ``55293c8``), through the
whole sign-off in both modes at the slow, typical and fast corners, against
the speed grade's locked limits and its constraints:

.. code-block:: text

   signoff run signoff/amla_bvh_1g6.toml --record --out build/signoff/1g6

It read ``build/1g6/eco/amla_bvh_1g6.def`` (``bb63120b``) and the GDS
(``aa8a6e56``), which ``make 1g6-eco`` built with the flow and settings of
Release 1.2, the synthesized netlist and the hand-off views of
``handoff/1g6`` that ``make 1g6-handoff`` wrote from the same layout. It
took 28 minutes and added its figures to ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS amla_bvh_1g6: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
goals                 pass    956 triangles per kcycle (at least 950); die 26,237 um2
slack                 pass    36 of 36; setup +17.1 ps at SS (builder level 1's
                              ``count`` into its registered ``item_node``), hold +8.7 ps at
                              FF, with 10 ps of hold uncertainty
electrical            pass    worst slew 84.7 ps at SS (``scan_out[8]``), limit 100
clocks                pass    clock slew 39.0 ps, skew 15.4 ps, port skew 3.3 ps
ir                    pass    1.50% VSS, 1.31% VDD (limit 2.5%)
power                 pass    149.7 mW on the workload at TT (estimate)
mutants               pass    29 of 30 (96.7%), control 19 of 20
coverage              pass    100% of lines, 97.2% of branches
size                  pass    79,634 cells synthesized, 72.5% of the core routed
====================  ======  ==============================================================

Against ``signoff-1g6-1`` setup fell from +31.5 to +17.1 ps. The worst path
is no longer the job queue's read side but a builder level's registered
add decision, which the capture change leaves as it was. The builder's
proof against B1 (``make 1g6-proofs``, proof ``builder``) proved in 654 s.
``make 1g6-own`` passed: the LEF equal to the released one in footprint
and pins, the 16-chain flush, the reset check, shares, skew, clock
transition and utilization (64.06% at the outline, at most 66%), and the
stand-alone SDC check. Power and drop are estimates, because the memories
have typical views only.
