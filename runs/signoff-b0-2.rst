B0 on the mended RTL: repair and whole sign-off
===============================================

``make b0`` ran the B0 repair script on the routed database of
``signoff-5`` (A0 on the mended RTL), with the held registers, memories,
clock-tree cells and hold buffers locked to their sites
(``B0_LOCK_HELD = 1``, now the default). The released B0 of ``signoff-b0-1``
runs at commit ``2ae8ef5``.

===========================  ================================================
Figure                       Value
===========================  ================================================
Cells added                  241 (0.26%, at most 3,743 by the ECO report's
                             4% of 93,582), 2 resized, none moved or removed
Hold buffer area             256.7 um2, 1.86% of the cell area
Router's timer               setup +18.7 ps at SS, hold +4.3 ps at FF with the
                             B0 margin
DEF, GDS                     ``9c03a31e``, ``80055421``
===========================  ================================================

.. code-block:: text

   signoff run signoff/amla_bvh_b0.toml --record --out build/signoff/b0-2

It ran on the files of commit ``43bf9df``, whose changes since ``aab9415``
(the files that ``signoff-5`` read) touch only the derivative and documents,
with the B0 constraints (10 ps of hold
uncertainty, 100 ps signal transition) in both modes, with the A0 DEF of
``signoff-5`` as the ``[frozen]`` start, and took 24 minutes.

.. code-block:: text

   SIGNOFF PASS amla_bvh_b0: 30 passed; not applicable: antenna, levels, faults, record

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
frozen                pass    0 changes to the clock tree, pins, pin order, outline, ports
                              and logic against A0
goals                 pass    241 cells added (at most 3,552); 956 triangles per kcycle;
                              die 26,237 um2
slack                 pass    36 of 36; setup +24.5 ps at SS, hold +2.8 ps at FF with 10 ps
                              of hold uncertainty
electrical            pass    worst slew 97.1 ps at SS (``hold19248/Y``), limit 100
clocks                pass    skew 23.2 ps, port skew 12.0 ps, clock slew 43.9 ps at TT
ir, power             pass    1.31% of VSS; 128.9 mW on the workload run at TT
drc, lvs, routing     pass    as for A0, no router violation
mutants               pass    28 of 30, control 19 of 20 (the survivors of ``signoff-5``)
sdc, constrained      pass    23 and 19 items
====================  ======  ==============================================================

Against ``signoff-5`` setup is unchanged and hold is 5 ps lower at every
end, the difference in uncertainty. The hand-off views in ``handoff/b0``
are those of this layout (``make handoff-b0``).
