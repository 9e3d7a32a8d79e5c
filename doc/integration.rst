Integration notes
=================

Amla-BVH is delivered as one hardened block on ASAP7 with an outline of
256.392 x 102.330 um (2.5:1), its long edge north, in two revisions. A0 is
the routed layout as it tapes out under the A0 rules. B0 is the same layout
after a scripted repair for the B0 rules (10 ps of hold uncertainty, a
100 ps transition limit on signal nets and 80 ps on clock nets): it adds 286
buffers and keeps the outline, every pin, the clock trees, the memories and
every flip-flop where A0 has them, so either revision fits the same place in
the chip. The triangle and node ports face the L2 port stack on the north
edge, and the AXI4-Lite, interrupt and scan ports are on the west edge. This
page lists what you must provide around the block and what its views give
you. The function of each port is in the interface page, and the behaviour
under each reset in the specification (section Resets).

The block is built with one lane. The second triangle slot's inputs
(``tri1_*``) are not read, and ``tri1_ready`` is tied low, so a source on
that slot is never taken. Tie its inputs to any value.

What you must provide
---------------------

* ``clk`` and ``s_axi_aclk`` from one source, with ``s_axi_aclk`` rising on
  every other rising edge of ``clk``.
* At most 25 ps between the rising edges at the two clock pins, at every
  corner.
* ``rst_n`` synchronous to ``clk`` and ``s_axi_aresetn`` synchronous to
  ``s_axi_aclk``.
* Every input driven within its outside budget and every output captured
  within its own (see `Port budgets`_).
* ``scan_en`` held at 0 outside scan shift.
* A supply grid that connects to the block's M9 straps, with its own drop
  kept within your share of the chip's budget (see `Power`_).

Clocks
------

============== ========= ============= =====================================
Pin            Frequency Mode          Drives
============== ========= ============= =====================================
``clk``        1.40 GHz  functional    lanes, node arbiter, claims, SRAMs
``s_axi_aclk`` 700 MHz   functional    register block and ``irq``
both           100 MHz   scan shift    every scan chain
============== ========= ============= =====================================

``s_axi_aclk`` is divided outside the block from the source of ``clk``. Paths
between the two clocks are timed inside the block as synchronous, with one
core cycle for setup and the shared edge for hold. There is no synchronizer
between them, so the phase relation is part of the block's timing. The block
is timed with 25 ps of extra uncertainty on every path between the clocks,
in both directions. If your clock distribution cannot hold the two pins
within 25 ps of each other, the block must be timed again with your figure.

The block balances its own two trees against each other, so you drive both
pins with aligned edges. The timing views give the insertion delay of each
clock from its pin to the registers.

In scan shift you drive both clocks at 10 ns with ``scan_en`` at 1. The block
has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, each inside one
clock domain.

Resets
------

==================  ==============  =====================================  ==========================================
Reset               Clock           Resets                                 Ports held while it is active
==================  ==============  =====================================  ==========================================
``rst_n``           ``clk``         lanes, node arbiter, claims, events    ``tri0_ready``, ``tri1_ready`` and
                                                                           ``node_valid`` low
``s_axi_aresetn``   ``s_axi_aclk``  register block (descriptors, status,   ``s_axi_awready``, ``s_axi_wready``,
                                    interrupt)                             ``s_axi_arready``, ``s_axi_bvalid``,
                                                                           ``s_axi_rvalid`` and ``irq`` low, and
                                                                           ``tri0_ready`` and ``tri1_ready`` low
==================  ==============  =====================================  ==========================================

Both resets are active low and synchronous to their own clock, and the block
registers each at its pin like any other input. There is no asynchronous
reset inside. Either reset can be asserted alone, at any time, and the other
domain keeps working. A register-block reset alone lets builds already in
the lanes finish writing, but their done and error events are discarded and
``STATUS.STALE_BUSY`` reads 1 until they end.

Release takes a few cycles to travel through the block's reset pipeline.
Use the ready and valid signals to see when a port takes transfers again,
rather than counting cycles.

Pins
----

=============  ==========================================  =====  =====
Edge           Group, in order                             Pins   Layer
=============  ==========================================  =====  =====
North          ``tri0_*``, ``node_*``, ``tri1_*``,         1,198  M5
               west to east
West           ``s_axi_*``, ``irq``, ``scan_*``            142    M4
South, middle  ``clk``, ``rst_n``                          2      M5
=============  ==========================================  =====  =====

