Clock trees and routing
=======================

These runs took the one-lane netlist of ``place-6`` (16,552 flip-flops and
9 memories) from its placement through the clock trees, global route,
detailed route, fill and the GDS (``make cts``, ``make grt`` and
``make route``). Timing is given for setup at the slow corner and hold at
the fast corner, with propagated clocks and the layout constraints read
again once the trees stand, so that the port delays count from the mean
clock arrival. The rows are in ``runs.rst``. ``route-3`` is the layout of the
first sign-off (``signoff-1.rst``), and ``route-4`` that of a newer netlist.

Clock trees
-----------

Both trees are built with a skew bound of 30 ps. The memory clock pins are
taken off their nets before the tree builder runs and are then driven by
copies of the nearest leaf buffer of their own tree, so they sit at the
level of the registers that drive and capture them. ``s_axi_aclk`` is
delayed at its root to meet ``clk``. ``scripts/clock_report.tcl`` gives the
figures of the routed design (``make clock-report LAYOUT_RUN=route-3``),
from the extracted wires.

================================  =======  ================  =========
Sinks                             Corner   Insertion (ps)    Skew (ps)
================================  =======  ================  =========
``clk``, 15,079 registers         slow     227.9 to 245.7    17.8
``clk``, behind the lane gate     slow     230.2 to 245.7    15.5
``s_axi_aclk``, 1,473 registers   slow     241.6 to 247.9    6.3
``clk``, 15,079 registers         fast     131.9 to 149.2    17.3
``clk``, behind the lane gate     fast     133.7 to 149.2    15.5
``s_axi_aclk``, 1,473 registers   fast     148.5 to 154.6    6.1
================================  =======  ================  =========

The mean insertion of ``s_axi_aclk`` is 7.8 ps later than that of ``clk``
at the slow corner and 11.6 ps later at the fast corner, inside the plan's
15 ps. The memory clock pins lie between 2.9 and 13.9 ps after the mean of
the registers at the slow corner, the sorter memories latest.

Causes and fixes
----------------

In ``cts-1`` the register block's tree was short. Its mean insertion at the
slow corner was 179.3 ps against 248.6 ps for ``clk``, so every crossing
lost 69 ps of hold, and the repair after the tree began from -142.5 ps of
hold slack. From ``cts-2`` on, buffers are added one at a time at the root
of ``s_axi_aclk``, next to its pin, until the gap is under half a buffer.
Three ``BUFx4`` brought it to +2.7 ps at the slow corner and +9.8 ps at the
fast one, and the worst hold before the repair to -74.9 ps.

The memory clock copies drove the two 25 fF clock pins of a two-port
memory late: the builder memories were 26.7 ps and the sorter memories 18
to 20 ps after the register mean. Every input of a late memory needs that
much more hold padding, in the channel in front of its pins. ``cts-3``
sizes each copy to the buffer that brings its memory nearest the mean, and
frees the LVT delay cells (``HB1xp67`` to ``HB4xp67``) for hold repair,
which the platform bars with every ``*xp*`` cell. The hold buffers of the
repair after the tree fell from 3,405 to 2,354 and the cell area from
13,324 to 13,190 um2.

The first global route, ``grt-1``, ended 365 tracks over the routing
capacity less the platform's reserve of 25%, on 339 gcell edges, 461 of its
first 499 tracks on M6. Every such edge still had free tracks. The excess
lay across the east builder memory, at x = 100 to 120 um and y = 0 to
40 um, and around the sorter memories at x = 40 to 70 um, y = 50 to 80 um:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              586926        230072           39.20%             2 /  0 / 27
   M6              420767        172543           41.01%             2 /  0 / 461

The memories block M2 to M4, and the stacks that join their M5 grid to M8
take about a third of M6 above them, so wires that cross a memory have only
part of M6. The reserve serves pin access, which crowds only M2 to M4, so
``grt-2`` keeps 15% of M5 to M7 and 25% of the lower layers. That left 112
tracks. ``grt-4`` also gave M6 no reserve over the memories themselves.
The router's region adjustment then took capacity away instead, and the
excess rose to 744 tracks, so it was dropped.

``route-1`` ended with 712 violations on M4 that did not fall after seven
rounds, all of them at the pin edges of the two builder memories
(``u_encoder.g_memory[0]`` at x = 90.84 um and ``g_memory[1]`` at
x = 104.84 um):

.. code-block:: text

   violation type: Corner Spacing
           srcs: net:_016921_ net:VDD
           bbox = (90.7920, 2.5200) - (90.8050, 2.5440) on Layer M4
   violation type: Short
           srcs: net:_016855_ net:VSS
           bbox = (104.8880, 2.2080) - (104.9050, 2.2320) on Layer M4

