Top level trials
================

These are the first runs of the dual-lane top, ``make top-synth`` to ``make
top-route`` with 6 threads a stage. Each run takes the lane from early views
that ``make top-lane-views`` writes from the lane's trial database, so every
figure here is an estimate until the lane is released. ``top-1`` and
``top-2`` took the lane of the released lane RTL (177.768 x 127.170 um),
whose views got the derivative's ports from ``scripts/early_lane_views.py``.
From ``top-3`` on, the trial database held the lane of the derivative RTL
(177.768 x 131.760 um, 14,450 flops), whose ports were kept as they were.
That lane's timing views were written with the lane constraints of this
branch, which still name ``quiet``, ``axi_pending`` and ``claim_start``
(three warnings). The whole flow, synthesis to the merged GDS, takes about
2 minutes.

Synthesis and floorplan
-----------------------

The top synthesized with the lanes as their SS view in 3 s:

.. code-block:: text

   cells 14405
   registers 3516
   worst slack -22.5818
   [FLOW-046] the latest path runs from beat_tag[0][0]$_DFFE_PP_/QN to g_lane[1].u_lane/claim_busy

That path is the claim of lane 1 behind lane 0's on the same tag, the
deepest path of the top (13 cells). It met from the tree on in every run
(+8.6 ps at global route in ``top-3``).

The floorplan check in ``flow/top/macros.tcl`` holds both copies to the
top's straps and M5 tracks. On a die frozen one site narrower
(385.074 um) it failed as it must:

.. code-block:: text

   [ERROR FLW-0721] Macros: the east lane at 200.826 um is off the strap or track grid

After the straps over the lanes (``lane_straps.tcl``) the grid check reports
every VDD and VSS shape connected. Without them both lanes were cut off
from the grid (PSM-9098), because the grid stops its straps at the lanes.

Figures
-------

Placement is timed with ideal clocks and before any timing repair. From the
tree on, setup is at the slow corner and hold at the fast one with 10 ps of
uncertainty, and the routed row is timed on the extracted wires. Overflow
is the excess over the global route's reserve (the trial route at
placement, then the global route stage). Area and utilization count the
top's own cells against its own area, the core less the lanes, their halos
and the strips beside them.

=========  =======================  ===========  ==========  ======  ================  ==========  =========  =====
Run        Outline                  Stage        WNS (ps)    Hold    Overflow          Cells       Area       Util.
=========  =======================  ===========  ==========  ======  ================  ==========  =========  =====
top-1      385.128 x 154.051 um,    placed       -667.1      --      162,438 tracks    --          --         --
           middle 16.632 um
top-2      406.728 x 162.691 um,    placed       -320.8      --      2 tracks          --          --         --
           middle 38.232 um         tree         -96.5       +10.0   --                24,071      3,228      19.8%
                                    grt          -45.9       +10.0   1 track           26,151      3,411      20.9%
                                    routed       -55.6       +0.2    0 violations      26,151      3,411      20.9%
top-3      the same, lane of        grt          -45.8       +10.0   11 tracks         --          --         --
           131.760 um, band 19.98   routed       -66.3       +7.2    0 violations      24,928      3,337      22.8%
top-4      417.528 x 167.011 um,    placed       -185.0      --      1 track           --          --         --
           middle 49.032 um,        grt          -63.4       +10.0   none              25,285      3,368      18.6%
           band 24.30 um            routed       -59.0       +8.9    0 violations      25,285      3,368      18.6%
top-5      the same, scan ports     placed       -118.7      --      none              --          --         --
           on their chain's clock   tree         -73.6       +10.0   --                24,282      3,297      18.2%
                                    grt          -28.3       +10.0   none              25,590      3,408      18.8%
                                    routed       -43.5       +8.9    0 violations      25,590      3,408      18.8%
top-6      the same, lanes one      tree         -55.9       +9.7    --                24,244      3,295      18.2%
           tree level higher        grt          -6.9        +10.0   none              25,841      3,413      18.9%
                                    routed       -21.5       +8.7    0 violations      25,841      3,413      18.9%
top-7      the same, port           placed       -266.8      --      none              --          --         --
           registers found 8        tree         -68.1       +10.0   --                24,776      3,343      18.5%
           cells deep               grt          -16.3       +10.0   none              26,303      3,466      19.2%
                                    routed       -25.3       +8.1    0 violations      26,303      3,466      19.2%
top-8      the same, port           tree         -68.5       +10.0   --                24,804      3,346      18.5%
           buffers kept             grt          -27.3       +10.0   1 track           26,633      3,506      19.4%
                                    routed       -38.6       +8.8    0 violations      26,633      3,506      19.4%
=========  =======================  ===========  ==========  ======  ================  ==========  =========  =====

Areas are in um2. Every worst end from the tree on is a scan port (below).
These are the flow's own figures. Sign-off's timing of ``top-8`` (next
section) has its worst end at -6.5 ps, on the same scan port.
The worst functional end of ``top-7`` is ``tri_ready[1]`` at +27.2 ps
routed (``top-6``: +15.0 ps at ``descriptor_origin[11]`` of lane 0), and the
register block's ends on ``s_axi_aclk`` have more than +75 ps. The detailed route of every run ended
with no violation, and the GDS was merged with the lane's.

Middle region
-------------

In ``top-1`` the middle region was the narrowest that the grids allow and
whose rows take tap cells (16.632 um, 14.47 um of rows). The trial route at
placement was far over its reserve, and the router ran the wires over the
lanes next to their inner edges:

