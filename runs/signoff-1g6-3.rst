Speed grade with eight job entries: whole sign-off
==================================================

The speed grade's RTL takes the one-lane RTL, which now carries the capture
ports and the builder's eight job entries, with the patches of ``rtl/1g6``
rebased on it. ``make 1g6-eco`` laid it out again with every setting
unchanged (DEF ``66c52ad0``, GDS ``b0b10379``); the change of
``flow/scan_stitch.tcl`` for the lane's east ports, made while this run's
layout was built, left its chains as they were and a rebuild gave the same
DEF. ``make handoff-1g6`` wrote its views into ``handoff/1g6``.

.. code-block:: text

   signoff run signoff/amla_bvh_1g6.toml --record --out build/signoff/1g6-3

It ran on the files of commit ``cdf2b50`` and took 24 minutes.

.. code-block:: text

   SIGNOFF PASS amla_bvh_1g6: 29 passed; not applicable: frozen, antenna, levels, faults, record

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
goals                 pass    956 triangles per kcycle, die 26,237 um2
slack                 pass    setup +24.4 ps at SS (builder level 2 into job entry 1), hold
                              +7.1 ps at FF with 10 ps of uncertainty
electrical            pass    worst slew 87.2 ps at SS, limit 100
clocks                pass    skew 19.9 ps, port skew 11.1 ps, clock slew 37.2 ps at TT
ir, power             pass    1.50% of VSS, 1.31% of VDD; 150.2 mW on the workload run at TT
drc, lvs, routing     pass    no router violation
coverage              pass    100% of lines, 97.2% of branches
mutants               pass    28 of 30 (93.3%), control 19 of 20 (95%)
====================  ======  ==============================================================

Survivors: 24 and 103 as before, and 32, the inverted ``hold_request`` in
``third_step`` that ``signoff-5`` also left. The own run ``jobs_held``
catches it on the one-lane RTL, and passes on the speed grade
(``make 1g6-own-capture``).

``make 1g6-checks`` on the same layout: 65.51% at the outline (at most
66%), 70.51% placed and 73.40% routed, SLVT 13.1%, hold buffers 2.73%,
clock skew 15.0 ps at SS and 19.3 ps at FF, clock transition 55.7 ps.
