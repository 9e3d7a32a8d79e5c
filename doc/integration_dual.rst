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
sustains 1,903 triangles per kcycle over both slots on back-to-back full
chunks, measured in steady state over whole pairs of chunks at RTL level
(the derivative's own ``rate`` run), against the goal of 1,900. The
workload run, which counts its first chunks that find both record buffers
free, reports 1,921. Everything else that the interface page gives holds
unchanged.

The rules are B0's from the start: 10 ps of hold uncertainty, 100 ps of
signal transition and 80 ps of clock transition, with A0's clocks and port
budgets.

Outline and pins
----------------

================================  ===========================================
Item                              Value
================================  ===========================================
Die                               423.144 x 169.258 um (2.5:1), long edge
                                  north, 71,620.5 um2
Lane                              183.384 x 135.270 um, at x 6.480 (R0) and
                                  233.280 um (MY), y 8.640 um
North band                        22.95 um deep, port registers under the pins
Middle region                     43.416 um wide, between the lanes
================================  ===========================================

The outline was fixed at the RTL freeze of the sorted-entry queue (Plan,
section Top floorplan).
The north edge keeps A0's port stack order (triangle slot 0, the node port,
triangle slot 1, west to east) on M5, and the AXI4-Lite, interrupt and scan
pins stay on the west edge, at its south end. Slot 1 keeps the bit order of
slot 0, lowest bit west, and the block reverses it inside the north band, so
nothing changes for you.

Power and routing over the block
--------------------------------

The top's supply pins are its M9 straps, 1.2 um wide on A0's pitch of
5.4 um for each net, over the whole block: over its own region, and over
each lane, where a strap of the top lies on each of the lane's M9 straps.
Run your own M9 straps on those columns over the whole block. The static
drop is shared between the levels: at most 1.5% inside a lane, from its M9
pins to its cells, and at most 1.0% at the top, so the block as a whole
stays within 2.5% per rail from its M9 straps. The lane's own drop is 1.31%
on VSS and 1.15% on VDD (``runs/signoff-lane-3.rst``), the top's 0.43% on
VDD and 0.29% on VSS with each lane drawing its own 123.3 mW
(``runs/signoff-top-2.rst``), and the sum at each lane 1.58% on VDD and
1.60% on VSS (``make levels-drop``).

The routing policy is that of A0 and B0: no wire of yours over the block on
M1 to M8, and on M9 only supply straps of your own in the columns of the
block's straps. The lane's LEF states it the same way for the top.

State of the levels
-------------------

==================  =============================================================
Level               State
==================  =============================================================
``amla_lane``       ``lane-4``, released in Release 1.1 and not signed off. Its
                    whole sign-off ends in SIGNOFF OPEN: every layout, timing,
                    logic and deck check passes, and the mutants row is a tool
                    item, 25 of 30 caught against 26 (``runs/signoff-lane-4.rst``).
                    Its LEF and SS and FF timing views are in ``handoff/lane``.
``amla_bvh_dual``   ``top-12``, released in Release 1.1 and not signed off. Its
                    whole sign-off ends in SIGNOFF OPEN on the levels check,
                    which follows the lane's, and on a tool item of the deck
                    (``runs/signoff-top-3.rst``); both release runs fail on those
                    items alone (``runs/release-1.1.rst``). Its hand-off views
                    are in ``handoff/dual``.
==================  =============================================================

The views in ``handoff/dual`` are those of the routed ``top-12``: the LEF
with the routing policy over the block, Liberty at SS and FF, written from
the constraints without driving cells, one corner a session, the
stand-alone SDC of each mode at SS and FF, the pin order as built and the
list of the 16 chains, 14 of them through the lanes. The DEF, merged GDS,
parasitics and netlist are built by ``make handoff-dual`` and listed with
their hashes in the manifest. The block is not signed off, so these are
views for integration trials, not a release. The stand-alone SDC files time
the same as the sign-off constraints, in every unit and port group of both
modes at SS and FF (``make handoff-sdc-check-dual``,
``runs/handoff_sdc_dual.rst``). The top is timed there with both lanes as
cells of the lane's SS or FF view, so each lane's input pins form a unit of
their own, as do the top's port and ready registers.