.. code-block:: text

   [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill, up to 815% near (181.3, 133.4) um.
   top-congestion: middle region: 4439 edges, 44111 tracks over
   top-congestion: north band, over slot 0: 4823 edges, 40993 tracks over

Both lanes' head buses (2 x 555 wires) leave the lanes' inner edges there
and run north to the node output stage, and the register block filled the
region's rows, so the arbiter spread along the band (its worst path ran
from ``u_arbiter.skid_valid`` at x = 21 um to ``node_data[451]`` at 261 um,
-667 ps). The middle region's rows were then sized for those wires: 1,110
wires at 60% of the 64 vertical tracks a micron on M3, M5 and M7, less the
supply stacks, need 35 um. The next place on the grids gives 38.232 um.
``top-2`` placed the register block in the south of the region and the
arbiter along both inner edges and under the node pins, and its trial route
was 2 tracks over.

North band
----------

With the lane of 131.760 um the 2.5:1 die of ``top-3`` left a band of
19.98 um, of which the port registers take the top 5.4 um. Its global route
ended 15 tracks over on M2, M4 and M6 at x = 348 to 351 um, the middle of
slot 1's crossing, where all 326 triangle wires pass:

.. code-block:: text

   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
   top-congestion: north band, over slot 1: 14 edges, 15 tracks over

The band is now at least 15 um deep below the port register rows. The
outline grows by one step of the middle region (49.032 um), the band is
24.30 um, and the global routes of ``top-4`` and ``top-5`` end with no edge
over. ``top-3`` was routed without a stop at global route, because the
whole flow ran in one call. It routed with no violation all the same.

Scan ports
----------

Every end that misses from the tree on is a scan port in the functional
budget of 285 ps. In ``top-4`` the scan outputs were also held to
``s_axi_aclk``, as in A0, where chains run in both domains, so a lane's
chain end took the crossing uncertainty too (-59.0 ps). ``top-5`` budgets
each scan port against the clock of its chain, and the worst end is
``scan_out[7]`` at -43.5 ps on ``clk`` (-21.5 ps in ``top-6``, -25.3 ps at
``scan_out[10]`` in ``top-7``). The routed
path of ``scan_out[10]`` in ``top-4`` shows the cause (-17.3 ps on
``clk``):

.. code-block:: text

                                             delay   time
   g_lane[1].u_lane/clk (amla_lane)                  71.3
   g_lane[1].u_lane/scan_out[3] (amla_lane)  533.7  605.0
   4 x BUFx12f_ASAP7_75t_SL                  102.6  707.5
   scan_out[10] (out)                          5.1  712.7   against 695.4

The lane's view gives 533.7 ps from its clock pin to ``scan_out``, about
300 ps after its mean clock arrival, within the lane's own budget of 409 ps.
The lane budgets its scan ports as the block's ports (285 ps), which leaves
the top no time for the 230 um from lane 1's inner edge to the west pins,
about 100 ps with the largest buffers. The scan inputs into lane 1 are short
in the same way (-8.8 ps at global route in ``top-4``, -6.9 ps in
``top-6``). The shift mode, at 10 ns, was not timed on its own.

Port registers
--------------

The port registers are moved under their pins right after the global
placement, by a walk from each pin to its register. The timing-driven
placement had already buffered many of the top's long port nets, and A0's
walk of three cells stopped short of them: ``top-5`` found registers
behind 896 of the 1,198 north ports (all of ``node_addr``, 173 of
``node_data``, 62 of ``tri1_data``). ``top-7`` walks up to 8 cells
(``flow/top/port_registers.tcl``) and finds 1,192. The other six are
``node_ready`` and the valid and last inputs of both slots, which fan out by
design, and ``tri1_ready``. The placed slack fell to -266.8 ps before the
repair, since the registers now stand under their pins, and the repair after
the tree and at global route closed it as before.

Clock balance
-------------

``make top-clock-report`` compares the top's registers with each lane's
clock pin plus the mean of its view's earliest and latest insertion
(234.9 ps at SS, 152.3 ps at FF). The tree builder balances the lanes by
their views at the slow corner:

.. code-block:: text

   [INFO CTS-0901]  Latency 73.4 - 327.9 ps, skew 254.6 ps, largest slew at a register 56.4 ps, wire 4322 um