The north edge follows the L2 port stack's order: triangle slot 0 (326
pins), the node port (546) and triangle slot 1 (326), at about one pin every
0.23 um. The node port's wires therefore cross both triangle slots' wires
where they meet the stack, and you should plan that region's routing
together with the stack. On the west edge the AXI4-Lite group, with
``s_axi_aclk``, sits at mid-height, followed by ``irq`` and the scan ports.
The pin order as built comes with the hand-off.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's port
registers, which is the clock pin's arrival plus the insertion delay in the
timing views. Your share is the outside delay. Every minimum delay is 0, so
an input may change right at that arrival and an output may change from then
on. The block assumes ``BUFx2_ASAP7_75t_L`` driving each input and 4 fF on
each output.

==============================================  ==============  ==========  =============
Ports                                           Clock           Your share  Block's share
==============================================  ==============  ==========  =============
``tri0_*``, ``tri1_*`` inputs                   ``clk``         285 ps      409 ps
``tri0_ready``, ``tri1_ready``                  ``clk``         285 ps      409 ps
``node_valid``, ``node_addr``, ``node_data``    ``clk``         320 ps      374 ps
``node_ready``                                  ``clk``         320 ps      374 ps
``rst_n``, ``scan_*`` (functional)              ``clk``         285 ps      409 ps
``s_axi_*``                                     ``s_axi_aclk``  715 ps      693 ps
``irq``                                         ``s_axi_aclk``  390 ps      1,018 ps
Every port in scan shift                        both            3.0 ns      6.98 ns
==============================================  ==============  ==========  =============

The timing views give the same budgets as setup and hold arcs on each input
and clock-to-output arcs on each output, relative to the clock pin. They are
written without a driving cell on the clock pins, so your clock driver's
delay is counted once, in your own timing.

The ready inputs ``node_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive
their output stage's load enables directly, so that no beat is lost when you
stop. Every other input has a register right behind its pin, but
``triN_valid`` and ``triN_last`` also reach the ``triN_ready`` register
through a few gates, and each reset pin also enters the reset term of its
domain's ready, valid and interrupt outputs. ``node_ready`` fans out to
about 545 enables inside its 374 ps, so keep its outside path within the
320 ps even where the rest of the stack has slack.

Port timing as signed off
-------------------------

The table gives the worst slack of the paths at each port group in
functional mode, against the budgets above, on the routed layouts with their
extracted parasitics. An input group gives the worst path from one of its
ports, an output group the worst path to one. The figures come from the
slack tables ``runs/unit_slack_a0.rst`` and ``runs/unit_slack_b0.rst``
(``make unit-slack-a0``, ``make unit-slack-b0``), which also give every unit
and scan shift, and the count of endpoints within 20 ps of their limit. B0
has 5 ps less hold slack than A0 on every path, the difference in hold
uncertainty.

==================  =============  ============  ============  ============
Ports               Setup, SS      Hold, FF      Hold, FF      Hold, SS
                    A0 and B0      A0            B0            B0
==================  =============  ============  ============  ============
Triangle inputs     +90.6 ps       +24.5 ps      +19.5 ps      +41.6 ps
``tri0_ready``      +103.0 ps      +103.2 ps     +98.2 ps      +186.3 ps
``node_ready``      +101.9 ps      +31.8 ps      +26.8 ps      +51.1 ps
Node outputs        +163.1 ps      +34.9 ps      +29.9 ps      +59.2 ps
AXI4-Lite inputs    +507.5 ps      +8.7 ps       +3.6 ps       +23.6 ps
AXI4-Lite outputs   +514.0 ps      +38.3 ps      +33.3 ps      +73.2 ps
``irq``             +859.8 ps      +52.6 ps      +47.6 ps      +100.6 ps
Resets              +73.1 ps       +15.9 ps      +10.9 ps      +39.6 ps
Scan inputs         +75.0 ps       +23.5 ps      +18.5 ps      +71.6 ps
Scan outputs        +124.5 ps      +22.7 ps      +17.7 ps      +64.2 ps
==================  =============  ============  ============  ============

The slack tables come from the router's timer, which times an output against
the early clock arrival at its register for setup and the late one for hold,
where the sign-off timer takes the late arrival for setup and the early one
for hold. The output rows therefore read lower than sign-off: the worst
output hold at the fast corner is +22.7 ps in the A0 table and +44.3 ps, to
``scan_out[14]``, in A0's sign-off (``signoff-5``). Sign-off's own port checks, the output
setup and hold items of its slack check and the port skew items of its clock
check, passed in both revisions' runs, and the port registers of ``clk`` lie
within 12.0 ps of their mean arrival. The setup column gives B0's figures,
which are A0's or 0.1 ps below them.