The route of ``_016921_`` (``rdata_out[2]``) shows the cause. It starts with
a via straight up from the pin to M5, where the vertical M5 track at
x = 90.828 um runs through the memory's column of pins. The via's M4 cover
reaches past the end of the memory's own VDD stripe, which stops 48 nm
inside the edge. At the sorter memories no M5 track crosses the pins, and
the router leaves each pin on M4 and turns down to M3 outside the memory.
``route-2``, with a thousand fewer hold buffers in the channel, left 716
violations at the same places, which ruled out crowding. From ``route-3``
on, V3 and V4 are blocked in a 60 nm strip just inside every memory's pin
edge before detailed routing, and the route closes with no violation. The
flow removes the blockages before it writes the final DEF.

====================================  ========  ========  ========  ========
Figure                                cts-1     cts-2     cts-3     route-3
====================================  ========  ========  ========  ========
``s_axi_aclk`` minus ``clk``, slow    -69.3 ps  +2.7 ps   +2.7 ps   +7.8 ps
Latest memory clock after the mean    +26.7 ps  +26.8 ps  +8.6 ps   +13.9 ps
Hold before the repair                -142.5    -74.9     -74.9     --
Hold buffers after the tree           3,811     3,405     2,354     2,354
Setup after the repair (ps)           +16.1     +17.6     +16.4     +12.6
Cell area (um2)                       13,353    13,324    13,190    13,347
====================================  ========  ========  ========  ========

Routed timing
-------------

``route-3`` meets setup by 12.6 ps at the slow corner and hold by 9.6 ps at
the fast corner on the extracted wires, with no transition, load or fanout
limit broken and 3.5% of the cells in SLVT. Its worst setup paths are in
the quantizer and the builder's job queue:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_quantizer.cell_sum[1][3]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_quantizer.key[13]$_DFF_P_
        1    1.8   47.3   28.8  436.5 v _090863_/CON (FAx1_ASAP7_75t_L)
        ...  five more FAx1 carries, four MAJx2 and six gates
                                 12.6   slack (MET)
   Startpoint: g_lane[0].u_lane.u_builder.u_jobs.read_pointer[0]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.u_builder.hold_request$_DFF_P_
                                 13.0   slack (MET)

The worst hold ends are scan inputs (``SI``) of flip-flops whose chain
neighbour sits next to them, at 9.6 to 10.0 ps, which is the repair's
margin of 10 ps less what detailed routing changed.

Later run
---------

``route-4`` took the netlist that synthesis gave after an RTL change in the
record buffer count through the same flow, from the floorplan on, with the
final views' net names kept apart (``signoff-1.rst`` says why). It meets
setup by 16.0 ps and hold by 9.0 ps on the extracted wires, routes with no
violation, and ends its global route 81 tracks over the reserve. Its trees
came out longer than those of ``route-3``:

================================  =======  ================  =========
Sinks                             Corner   Insertion (ps)    Skew (ps)
================================  =======  ================  =========
``clk``, 15,079 registers         slow     267.9 to 283.4    15.5
``clk``, behind the lane gate     slow     267.9 to 283.4    15.5
``s_axi_aclk``, 1,473 registers   slow     280.8 to 285.8    5.1
``clk``, 15,079 registers         fast     153.1 to 171.3    18.2
``clk``, behind the lane gate     fast     159.7 to 171.3    11.6
``s_axi_aclk``, 1,473 registers   fast     175.1 to 179.3    4.2
================================  =======  ================  =========

Four buffers at the root of ``s_axi_aclk`` put its mean 10.8 ps after that
of ``clk`` at the slow corner and 12.9 ps after at the fast one. The memory
clock pins lie 1.1 to 12.9 ps after the register mean at the slow corner.
Its worst setup path runs from ``u_quantizer.g_origin[1].u_converter.grid[0]``
to ``u_quantizer.grid_cell[4][1]`` (+16.0 ps), and its worst hold end is the
scan input of ``u_quantizer.g_vertex[1].u_converter.grid[5]`` (+9.0 ps).
SLVT is 5.8% of the cells.

``route-5`` took the same netlist from the floorplan on with three faults of
the first sign-off removed. The M6 pads of the M5 to M8 stacks over the
memories were 990 nm tall, above the 640 nm of rule M6.W.2, because the
memory M8 straps were 1.0 um wide. The straps are now 0.64 um wide on the
same pitch and centre lines, the tallest M6 shape is 600 nm, and every
memory still has both nets on M8. The repair after the tree had put a gate
(``_079300_``) on the ``node_ready`` port net beside its buffer, and
``ready_tree.tcl`` now marks that net do-not-touch once it drives only
``rebuffer10066``, which it still does in the final DEF. The tree nets are
named ``node_ready_branch_*`` at creation, so no net shares a name with an
instance from placement on (139 in ``route-4``), and the rename before the
final views is gone. Setup moved from +16.0 to +16.9 ps and hold from +9.0
to +8.3 ps on the extracted wires, the router left no violation, and the
global route ended 53 tracks over its reserve (81 before). A partial
sign-off (``build/signoff/layout-fix``) found no M6.W.2 marker on its 58
windows and a buffer alone on ``node_ready``, with setup at +20.5 ps and
hold at +8.4 ps.