On the routed wires of ``top-5`` the lanes came out late at both corners,
and later at FF, because the lane's tree gains less from FF to SS than the
top's, and the estimate of the top's tree ran long (its mean fell by 26 ps
from the tree to the routed wires, the lanes' pins by 5 ps). Sizing the
buffer that drives each lane's pin alone, for the least offset at both
corners on the tree's estimate, kept the sizes that the tree had built
(-8.5 and +11.4 ps) and was left out. ``top-6`` hangs each lane's pin on the
net above that buffer instead, one buffer earlier.

=====================  ===============  ===============  ==============  ==============
Figure                 ``top-5``, SS    ``top-5``, FF    ``top-6``, SS   ``top-6``, FF
=====================  ===============  ===============  ==============  ==============
Top registers, skew    21.1 ps          15.8 ps          18.1 ps         15.2 ps
Lane pins              76.5 ps          47.6 ps          60.3 ps         37.8 ps
Lane mean from the     +12.5 ps         +23.1 ps         -8.1 ps         +11.6 ps
top's mean
Top registers and      22.0 ps          30.6 ps          18.1 ps         17.8 ps
lane means
Every sink, with the   about 30 ps      about 38 ps      25.6 ps         25.4 ps
lane's own spread
``s_axi_aclk`` less    +16.5 ps         +15.5 ps         +15.7 ps        +17.3 ps
``clk``
=====================  ===============  ===============  ==============  ==============

The trees of ``top-7`` and ``top-8`` drive both lanes from one leaf
buffer, so the step of ``top-6`` found no buffer of a lane's own and left
the tree as built. The routed lanes of ``top-8`` stand +5.0 ps (SS) and
+10.2 ps (FF) from the top's mean, the top's registers spread 20.7 and
17.9 ps, every sink with the lane's own spread lies within 20.7 ps (SS) and
25.3 ps (FF), and ``s_axi_aclk`` stands +7.0 and +12.6 ps after ``clk``
(``top-7``: +4.5 and +9.9 ps, 20.8 and 25.5 ps).

All figures are routed. The lane's own registers spread about 15 ps around
its mean (lane-2's own report, 15.0 ps at SS and 15.3 ps at FF, since the
view gives no such figure), which the row "Every sink" adds on both sides
of the lane's mean. The register block's tree stands 15.7 to 17.3 ps after
the core clock's on the routed wires, against A0's 15 ps, though it was
balanced to +7.2 ps at the tree.

Early sign-off
--------------

An early run of the top's configuration (``signoff run
signoff/amla_bvh_dual.toml --early``) on the placed DEF of ``top-7``, with
the early lane views as the lane's ``[[macro]]``, passed every check it
makes, in both modes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    2 of 2 items passed, 4 s
   PASS  exceptions   3 of 3 items passed, 41 s
   PASS  constrained  19 of 19 items passed, 41 s
   PASS  sdc          23 of 23 items passed, 42 s
   SIGNOFF PARTIAL amla_bvh_dual (not signed off): 5 passed

Sign-off wants a typical view of each block too, so ``make top-lane-views``
writes the lane's TT view beside the SS and FF ones.

Sign-off timing
---------------

``signoff run signoff/amla_bvh_dual.toml --only slack,electrical`` times the
routed top in both modes at every corner on its own extraction, with the
lanes by their views (not flat), in about 70 s.

==================  ===============================  ===============================
Check               ``top-7``                        ``top-8``
==================  ===============================  ===============================
slack               PASS, 36 of 36, setup +8.7 ps,   FAIL, 35 of 36, setup -6.5 ps,
                    hold +7.4 ps                     hold +8.6 ps
electrical          FAIL, 12 of 13                   PASS, 13 of 13
==================  ===============================  ===============================

.. code-block:: text

   top-7: fail port_buffers: 1 ports meet logic with no buffer or pad between: tri0_valid
   top-8: fail output_setup/func/SS: -0.006532 ns (at least 0), g_lane[1].u_lane/scan_out[0] to scan_out[7]; 1 of 601 endpoints miss, by 0.006532 ns in all

The repairs after the tree of ``top-7`` had taken the buffer off
``tri0_valid`` and joined the port to the logic. ``top-8`` marks every port
net that holds the port and one buffer do-not-touch after the placement
repair (1,330 nets, ``flow/top/resize_done.tcl``), which passes the
electrical check. The port nets then keep their buffers where the repair
could have moved them, and the worst scan output moved from +8.7 ps to
-6.5 ps.

Pictures and shares
-------------------

The placed picture (``make top-picture``, ``doc/amla_bvh_dual_placed.png``)
shows the port registers in the top rows of the band, the node output stage
under the node pins, the arbiter along both lanes' inner edges and the
register block in the south of the middle region. The congestion map shows
the band over slot 1 at 60 to 70% where the triangle wires cross, the middle
region at 40 to 60%, and no hot spot.

The routed ``top-8`` has 3,079 hold buffers of 255.5 um2, 7.29% of its own
cell area (5.91% in ``top-5``, 6.92% in ``top-7``), and 8.5% SLVT. Its own
cells fill 19.4% of its own area (3,506.0 of 18,100.0 um2). Flat, with each
lane's routed 12,475.7 um2 of cells and 3,285.6 um2 of memories, the core is
52.2% full (45.5% at the outline, from the scan netlists). Over both levels,
with lane-2's 348.8 um2 of hold buffers in each lane, the hold buffers are
about 3.3% of the cell area.

Open
----

