Layout flow
===========

The layout of Amla-BVH runs the OpenROAD flow on the synthesized netlist in
``build/synth``, with the settings in ``flow/config.mk`` and the project's own
scripts in ``flow/`` as the flow's hooks. The plan gives the floorplan that
these scripts build. The tools that run each step are listed in
``tools/README.rst``.

Stages
------

=========================  =====================================================
Target                     What it does
=========================  =====================================================
``make floorplan``         outline, pins, scan swap, macros, taps, power grid
``make place``             placement, scan stitching, placement repair, report
``make cts``               clock trees, memory clocks, repair after the tree
``make grt``               global route with the repair on its parasitics
``make droute``            detailed route and fill
``make route``             final report, GDS, routed timing, and the DEF and GDS
                           that sign-off reads (``build/flow/final.def`` and
                           ``build/flow/final.gds``)
``make picture``           ``doc/amla_bvh_placed.png`` and a congestion map
``make route-picture``     ``doc/amla_bvh_routed.png`` and
                           ``doc/amla_bvh_congestion.png``
``make clock-report``      skew and insertion delay of the routed trees
``make hold-report``       area of the hold repair's buffers in the routed design
``make check-floorplan``   holds the placed design to the floorplan targets
=========================  =====================================================

Each stage hashes its inputs (the netlist or the previous stage's database,
the constraints, the settings and its scripts) and runs again only when the
hash changes. The settings of the clock tree, the global route and the
detailed route stand in ``clock_tree.mk``, ``global_route.mk`` and
``detail_route.mk``, which ``config.mk`` includes, so that a change there
redoes only that stage and those after it. Every step of the flow leaves its database in
``build/flow/results/asap7/amla_bvh/base``, its log in ``build/flow/logs`` and
its reports in ``build/flow/reports``. A run uses eight threads. You can run
the stages on another netlist with ``SYNTH_DIR=folder`` and keep them apart
with ``LAYOUT_WORK=folder``.

Floorplan
---------

The floorplan step runs these scripts in order:

=======================  ==========================================================
Script                   Step
=======================  ==========================================================
``outline.tcl``          sizes the die at 2.5:1 for 62% of the scan netlist and the
                         memories unless the outline is frozen, and prints die,
                         core and utilization
``pins.tcl``             places the north pins in the port stack's order, the west
                         and south pins, and the soft band under the north pins
``scan_swap.tcl``        replaces every ``DFFHQN`` with ``SDFHx1`` under its own
                         name and ties its scan pins low
``macros.tcl``           finds the memories by master and hierarchy and places
                         them by lane, with soft strips in front of their pins
``pdn.tcl``              builds the rails, the M9 straps and the memory grids
=======================  ==========================================================

The outline is frozen: ``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``
hold the outline that 62% of the scan netlist gave at RTL freeze, and
``outline.tcl`` only reports the utilization that the netlist now gives.
Without them it sizes the die from the netlist again.
``build/flow/reports/.../2_outline.txt`` keeps the figures of the last
floorplan.

``MACRO_SOUTH_ROW`` lists the south row from the lane's outer edge: a memory
by role and orientation, ``channel`` (14 um), ``gap`` (1.08 um), ``stack``
for memories on top of each other, and ``far``, after which the rest of the
row stands against the lane's inner edge.

Power grid
----------

The core grid has rails on M1 and M2 and straps on M9, each net every 5.4 um
and 1.2 um wide, joined to the rails by via stacks of at most two cuts a
level. M8 straps cross only the memories. An M8 strap over the rows would
cover rails of the other net along their whole length and cut them off from
M9. Over each memory, M5 straps join its M4 supply pins to M8, and M8 joins
M9. The memory M8 straps are 0.64 um wide at a pitch of 5.4 um, so every
memory gets both nets. A wider strap gives the M6 pad of each M5 to M8
stack the same height, and M6 allows at most 640 nm (rule M6.W.2). The
memory M5 straps are 0.216 um wide at a pitch of 1.92 um, so that each stack
holds two columns of cuts: with 0.12 um straps the smallest memory, sorter
stage 5, dropped 2.49% of VSS, nearly all of the 2.5% limit. Denser M8
straps would have served as well, but their stacks take M6, the one
horizontal layer over the memories. The cut pitches are 78 nm through V6 and
114 nm through V8.

Placement
---------