The AXI4-Lite inputs hold by 3.6 ps in B0 at the fast corner, with 61 input
paths within 20 ps. Their minimum outside delay is 0, so an input that
changes earlier than the mean clock arrival at the block's registers, for
instance because your ``s_axi_aclk`` arrives late against the block's, eats
into that margin first.

Clock pins
----------

The two clock pins must rise within 25 ps of each other at every corner. The
block's own trees are balanced so that the register arrivals of both clocks
agree, and the 25 ps between the pins is the extra uncertainty on every path
between the clocks in both revisions' constraints. A larger spread at the
pins needs the block to be timed again with your figure; it is not covered
by any slack in the tables above.

Power
-----

The block's supply pins are its M9 straps, 1.2 um wide, running north to
south over the core. Each net has a strap every 5.4 um, and the VDD and VSS
straps alternate 2.7 um apart. M8 carries the block's own straps over the
memories. Signals stay on M1 to M7.

The block is held to a static drop of 2.5% of the supply on each rail,
measured from its M9 straps to its cells. The drop in your grid down to those
straps adds to it, so your chip budget must leave 2.5% for the block.

=========================================  ==============================
Figure                                     Value
=========================================  ==============================
Design power density                       5 W/mm2
Power on the workload run, TT, A0          127.5 mW (estimate)
of it in the memories                      78.7 mW (estimate)
Static drop, A0                            1.31% on VSS, 1.15% on VDD
=========================================  ==============================

The power is sign-off's figure at the typical corner, from the activity of
the testbench's workload run on the routed netlist. The memories' share
rests on their Liberty views and the specification's figure for each
memory, as below, and is an estimate. B0 adds 286 small buffers and changes
neither figure noticeably (see the README for its run).

======================  ============  =========  ================  ===========
Memory                  Kind          Instances  Specification     Total
======================  ============  =========  ================  ===========
``fakeram_256x64``      single-port   2          3.0 mW each       6.0 mW
``fakeram7_256x32``     single-port   2          3.0 mW each       6.0 mW
``fakeregfile_128x64``  two-port      3          2.5 mW each       7.5 mW
``fakeregfile_64x64``   two-port      1          2.5 mW each       2.5 mW
``fakeregfile_32x46``   two-port      1          2.5 mW each       2.5 mW
All                                   9                            24.5 mW
======================  ============  =========  ================  ===========

Routing over the block
----------------------

You must not route any wire of your own over the block on M1 to M8. On M9 you
may run your own supply straps only in the columns of the block's straps,
each over a strap of the same net, at the same width, pitch and offset, and
across the whole height of the block if you wish. Every other part of M9
over the block is closed to you as well.

The reason is what the block's sign-off covered. Its parasitics were
extracted, and its timing and its transition limits signed off, with no wire
above it but its own grid, so any wire of yours over the block would add
coupling that no timing run has seen. Its drop was signed off with the
supply entering at its M9 straps, and straps of yours on the same columns
only extend them. The LEF states this policy exactly: M1 to M8 are
obstructed over the whole block, and M9 everywhere but in the straps'
columns, where the straps are the supply pins.

Memories
--------

The nine memories are the platform's placeholder memories. Their Liberty
views are typical only, and the same view serves the slow and the fast
corner, so every path into or out of a memory, and their power, is an
estimate until real memories with corner views replace them. The slack
tables mark such figures. Their GDS is empty, so the DRC and LVS of the
block do not cover the memory interiors.

Hand-off
--------

Each revision has a folder in the repository, ``handoff/a0`` and
``handoff/b0``, with the files that are kept there. ``make handoff`` builds
both revisions from the repository and writes each folder's
``MANIFEST.rst``, with the size and SHA-256 of every file, kept and built.
Sign-off compares the kept LEF, Liberty and SDC files with rebuilt ones.

=========================  ==========================================  ==================================
View                       Content                                     File
=========================  ==========================================  ==================================
LEF                        outline, signal pins, supply straps on M9   ``handoff/REV/amla_bvh_REV.lef``
                           and obstructions
Liberty, SS and FF         timing views in functional mode, each       ``handoff/REV/amla_bvh_REV_ss.lib``,
                           corner written in a session of its own,     ``amla_bvh_REV_ff.lib``
                           without a driving cell on any input
SDC, for each mode and     the constraints as signed off, stand-alone  ``handoff/REV/amla_bvh_REV_MODE_CORNER.sdc``
corner                     (see `Constraints`_)                        (``func`` or ``shift``, ``ss`` or ``ff``)
Pin order                  every pin as built: port, edge, layer,      ``handoff/REV/pin_order.csv``
                           position and order
Scan chains                each chain's ports, clock, length,          ``handoff/REV/scan_chains.csv``
                           polarity and end flops