* The lane's scan port budgets leave the top no time for its wires, so
  sign-off's slack fails on ``scan_out[7]`` by 6.5 ps at SS in ``func``
  (the flow's own figure is -38.6 ps). The lane should budget
  ``scan_in`` and ``scan_out`` at about 400 ps outside and end its chains at
  their pins, or the chain ends should be moved nearer the west edge.
* The flat clock spread (20.7 ps at SS, 25.3 ps at FF in ``top-8``) rests
  on the lane's view and on lane-2's own skew, and it moved by up to 20 ps
  from the tree to the routed wires between runs. It needs the flat timing
  of both levels, which has not run.
* The top's hold buffers are 7.29% of its own cell area, over the 7% if it
  were held to the top alone (about 3.3% over both levels with lane-2's
  hold buffers). Its worst hold ends are the scan inputs of neighbouring
  flops in its own chains.
* The global route of ``top-8`` ends 1 track over, on one edge in the band
  over slot 1 with free tracks.
* The top has no M8 straps (section Top power grid of the plan), and its
  drop, the summed drop at each lane, a whole sign-off run, a flush of the
  16 chains, equivalence of the top netlist and the flat timing of both
  levels have not run.
* The lane views are early ones. The lane of the derivative RTL was taken
  from its trial database before its release, and its views were written
  with this branch's lane constraints.

``top-9``: the top on ``lane-4``
--------------------------------

``top-9`` is ``top-8``'s flow and settings on the views of ``lane-4``
(``lane.rst``), whose scan ports are budgeted at 400 ps outside. A rebuild
of ``top-8`` before the change gave its worst end again (-38.6 ps on
``scan_out[7]`` in the router's timer), so the run repeats. The top routed
in about 10 minutes with 6 threads.

==================  ============================  ============================
Figure              ``top-8``                     ``top-9``
==================  ============================  ============================
Routed setup        -38.6 ps (``scan_out[7]``)    +11.3 ps (``scan_out[8]``)
(router's timer)    functional +14.5 ps           functional +24.6 ps
Routed hold         +8.6 ps                       +8.7 ps
Sign-off slack      35 of 36, -6.5 ps             36 of 36, setup +30.5 ps at SS,
                                                  hold +8.5 ps at FF
Top's hold buffers  7.29% of its own cell area    5.18% (2,213 cells)
Top's SLVT          --                            8.7% of its own cells
==================  ============================  ============================

Every scan output now meets, and the worst functional end is a node output
register (``u_arbiter.node_data[430]``, +24.6 ps).

Whole sign-off of ``top-9``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole run without ``--record`` (``signoff run signoff/amla_bvh_dual.toml
-j 4 --out build/signoff/top-9``) read the routed top with the lane by its
views from ``lane-4``. The lane's own whole sign-off had not run on
``lane-4``, so the levels check could not pass. These checks passed: lock,
placement, size, structure, grid, parasitics, electrical, slack (36 of 36),
crossings, corners, routing, macros, coverage, exceptions, clocks,
constrained, sdc, bench (1,916 triangles per kcycle), power, lvs and ir
(0.55% on VDD and 0.30% on VSS, with the lanes' current only as their views
give it). These failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail macros: 1 macros of the RTL are missing from "macros": amla_lane
   FAIL  equiv        4 of 6 items passed
           fail outputs: 2 of 605 outputs differ from the synthesised netlist: scan_out[14], scan_out[15]
   FAIL  rtl          3 of 6 items passed
           fail macros: 10 of 1010 macro inputs differ from the RTL: g_lane[1].u_lane/claim_busy, ...
           note: 6 registers of the RTL have no partner: beat_tag[1], beat_tag[0], ...
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: fails from seed2, seed3: %Error: amla_sort_stage.sv:143:
           Assertion failed in amla_bvh_tb.dut.u_g_lane[0].u_lane.u_sorter.g_stage[0]...

The first three are the configuration's: the design file did not list the
lane among its macros, and the top's configuration did not declare its
scan chains as inserted, so the comparisons ran with ``scan_en`` free. Both
are now given, and a run of those three checks alone
(``--only design,equiv,rtl --out build/signoff/top-9-logic``) passed all
three: 14 of 14, 6 of 6 and 6 of 6 items, compared with ``scan_en`` at 0.

The ``gatesim`` miss is a real finding: the
reset pipeline of the top's netlist starts from a random state, so the
lanes see ``reset`` low in the first cycles, and the sort stage's RTL
assertion (the two queues never overlap), which the lane keeps as RTL at
the top, fires on the lane's random state at time 0, before reset has acted.
The lane's own sign-off simulates the lane as a netlist, without the
assertion, and did not see it. The assertion must wait for a reset, which
is an RTL change of the derivative. It has not been made.

Checks over both levels
~~~~~~~~~~~~~~~~~~~~~~~

``make levels-timing`` linked both routed lanes of ``lane-4`` under the
routed ``top-9`` in each mode and corner:

.. code-block:: text

   func_SS    whole_max     flat     12.5 ps  by view     13.8 ps  PASS
   func_SS    boundary_max  flat     25.2 ps  by view     13.8 ps  PASS
   func_FF    whole_min     flat     -4.7 ps  by view      9.2 ps  FAIL
   func_FF    boundary_min  flat     28.7 ps  by view     28.8 ps  PASS
   func_SS    clk           30961 sinks, insertion 291.5 to 323.5 ps, skew 32.0 ps (bound 30)  FAIL
   func_FF    clk           30961 sinks, insertion 163.8 to 202.3 ps, skew 38.6 ps (bound 30)  FAIL

The paths across the lane boundary meet at both corners. The hold miss is
``u_arbiter.node_data[219]`` to its output pin, a top path: flat, the port
budgets count from the mean clock arrival over every sink, and the lanes'
28,900 registers move that mean 9 ps later at FF than the top's own
registers, from which sign-off counts. The clock spread over every sink
misses the 30 ps: ``make top-clock-report`` shows the lanes balanced at SS
(-1.3 ps from the top's registers) and 19.7 ps late at FF, because the
lane's tree of ``lane-4`` gains less from FF to SS than the top's longer
tree (mean insertion 221.7 and 141.6 ps inside the lane, against 329.5 and
183.0 ps at the top's registers). Balancing the lanes at the middle of the
two corners halves that, and the top's tree must then get nearer the lane's
ratio to meet 30 ps.

``make levels-shares`` passed: hold buffers 3.30% and SLVT 10.2% over both
levels, the lane at 69.5% of its core and the flat core at 52.2%.
``make levels-scan`` shifted all 16 chains through the routed top and both
routed lanes, and ``make levels-xcheck`` found every control output known
after each reset (3 of 3). The summed drop at each lane has not run,
because it needs the lane's own drop from a sign-off of ``lane-4``.

Open after ``top-9``
~~~~~~~~~~~~~~~~~~~~

* The lane's whole sign-off on ``lane-4``, and then the top's, with
  ``--record``.
* The top's ``gatesim`` miss above.
* The flat clock spread (32.0 ps at SS, 38.6 ps at FF) and the flat hold
  figure's reference.
* The summed drop at each lane.

``top-10``: the top's registers behind the lanes
------------------------------------------------

The flat timing report now lists each level's own clock spread. On
``top-9`` it showed why the spread missed, which the view-based clock report
had hidden:

.. code-block:: text

   group clk g_lane[0].u_lane 14459 sinks  insertion 310.3 to 323.5 ps, mean 315.9 ps   (SS)
   group clk top 2043 sinks  insertion 291.5 to 307.4 ps, mean 298.9 ps
   group clk g_lane[0].u_lane 14459 sinks  insertion 188.5 to 202.3 ps, mean 193.6 ps   (FF)
   group clk top 2043 sinks  insertion 163.8 to 173.4 ps, mean 168.1 ps

The lanes' registers stood 17.0 ps (SS) and 25.5 ps (FF) after the top's,
mean against mean, although the tree had balanced them by their views. Each
group is tight on its own (13 to 16 ps), so the cure is an offset: the top's
registers must come later by 2 to 32 ps at SS and by 8.5 to 45 ps at FF.
The leaf-buffer step of ``top-6`` found no leaf of a lane's own in
``top-7`` to ``top-9`` and did nothing. ``top-10`` replaces it: after the
tree, a buffer goes in front of every branch that leaves the lanes' clock
path. The tree of ``top-10`` has one such branch, the other half of the
second-level net, which carries all of the top's registers. The rest of the
flow is ``top-9``'s. Two buffers were tried, chosen by their delay in the
Liberty at a small load:

=========================  ==============  ==============  ==============
Figure                     ``top-9``       ``BUFx2``       ``BUFx4``
=========================  ==============  ==============  ==============
Every sink, SS             32.0 ps         19.4 ps         23.0 ps
Every sink, FF             38.6 ps         29.0 ps         24.1 ps
Flat hold, worst           -4.7 ps         +3.4 ps         +7.4 ps
Flat setup, boundary, SS   +25.2 ps        +28.2 ps        +14.9 ps
``s_axi_aclk`` less        +7.3 / -9.5 ps  +5.6 / -10.6    +27.4 / +1.6
``clk``, SS / FF
Router's timer, routed     +11.3 / +8.7    +24.0 / +9.0    +18.3 / +9.3
=========================  ==============  ==============  ==============

``BUFx4`` keeps 6 ps to the 30 ps at both corners and is kept. The
register block's tree is still delayed at its root until its mean meets
``clk``'s at the tree; on the routed wires it comes out 27.4 ps later at SS
and 1.6 ps later at FF, which the crossings' one core cycle covers. The
routed ``top-10`` has 25,605 cells of 3,446.4 um2 (SLVT 10.3%, hold buffers
5.22% of its own area), no router violation, and the global route ended
one track over on one edge, as ``top-8`` did. ``make levels-timing`` passes
in both modes at both corners:

.. code-block:: text

   func_SS    whole_max     flat     12.5 ps  by view     20.8 ps  PASS
   func_SS    boundary_max  flat     14.9 ps  by view     20.8 ps  PASS
   func_FF    whole_min     flat      7.4 ps  by view      9.3 ps  PASS
   func_FF    boundary_min  flat     37.2 ps  by view     37.4 ps  PASS
   func_SS    clk           30961 sinks, insertion 309.2 to 332.2 ps, skew 23.0 ps (bound 30)  PASS
   func_FF    clk           30961 sinks, insertion 177.6 to 201.7 ps, skew 24.1 ps (bound 30)  PASS

The worst flat hold is now inside lane 0 (a scan path of its output queue),
and the worst setup inside lane 1 at a scan output, both with the lane's
own figures. The routed top netlist is proved equal to its synthesis record
with both lanes compared at their pins (``make top-equivalence-final``),
and ``make top-check-floorplan`` passes its 23 rules.

Whole run on ``top-10``
~~~~~~~~~~~~~~~~~~~~~~~

A whole run with ``--record`` (``build/signoff/top``) on ``top-10`` passed
26 checks, among them ``gatesim`` (24 of 24, with the lanes' assertions
guarded), ``mutants`` (2 of 2), ``slack`` (36 of 36, setup +39.0 ps, hold
+9.1 ps) and ``design``. ``levels`` stayed open on the lane's open run, and
two checks failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.8311 % (at most 1), 61.8 mV at g_lane[0].u_lane (95.364, 74.52)
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 484 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

Now that a lane run exists, each lane draws its own 123 mW in the top's
drop analysis, which feeds a net over the top's M9 pins. The straps that
the top lays on the lanes' pins were wires, not pins, so each lane was fed
only from the strap pieces above and below it, 66 um from its centre.
``top-11`` makes each of them a supply pin, as the grid's own straps are,
since the chip's straps run on them.

All 484 markers of M4.W.3 lie on the nine memories of each lane
(``make levels-drc-memories``): the M4 enclosures of the lane grid's vias
onto the memories' M4 pins, which the deck judges alone at the top because
it takes no memory inside a hardened block as its LEF pins. At the lane's
own level the same vias are judged with the pins in place and pass. The
item is listed in ``signoff/pending`` as a tool item.

``top-11``: the lanes' straps as supply pins
--------------------------------------------

``top-11`` is ``top-10`` with the 130 straps over the lanes as supply pins
of the top. Its netlist and parasitics are those of ``top-10`` byte for
byte, so every timing figure above holds, and only the DEF's pins, the GDS
and the abstract changed (DEF ``10843769``, GDS ``84f4b695``).

``top-12``: the register clock balanced over both levels
--------------------------------------------------------

The plan delays ``s_axi_aclk`` at its root until its mean insertion is
within 15 ps of that of ``clk`` at the registers that exchange data with
the register block. The after-tree step of ``top-11`` balanced it, as in
A0, against the mean of ``clk`` at the top's own registers, which at the
top are 2,043 of about 31,000 ``clk`` sinks and come out behind the delay
buffer of ``top-10``. Flat on the routed wires its mean stood 18.3 ps (SS)
after the top's registers and 27.4 ps (SS) after every ``clk`` sink of
both levels, four ``BUFx4`` buffers at its root. The registers that take
the descriptors and give the event counts are mostly the lanes'. Read from
the routed ``top-11`` at both corners, each delay buffer takes about 25 ps
at SS and 14.5 ps at FF, so one buffer fewer puts the register block's
mean inside 15 ps of every sink's at both corners.

``top-12`` is ``top-11`` with the top's own after-tree step
(``flow/top/clock_tree_done.tcl``): the register clock is balanced against
the mean of ``clk`` over every register of both levels, the top's at their
arrivals and each lane's 14,450 flops (counted in its routed netlist) at
its pin's arrival plus the middle of its view's clock tree path. The rest
is the core flow's step, without its memory part, which has nothing to do
at the top; its timing repair repeats the core flow's and the lane's lines,
since those scripts are stamped inputs of the A0, B0 and lane layouts and
stay as they are. At the tree:

.. code-block:: text

   Clock balance: clk mean 329.1 ps over both levels (14450 registers a lane), 354.7 ps at the top's registers
   Clock balance: 3 buffers on s_axi_aclk, mean 337.9 ps against 329.1 ps of clk over both levels at the slow corner
   Clock balance: at the fast corner s_axi_aclk mean 190.6 ps against 201.9 ps of clk over both levels

The global route ended 3 tracks over on 3 edges, and detailed routing with
no violation. The routed top has 25,585 cells of 3,398.7 um2 (SLVT 8.6%,
hold buffers 5.05% of its own area), and the router's timer gives +8.5 ps
of setup (``scan_out[9]``) and +8.0 ps of hold. Flat (``make
levels-timing``, both lanes' netlists and parasitics under the top's):

.. code-block:: text

   func_SS    whole_max     flat      8.4 ps  by view     12.5 ps  difference    -4.2 ps  PASS
   func_SS    boundary_max  flat      8.4 ps  by view     12.5 ps  difference    -4.2 ps  PASS
   func_SS    clk           30961 sinks, insertion 309.0 to 332.0 ps, skew 23.0 ps (bound 30)  PASS
   func_SS    s_axi_aclk    1473 sinks, insertion 310.3 to 320.0 ps, skew 9.7 ps, mean +2.5 ps from clk's, +1.3 to -12.0 ps at the ends
   func_FF    whole_min     flat      7.4 ps  by view      9.1 ps  difference    -1.7 ps  PASS
   func_FF    boundary_min  flat     26.5 ps  by view     26.6 ps  difference    -0.1 ps  PASS
   func_FF    clk           30961 sinks, insertion 177.4 to 201.6 ps, skew 24.2 ps (bound 30)  PASS
   func_FF    s_axi_aclk    1473 sinks, insertion 174.3 to 181.6 ps, skew 7.3 ps, mean -12.9 ps from clk's, -3.1 to -20.0 ps at the ends

============================  ===================  ===================
Figure, flat                  ``top-11``           ``top-12``
============================  ===================  ===================
``s_axi_aclk`` less ``clk``   +27.4 / +1.6 ps      +2.5 / -12.9 ps
(every sink), SS / FF
``s_axi_aclk`` less the       +18.3 / +11.1 ps     -5.2 / -2.7 ps
top's registers, SS / FF
Setup, worst / boundary       +12.5 / +14.9 ps     +8.4 / +8.4 ps
Hold, worst / boundary        +7.4 / +37.2 ps      +7.4 / +26.5 ps
``clk`` over every sink       23.0 / 24.1 ps       23.0 / 24.2 ps
============================  ===================  ===================

The offsets to the top's registers are those of ``make top-clock-report``
on the extracted wires. The worst setup is a scan output of lane 1 in
``func`` mode (``used_b[0]`` of a sorter stage to ``scan_out[9]``), as the
router's timer has it; the boundary's worst hold fell by 10.7 ps at FF,
since the register block now launches into the lanes that much earlier.
The routed netlist is proved equal to its synthesis record (``make
top-equivalence-final``), and ``make top-check-floorplan``,
``levels-shares``, ``levels-scan`` and ``levels-xcheck`` pass. The DEF is
``41d21b1e``, the GDS ``5eddb456``, the parasitics ``0a58cf3f`` and the
netlist ``b7466c4d``; the abstract, pin order and chain list are those of
``top-11``.

A whole run with ``--record`` on ``top-12`` (``runs/signoff-top-2.rst``)
passed 27 checks, with setup +24.8 ps and hold +7.9 ps by the lanes'
views, and stayed open on the same two items as on ``top-11``: the levels
check on the lane's open run, and the deck's tool item, now 486 markers of
M4.W.3, all on the lanes' memories (``make levels-drc-memories``).

``top-13``: the descriptor copy and queues
------------------------------------------

``top-13`` is ``top-12``'s flow on the derivative's RTL of commit
``d56e3be`` with the lane of ``lane-5`` by its views. The top now takes all
eight descriptors into ``clk`` at every edge (``descriptor_seen``, 1,248
flip-flops) and keeps two descriptors for each lane (``g_descriptor``, 624),
which it drops on the lane's ``chunk_started``; the lane's ``descriptor_tag``
and the lookup round trip are gone. The top synthesized to 19,702 cells
with 5,392 registers, 1,876 more than ``top-12``, and its ``clk`` chain
holds 3,919 of them.

The first layout, with ``top-12``'s single ``BUFx4`` in front of the top's
own registers, routed with no violation at +12.6 ps and hold +8.1 ps, but
flat (``make levels-timing``) its ``clk`` registers came out 12 ps before
the lanes' at SS, a spread of 36.2 ps over all 32,813 sinks against the
plan's 30. Flat timing on that routed top, with the delay buffer's cell
swapped or a second cell added in a copy of the netlist, gave:

==============================  ==============  ==============
Cells in front of the top's     ``clk`` spread  ``clk`` spread
registers                       at SS           at FF
==============================  ==============  ==============
``BUFx4`` (``top-12``'s)        36.2 ps         23.0 ps
one other buffer, best          38.6 ps         24.2 ps
``BUFx4`` and ``BUFx2``         20.3 ps         26.2 ps
``BUFx4`` and ``BUFx4``         23.6 ps         29.7 ps
==============================  ==============  ==============

The second layout, behind a ``BUFx4`` and a ``BUFx2``, met the spread but
left flat hold at FF at -2.1 ps on ``tri1_last`` into its port register,
where the views gave +8.6 ps. Flat, the mean ``clk`` arrival that the
constraints budget the ports from counts the lanes' registers, which come
out up to 12 ps before the top's own at FF. The layout therefore repairs
the core inputs' hold with 12 ps more margin (``-min -12`` in the layout
mode of ``constraints/amla_bvh_dual.sdc``), and that third layout is
``top-13``. At the tree:

.. code-block:: text

   Clock balance: clk mean 320.2 ps over both levels (14438 registers a lane), 327.9 ps at the top's registers
   Clock balance: 4 buffers on s_axi_aclk, mean 320.1 ps against 320.2 ps of clk over both levels at the slow corner
   Clock balance: at the fast corner s_axi_aclk mean 206.3 ps against 202.1 ps of clk over both levels

=============  ===========================  ===========================
Figure         ``top-12``                   ``top-13``
=============  ===========================  ===========================
Tree           --                           +7.1 ps, hold +9.9 ps
Global route   3 edges, 3 tracks over       +16.1 ps, hold +10.0 ps,
                                            1 edge, 1 track over
Routed         +8.5 ps, hold +8.0 ps,       +20.9 ps, hold +7.6 ps,
               0 violations                 0 violations
=============  ===========================  ===========================

Flat (``make levels-timing``, both lanes' netlists and parasitics under the
top's):

.. code-block:: text

   func_SS    whole_max     flat     16.0 ps  by view     23.3 ps  difference    -7.3 ps  PASS
   func_SS    clk           32813 sinks, insertion 302.5 to 323.8 ps, skew 21.3 ps (bound 30)  PASS
   func_SS    s_axi_aclk    1473 sinks, insertion 289.1 to 301.6 ps, skew 12.5 ps, mean -11.5 ps from clk's, -13.4 to -22.2 ps at the ends
   func_FF    whole_min     flat      8.3 ps  by view      8.7 ps  difference    -0.4 ps  PASS
   func_FF    clk           32813 sinks, insertion 185.0 to 212.9 ps, skew 27.9 ps (bound 30)  PASS
   func_FF    s_axi_aclk    1473 sinks, insertion 183.8 to 192.8 ps, skew 9.0 ps, mean -5.5 ps from clk's, -1.2 to -20.1 ps at the ends

The figures are the router's timer after the flow. ``make
top-check-floorplan`` passed 23 of 23, the routed netlist is proved equal
to its synthesis record (``make top-equivalence-final``), and the pin order
is unchanged (``make pin-order-dual``). The placed picture
(``doc/amla_bvh_dual_placed.png``) shows the new registers in the middle
region between the lanes, whose congestion map stands at 40 to 60% with
one hot column along lane 1's inner edge, where the descriptor and queue
head pins are. The top's DEF is ``42626a38`` and its merged GDS
``5aef7835``. The whole sign-off on ``top-13`` is ``signoff-top-4``
(``runs/signoff-top-4.rst``).

``top-14``: the lane with the capture change
--------------------------------------------

``top-14`` is ``top-13``'s flow on the derivative's RTL of commit
``55293c8`` with the lane of ``lane-6`` by its views. The top's own RTL is
unchanged, and it synthesized to 19,392 cells. The lane's views give a clock
tree about 27 ps shorter than ``lane-5``'s (SS minimum clock tree path
198.0 against 225.5 ps at the smallest slew), so the delay in front of the
top's own registers no longer balanced the register clock over both levels.

The first layout, with ``top-13``'s ``BUFx4`` and ``BUFx2``, routed with no
violation at +28.5 ps and hold +9.1 ps, but flat (``make levels-timing``)
its ``clk`` registers came out 35 ps after the lanes' at SS, a spread of
49.3 ps against the plan's 30. Laid out again with each choice:

==============================  ==============  ==============  ====================
Cells in front of the top's     ``clk`` spread  ``clk`` spread  Top's mean against
registers                       at SS           at FF           the lanes' at SS
==============================  ==============  ==============  ====================
``BUFx4`` and ``BUFx2``         49.3 ps         --              +34.9 ps
none                            41.3 ps         35.7 ps         -14.0 ps
``BUFx4``                       28.5 ps         19.7 ps         +13.8 ps
==============================  ==============  ==============  ====================

``top-14`` keeps one ``BUFx4`` (``flow/top/clock_tree.mk``). At the tree:

.. code-block:: text

   Clock balance: clk mean 291.1 ps over both levels (14434 registers a lane), 303.2 ps at the top's registers
   Clock balance: 4 buffers on s_axi_aclk, mean 281.5 ps against 291.1 ps of clk over both levels at the slow corner
   Clock balance: at the fast corner s_axi_aclk mean 184.8 ps against 193.4 ps of clk over both levels

=============  ===========================  ===========================
Figure         ``top-13``                   ``top-14``
=============  ===========================  ===========================
Tree           +7.1 ps, hold +9.9 ps        +7.2 ps, hold +9.6 ps
Global route   +16.1 ps, hold +10.0 ps,     +19.0 ps, hold +10.0 ps,
               1 edge, 1 track over         no overflow
Routed         +20.9 ps, hold +7.6 ps,      +23.3 ps, hold +8.8 ps,
               0 violations                 0 violations
=============  ===========================  ===========================

Flat (``make levels-timing``, both lanes' netlists and parasitics under the
top's):

.. code-block:: text

   func_SS    whole_max     flat     20.6 ps  by view     23.3 ps  difference    -2.8 ps  PASS
   func_SS    clk           32805 sinks, insertion 270.1 to 298.6 ps, skew 28.5 ps (bound 30)  PASS
   func_FF    whole_min     flat      8.2 ps  by view      8.8 ps  difference    -0.6 ps  PASS
   func_FF    clk           32805 sinks, insertion 176.6 to 196.3 ps, skew 19.7 ps (bound 30)  PASS

The SS spread keeps 1.5 ps of its bound. The figures are the router's
timer after the flow. ``make top-check-floorplan`` passed 23 of 23, the
routed netlist is proved equal to its synthesis record (``make
top-equivalence-final``), and the pin order is unchanged (``make
pin-order-dual``). The top's DEF is ``a51458ca`` and its merged GDS
``5d0173f4``. The whole sign-off on ``top-14`` is ``signoff-top-5``.

A first whole run on the first layout stopped in lvs, drc and levels on a
stale lane GDS: ``make top-route`` had been run alone, and the top's copy of
the lane's GDS and typical view come from ``make top-lane-views``, which
``make top-signoff`` and CI run and that run did not. The copy was
``lane-5``'s, which no run of the lane had judged with ``lane-6``'s.

``top-15``: the top on ``lane-7``
---------------------------------

The floorplan step derived the outline from ``lane-7``'s abstract: die
423.144 x 169.258 um (71,620.5 um2, 2.500:1), core 418.5 x 164.7 um,
lanes at (6.480, 8.640) R0 and (233.280, 8.640) MY, a middle region of
43.416 um and a north band of 22.95 um. The core now starts 43 sites in,
because the lane's straps stand 2.592 um from its edge. All 23 rules of
``make top-check-floorplan`` pass.

With one ``BUFx4`` in front of the top's registers, as for ``top-14``, they
came out 27 to 30 ps after the lanes' registers: flat spread 43.9 ps at SS
and 41.4 ps at FF, and flat hold -9.0 ps at FF into the reset sampler. With
no buffer there (``TOP_REGISTER_DELAY_BUFFER`` empty) ``make levels`` gives:

====================  ==========================================
Figure                ``top-15``
====================  ==========================================
Router's timer        setup +26.6 ps, hold +8.5 ps
Flat timing           setup +5.4 ps, hold +8.5 ps at FF;
                      boundary +30.6 ps and +34.4 ps
``clk`` spread, flat  21.6 ps at SS, 25.5 ps at FF over 34,069
                      sinks (bound 30)
Register clock        +9.0 ps SS, +13.7 ps FF, mean against
                      mean
Shares                hold buffers 5.24% flat (14.48% of the
                      top's own), SLVT 11.2% flat
Summed drop           1.88% worst at a lane
====================  ==========================================

The routed top netlist is proved equal to its synthesis record (``make
top-equivalence-final``). ``make handoff-dual`` wrote the views into
``handoff/dual``. The DEF is ``3bded91a`` and the merged GDS ``76a8834b``.
The whole sign-off on ``top-15`` is ``signoff-top-6``.

``top-16``: M7 in the strips
----------------------------

``signoff-top-6`` failed one transition on ``top-15``: 114.5 ps at SS against
100 at the end of a 133 um wire on M5 down the strip west of lane 0, which
holds no rows for a repeater. A double-width rule on such nets was tapered to
the default width by the detailed router (115.8 ps). ``top-16`` blocks M3
and M5 over both strips during the global route only, so that vertical wires
there take M7, whose resistance a micron is about two thirds of M5's. On the
routed ``top-16`` (DEF ``fc57da80``, GDS ``59c44b26``) ``signoff run --only
electrical,slack,routing`` passes: worst slew 90.4 ps at SS, setup +41.4 ps,
hold +8.6 ps at FF, no router violation. ``make handoff-dual`` wrote its
views. Its whole run ``signoff-top-7`` (``signoff-top-7.rst``) ends open
on the listed drc tool item alone, and ``make levels`` passes on it.