The scan pins stay open through the first placement. Right after it,
``scan_stitch.tcl`` groups the scan flip-flops by the clock port behind them,
shares the 16 chains out so that the longest is as short as it can be, and
stitches each chain along a band, east and back west, so that both ends sit
near the scan ports. ``SDFHx1`` has only QN, so every stage inverts. The chain
list, with each chain's length and whether it delivers its input inverted,
is written to ``scan_chains.txt`` in the results folder.

``port_registers.tcl`` then moves the register behind each north port, with
its port buffer and hold mux, into the band under its pin, and
``clock_gates.tcl`` moves each lane clock gate to the middle of its registers.
After the placement repair, ``ready_tree.tcl`` rebuilds the two load-enable
nets behind ``node_ready``, about 550 pins each, as trees of large SLVT
buffers placed by the location of their pins. The tree nets are named
``node_ready_branch_*`` and the buffers ``node_ready_tree_*``, because a
netlist written from the layout keeps nets and instances in one name space.
The script then leaves exactly one buffer on the ``node_ready`` port net
and marks that net do-not-touch, so that the repairs after the tree cannot
put a gate beside the port buffer.

Clock trees
-----------

``clock_tree_start.tcl`` prices clock wires on M5 and takes the memory
clock pins off their nets, so that the tree builder puts no memory on a tree
of its own. Both trees are built with a skew bound of 30 ps. Then
``clock_tree_done.tcl`` runs these steps:

* drives each memory from a copy of the nearest leaf buffer of its own
  tree, fed from that leaf's input, and sizes the copy to bring the memory
  nearest the mean register insertion at the slow corner;
* adds ``BUFx4`` cells at the root of ``s_axi_aclk`` until its mean
  insertion is within half a buffer of that of ``clk``;
* sets ``::clock_tree_built`` and reads the constraints again, so that the
  port delays count from the mean clock arrival;
* repairs setup and hold (``delay_cells.tcl`` frees the LVT ``HB`` delay
  cells for it), legalizes, and writes ``4_cts_timing.txt``.

The repair keeps 5 ps of setup and 10 ps of hold in hand at this stage and
at the global route. ``SKIP_CTS_REPAIR_TIMING`` is set, because the flow's
own repair would run with the port delays from before the tree.

Routing
-------

The global route keeps 25% of M2 to M4 and 15% of M5 to M7 in reserve,
since pin access crowds only the lower layers, and repairs on its own
parasitics (``5_1_grt_timing.txt``). Before detailed routing,
``detail_route_start.tcl`` blocks V3 and V4 in a 60 nm strip inside each
memory's pin edge. Where a vertical M5 track crosses a memory's pins, the
router would otherwise drop its vias into the pins and break spacing to the
memory's supply stripes. ``report_final.tcl`` times the
extracted design at both corners (``6_final_timing.txt``) and counts the
router's violations.

``scripts/clock_report.tcl`` gives each clock's insertion delay and skew
at both corners, those behind the lane clock gate apart, each memory clock
pin against the register mean and the offset between the two trees. It
names the run from ``LAYOUT_RUN`` and the database with its hash, and
writes ``6_final_clocks.txt``.

``scripts/hold_report.tcl`` counts the buffers that the hold repair added
(it names each ``hold<N>``), gives their area as a share of the standard
cell area without taps, fill and decap, and sets it against the B0 limit of
7%, which A0 does not have. It names the run and the database the same way
and writes ``6_final_hold.txt``. ``route-7`` has 3,835 hold buffers,
274.5 um2 or 2.08% of 13,216.9 um2.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF, the floorplan DEF, the
settings and the LEF views. It prints one line for each check and exits with
1 if any fails:

* die aspect 2.5:1 with the long edge north;
* utilization of the scan netlist 62% at the floorplan, and 61% to 70% placed;
* the band under the north pins, and a soft strip in front of every memory's
  pin edge;
* every memory in R0 or MY, with its horizontal pins on their tracks and its
  pin edge facing a channel;
* pin sides, ``clk`` and ``rst_n`` in the middle of the south edge, and the
  north order;
* signal pins and wires on M1 to M7, rails on M1 and M2 and straps on M8 and M9;
* SLVT at most 25% of the cells;
* 16 chains through every scan flip-flop, each in one clock domain and
  balanced within it, and every scan enable reached through repeaters.