One-lane floorplan
------------------

Up to ``route-5`` the memories followed the two-lane plan: the builder's
two memories faced each other in the middle of the south row, with the
builder's logic east of both, and the sorter's memories stood on record
buffer 1. The memories block M1 to M4, so a horizontal wire over a memory
has only M6, where the stacks of the memory grid take part of the tracks.
The global route of ``route-5`` ended 75 tracks over its reserve in the
flow's rerun of it, 63 of them around the sorter's memories and 12 over the
second builder memory. Among the nets there, control nets of 10 to 14 pins
ran from the builder at x = 124 um to the memory channels at x = 95 um.

The outline is now frozen at the one that 62% of the scan netlist gave, and
``MACRO_SOUTH_ROW`` puts every memory in the south row. Two trials went to
the global route from there, on four threads:

* ``grt-5``: the sorter's pair after the record buffers and the builder's
  memories stacked at the row's end with their pins east. The excess fell
  to 11 tracks, all on M6 over sorter stage 6 and the builder stack at
  y = 11 um, where the channel logic still reached the builder across the
  stack. Setup was +29.2 ps.
* ``grt-6``: the builder's stack against the east edge, pins west to the
  builder's logic. The trial route at placement was 1 track over, and the
  global route after the tree none, with the tightest gcell at 96% of what
  detailed routing can fill. Setup was +13.4 ps at the global route, the
  quantizer's carry chains again the worst paths.

``route-6`` is the second trial through the GDS on eight threads. It gave
the same figures as ``grt-6`` at every stage up to the global route, which
shows the runs repeat with the thread count pinned. Detailed routing left
no violation, and the extracted timing was +14.1 ps of setup and +8.8 ps of
hold. The drop that sign-off reported on it (``build/signoff/ir6``) was
2.49% of VSS and 2.36% of VDD, within the limit of 2.5% by 0.01%. The worst
point was sorter stage 5, the smallest memory, at 17.4 mV, and the next one
stage 6 at 7.4 mV. The stage 5 memory has the fewest grid stacks for its
power, and every stack has a single column of cuts on the 0.12 um M5
straps.

An estimate of the drop from the memories' power alone, on the floorplan
database with the grid's layer resistances, ranked three changes of the
memory grid (the absolute figures lie above sign-off's, because the
estimate gives every memory 7 to 10 mW):

==========================================  ================================
Memory grid                                 Sorter stage 5 (estimate)
==========================================  ================================
``route-6``: M5 0.12 um, M8 pitch 5.4 um    23.9 mV
M5 0.216 um                                 12.2 mV
M8 pitch 2.7 um                             11.0 mV
Both                                        5.4 mV
==========================================  ================================

Denser M8 straps would double the stacks' pads on M6, the layer that the
excess of the earlier routes lay on, so ``route-7`` takes the wider M5
straps alone. It routes with no violation and no excess in its global
route, with +16.8 ps of setup and +8.8 ps of hold on the extracted wires
and 6.1% of the cells in SLVT.

``make clock-report LAYOUT_RUN=route-7`` gives:

================================  =======  ================  =========
Sinks                             Corner   Insertion (ps)    Skew (ps)
================================  =======  ================  =========
``clk``, 15,079 registers         slow     210.1 to 225.1    14.9
``clk``, behind the lane gate     slow     210.1 to 225.1    14.9
``s_axi_aclk``, 1,473 registers   slow     225.5 to 232.3    6.8
``clk``, 15,079 registers         fast     119.5 to 136.3    16.8
``clk``, behind the lane gate     fast     120.1 to 136.3    16.2
``s_axi_aclk``, 1,473 registers   fast     132.5 to 138.3    5.8
================================  =======  ================  =========

The mean insertion of ``s_axi_aclk`` is 12.7 ps later than that of ``clk``
at the slow corner and 8.6 ps later at the fast corner. The memory clock
pins lie between 3.6 ps before and 3.1 ps after the register mean at the
slow corner, and between 7.5 ps before and 2.6 ps after at the fast one.

Open points
-----------

The repair at the global route adds about 1,500 hold buffers to keep the
10 ps margin on the new parasitics, most of them on scan paths. The global
route of the earlier runs gave different results from identical inputs
(88,796 cells in ``grt-3``, 88,410 in ``route-2``); ``grt-6`` and
``route-6`` agreed.

The memories have typical views only, so every figure of a path into or
out of them is an estimate. The flow does not time the clock pins' slew at
the typical corner, which sign-off judges.