ECO note                   B0 only: cells added, resized and moved,    ``handoff/b0/eco_note.rst``
                           against the B0 rules
Netlist                    the routed Verilog netlist, with scan       ``build/handoff/REV/amla_bvh_REV.v.gz``
                           chains
DEF, ODB, GDS              the routed layout, with the memories as     ``build/handoff/REV/``
                           the platform's placeholders
SPEF                       the extracted parasitics (one set for       ``build/handoff/REV/amla_bvh_REV.spef``
                           both corners)
=========================  ==========================================  ==================================

The netlist, DEF, ODB, GDS and SPEF are built, not kept, and the manifest
gives their hashes. The GDS is written with the dates of its library and
structures cleared, so a rebuild from the repository gives every file, kept
or built, with the same bytes.

The pin order of both revisions is checked against the port stack's order in
the interface page, and B0's against A0's, pin by pin (``make pin-order``).

1.60 GHz speed grade
--------------------

The speed grade ``amla_bvh_1g6`` drops into the same place in the chip
floorplan. Its LEF has the released outline, every pin with its layer,
shape and position, the same pin order, the 16 scan ports and the supply
pins (``make 1g6-lef-compare`` compares it with ``handoff/a0``), and the
macro is still named ``amla_bvh``. Only the timing differs: ``clk`` at
1.60 GHz (625 ps) and ``s_axi_aclk`` at 800 MHz (1,250 ps), with the port
budgets scaled with the period.

=====================  ===============  ===============
Port group             1.40 GHz block   Speed grade
=====================  ===============  ===============
``tri0_``, ``tri1_``   285 ps           250 ps
``node_``              320 ps           280 ps
``s_axi_``             715 ps           626 ps
``irq``                390 ps           342 ps
``rst_n``              285 ps           250 ps
Scan shift, every      3.0 ns           3.0 ns
port
=====================  ===============  ===============

Its views are in ``handoff/1g6``, with the names of the level
(``amla_bvh_1g6.lef``, ``amla_bvh_1g6_ss.lib`` and so on), built by ``make
1g6-handoff`` as the released views are. The speed grade is timed with
10 ps of hold uncertainty and 100 ps of signal transition, as B0 is, and
with the same 25 ps between the clock pins.

Constraints
-----------

The hand-off SDC files hold the constraints as signed off, one file for
each mode and corner, written by the timer's own SDC writer from the routed
layout, with no ``source`` line, variable or path. Times are in ps and
capacitances in fF. The project's constraints count each port budget from
the mean clock arrival at the block's registers, through a procedure of the
sign-off tools that picks the register clock pin nearest that mean. Sign-off
times each mode and corner in a session of its own, and the pin that it
picks differs between SS and FF, by up to 0.8 ps in arrival, more than one
file for both corners could hold to the 0.5 ps below. In the hand-off files
each corner's choice is written out: every ``set_input_delay`` and
``set_output_delay`` names its clock and that corner's register clock pin
as ``-reference_pin``. Read the ``ss`` file with the SS libraries and the
``ff`` file with the FF libraries.

``make handoff-sdc-check`` shows that the files time the same as the
project's constraints. It times each revision's routed netlist and
parasitics under both, one session for each mode and corner at SS and FF,
and compares the worst setup and hold slack of the whole design and of each
port group, and for the dual-lane derivative of each unit as well. It fails
beyond 0.5 ps, and the reports are kept as ``runs/handoff_sdc_a0.rst``,
``runs/handoff_sdc_b0.rst`` and ``runs/handoff_sdc_dual.rst``.

What sign-off covered
---------------------

Each revision passed the whole sign-off in both modes at the slow, typical
and fast corners, against its own limits (see the README for the runs). Some
checks cover less than the whole block:

* The drc deck checks sampled windows of the die, 58 of its 286 in each
  run. Each revision passed on four draws, which may share windows, so less
  than the whole die is known to be checked (``runs/release-1.0.rst``).
* The memories are empty placeholders in the GDS, and their timing and
  power views are typical only.
* Sign-off's comparison of the RTL with the netlist rests a few compare
  points on random simulation; the project's own equivalence proofs of both
  routed netlists are complete, register by register.

Open items and weaknesses
-------------------------

* The block has one lane and sustains one triangle a cycle. The two-lane top
  is kept buildable and reaches 1,921 triangles per kcycle at RTL level, but
  one of its top-level runs fails (see the verification page).
* The B0 scan chain list is the A0 list: the repair changed no flop and no
  scan connection, and the scan shift simulation of the B0 netlist passes
  with it.
* The memories' paths and power are estimates (see `Memories`_).
