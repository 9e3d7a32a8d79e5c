Integration notes, dual-lane derivative
=======================================

The dual-lane derivative is the block at its planned size: two lanes and 18
SRAMs, for the GPU configuration that carries two builder lanes. It is built
in two levels. The lane, ``amla_lane``, is hardened once and placed twice
under the top ``amla_bvh_dual``, lane 0 in the west in R0 and lane 1 in the
east mirrored (MY). It is not released yet: this page gives what is fixed
and what is still a trial, so that you can plan the chip around it. The
one-lane revisions A0 and B0 are described in the integration notes and stay
as released.

What changes at the ports
-------------------------

The derivative has the ports of A0, with the same names, widths, budgets and
order. Both triangle slots are live: ``tri1_ready`` rises after reset like
``tri0_ready``, and a source on slot 1 is served by lane 1. The block
sustains 1,900 triangles per kcycle over both slots, 950 on each, on the
testbench's workload run (1,916 measured at RTL level). Everything else that
the interface page gives holds unchanged.

The rules are B0's from the start: 10 ps of hold uncertainty, 100 ps of
signal transition and 80 ps of clock transition, with A0's clocks and port
budgets.

Outline and pins
----------------

================================  ===========================================
Item                              Trial value
================================  ===========================================
Die                               417.528 x 167.011 um (2.5:1), long edge north
Lane                              177.768 x 131.760 um, at x 6.480 (R0) and
                                  233.280 um (MY), y 8.640 um
North band                        24.30 um deep, port registers under the pins
Middle region                     49.032 um wide, between the lanes
================================  ===========================================

The outline is a trial figure and is fixed at the derivative's RTL freeze.
The north edge keeps A0's port stack order (triangle slot 0, the node port,
triangle slot 1, west to east) on M5, and the AXI4-Lite, interrupt and scan
pins stay on the west edge, at its south end. Slot 1 keeps the bit order of
slot 0, lowest bit west, and the block reverses it inside the north band, so
nothing changes for you.

Power and routing over the block
--------------------------------

The top's supply pins are its M9 straps, 1.2 um wide on A0's pitch of
5.4 um for each net, and the lanes' own M9 straps lie on the same columns.
The static drop is shared between the levels: at most 1.5% inside a lane,
from its M9 pins to its cells, and at most 1.0% at the top, so the block as
a whole stays within 2.5% per rail from its M9 straps. The lane's own drop
passed at 1.31% on VSS and 1.15% on VDD in its sign-off run on ``lane-3``.
The top's drop came out at 0.55% on VDD and 0.30% on VSS in the whole run
``top-9``, with the lanes' current only as their timing views give it. The
summed drop at each lane has not been measured yet.

The routing policy is that of A0 and B0: no wire of yours over the block on
M1 to M8, and on M9 only supply straps of your own in the columns of the
block's straps. The lane's LEF states it the same way for the top.

State of the levels
-------------------

================  =============================================================
Level             State
================  =============================================================
``amla_lane``     ``lane-4``, routed from the derivative's RTL with its scan
                  ports budgeted for the top. Its whole sign-off on ``lane-3``
                  passed every layout, timing, logic and deck check and missed
                  the mutants bar by one mutant (``runs/signoff-lane-1.rst``),
                  and it has not run on ``lane-4``. Its LEF and SS and FF
                  timing views are in ``handoff/lane``.
``amla_bvh_dual`` ``top-9``, routed on the views of ``lane-4`` with every
                  sign-off slack item met. Its whole run fails the gate-level
                  simulation and the levels check (``runs/top.rst``), and it
                  has no hand-off views.
================  =============================================================

Until the top is signed off, its timing views, SDC files, netlist, DEF,
GDS, parasitics, pin order and scan chain list are not handed off. They will
come with the same kinds of files and manifest as A0's and B0's.
