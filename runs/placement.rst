First placements
================

These runs took the full netlist through the floorplan, the scan swap,
placement, scan stitching and the placement repair (``make place``), and
timed it at the slow corner with ideal clocks. The rows are in ``runs.rst``.
``place-1`` to ``place-5`` have two lanes. The design then went to one lane,
because two gave 1.75 times the planned cells, and ``place-6`` is the first
placement of that netlist.

Floorplan
---------

The outline follows the netlist until RTL freeze. For the netlist of
30,278 flip-flops the floorplan step printed:

.. code-block:: text

   Outline: flops counted as SDFHx1_ASAP7_75t_L: 30278
   Outline: cell area: 22356.4 um2
   Outline: macro area: 6571.3 um2 in 18 macros
   Outline: die: 349.218 x 139.590 um, 48747.3 um2
   Outline: core: 344.898 x 135.270 um, 46654.4 um2
   Outline: aspect: die 2.502, core 2.550
   Outline: utilization: 62.00 %

The netlist is 1.75 times the plan's 80,000 cells, so the die is about
65 um wider than the plan's range. The north pins then stand 0.29 um apart,
six M5 tracks, and need no M7. The floorplan check passed all 20 of its
checks on ``place-4``.

``doc/amla_bvh_placed.png`` shows the latest placement, ``place-6``, with
each unit in one colour (in both lanes where there are two): quantizer green, sorter yellow, record store teal, builder
magenta, encoder red (its two memories are the builder's child memories),
node arbiter dark green and register block purple. Grey cells belong to the
lanes' own logic, the reset pipelines and the buffers of the repair.

Causes and fixes
----------------

``place-1`` stitched the chains after a rough placement of its own and
placed again with the chains in. The chain nets then held flops near their
rough places: a node output register sat at (35, 79) um, 100 um from its pin
at (141, 141) um, and its data path needed two repair buffers of 107 ps. From
``place-2`` on, the scan pins stay open through the timing-driven placement
and the chains are stitched right after it. Each chain runs east and back
west inside its band, which also removed misses of up to 89 ps from the last
flip-flop of a chain to its ``scan_out`` pin on the west edge.

In ``place-2`` the worst functional paths started at ``node_ready``, which has
374 ps to reach the load enables of the node output stage:

.. code-block:: text

   report_failing_paths (place-2)
   end u_arbiter.node_data[326]  start node_ready  slack -43.7
   logic 62.5  buffer 261.7  wire 51.2 ps, 9 buffers, 110 um

The tree that the repair built is nine buffers and inverters deep in LVT.
``place-3`` swaps the 438 LVT cells of that cone to their SLVT twins after the
placement repair, as the plan allows for this tree, and the same path meets
with 5.2 ps to spare. The swap costs 0.3% of the cells in SLVT.

The placer sees no clock nets, so it pulled each lane clock gate only by its
enable and test enable, and both gates ended at the ``scan_en`` pin at
(2.6, 64) um, 275 um from lane 1's gated registers. From ``place-4`` on, each
gate moves to the centre of its 8,591 gated registers, with its ``run``
register beside it. This also moved the worst register path by 2.5 ps.

=======================================  =========  =========  =========
Worst setup slack, slow corner (ps)      place-2    place-3    place-4
=======================================  =========  =========  =========
Paths from registers                     -37.8      -37.0      -34.5
Paths from functional inputs             -43.7      +5.2       +1.8
Paths from ``scan_en``                   -170.7     -170.1     -181.9
=======================================  =========  =========  =========

Open misses
-----------

Every path from ``scan_en`` misses, by up to 182 ps and 674 ns in total. The
layout constraints time ``scan_en`` at the core clock with a 285 ps input
delay and 45 ps of uncertainty between the clocks, so a static enable must
reach 30,278 scan enables in 326 ps, which takes a tree as fast as the clock
tree. The functional mode holds ``scan_en`` at 0, and the shift mode gives it
3 ns of a 10 ns period. The layout constraints need the shift budget for this
port, or another reasoned exception, before the repair after the clock tree
spends cells on it. Timed with ``set_multicycle_path -setup 14`` and
``-hold 13`` from ``scan_en`` in an analysis session (14 core cycles are the
10 ns shift period), ``place-4`` has -34.5 ps and 0.83 ns over all paths, and
the enables have 9.1 ns to spare.

The worst functional paths after ``place-4`` are in the RTL:

==========================================================  ====================================================  =====  ==========  ==========
Start                                                       End                                                   Slack  Logic       Buffers
==========================================================  ====================================================  =====  ==========  ==========
``g_lane[1].u_lane.queue_used[1]``                          ``u_arbiter.node_addr[6]``, also ``node_data``        -34.5  7, 194 ps   10, 372 ps
``g_lane[0].u_lane.u_builder.g_level[6].u_level.closed``    ``g_lane[0].u_lane.u_builder.u_jobs.entries[*][14]``  -29.9  18, 470 ps  3, 102 ps
``g_lane[1].u_lane.u_builder.g_level[1].u_level.count[0]``  ``g_lane[1].u_lane.u_builder.u_jobs.entries[*][14]``  -26.2  19, 491 ps  4, 94 ps
==========================================================  ====================================================  =====  ==========  ==========

The first is the arbiter's pick. Seven gates decide it from the lanes'
queue state, and ten buffers spread it over 119 um to about 546 muxes of the
node output stage. A register on the pick ahead of its fan-out, or a copy of
the pick for each group of output bits, removes it. The other two are one
structure in each lane: the level's close decision, a fan-out of 17, a mux,
the carry of an add (two ``MAJ`` cells and an ``XOR``) and the entry's write
mux, all in one cycle. The job entries need their write data computed a cycle
earlier, or the add taken out of the cycle that decides the close. 55
endpoints fail, with 0.83 ns in total.

The trial global route ended with 39 tracks over on 36 gcell edges, all of
them with free tracks beside them, and no part of the die above 100%. Its
usage is 27.5% overall and at most 35% on M4 and M6:

.. code-block:: text

   M4              1074571        375477           34.94%
   M6               779055        268906           34.52%
   Total           6110773       1678720           27.47%
   Tightest area (156.2, 46.7) (158.5, 49.0) um: 90% of what detailed routing can fill

Later runs
----------

``place-5`` had the layout constraints' new shift budget on ``scan_en``, which
took all its paths from -181.9 ps to 9.1 ns of slack. In a newer netlist the
load enables behind ``node_ready`` missed by 52.2 ps even with SLVT cells, in
a tree that the repair had built eleven cells deep. The two nets that
``node_ready`` reaches through one gate are now rebuilt after the repair as
trees of ``BUFx12f`` placed by their pins, 16 pins a leaf. The worst of those
paths then had 28.1 ps to spare, and the SLVT swap of the whole cone was
dropped. Five endpoints still failed:

========================================================  ================================================  =====  ==========
Start                                                     End                                               Slack  Logic
========================================================  ================================================  =====  ==========
``u_regs.armed``                                          ``g_lane[1].u_lane.builds_used``                  -30.4  15, 433 ps
``tri0_valid``                                            ``g_lane[0].u_lane.tri_ready``                    -20.6  7, 172 ps
``g_lane[1].u_lane.u_builder.g_level[5].u_level.closed``  ``g_lane[1].u_lane.u_builder.u_jobs.entries[3]``  -9.0   23, 504 ps
========================================================  ================================================  =====  ==========

The first crosses from ``s_axi_aclk`` to the core clock over 184 um, from the
register block to lane 1. The second has 7 buffers (164 ps) behind the
``tri0_valid`` port, which fans out before its register.

``place-6`` has one lane and 9 memories:

.. code-block:: text

   Outline: flops counted as SDFHx1_ASAP7_75t_L: 16552
   Outline: cell area: 12037.7 um2
   Outline: macro area: 3285.6 um2 in 9 macros
   Outline: die: 256.500 x 102.330 um, 26247.6 um2
   Outline: core: 252.180 x 98.010 um, 24716.2 um2
   Outline: utilization: 62.00 %

Lane 0 keeps its place along the west half. Its builder, the encoder and the
register block fill the east half, where the south edge has no memories,
and the band under the unused triangle slot 1 stays empty. Every path meets
at the slow corner, the worst with 12.3 ps to spare (``u_quantizer.key[29]``).
The trial global route ended with 388 tracks over, 345 of them on M6, all
with free tracks beside them and none of the die above 100%. The tightest
place is at the south edge in the builder memories' channel, at 101% of what
detailed routing can fill. The floorplan check passes all 21 checks.

Tried and dropped
-----------------

A full timing repair right after placement brought all paths from -171.8 to
-80.4 ps, but made the functional paths worse (-43.7 to -80.4 ps), because it
went after the ``scan_en`` paths first and resized 53,628 cells. Repairs
limited to upsizing and buffering (-71.8 ps) or to threshold swaps (-73.9 ps)
did the same. A location-built tree for the scan enables, put in before the
repair, came out at -184.8 ps and 2,002 ns, worse than the repair's own tree,
and was dropped.

A first static drop analysis of ``place-4``, with the tool's default activity
(445 mW, three times the plan's 150 mW) and the grid fed over its M9 straps,
gave a median of 2.7 mV and a drop of 19.5 mV at most away from the two lane
clock gates. Each gate drives its 8,591 registers alone until the clock tree
is built, so the drop next to it (up to 449 mV) says nothing about the grid.

Not checked
-----------

Hold, the clock trees, routing, the sign-off drop analysis with the
workload's activity and the sign-off checks were not run. The memories have typical views only, so every path
into or out of them is an estimate. The netlist changed twice during these
runs, as the RTL was still being written, so ``place-1`` is not comparable
with the others.
