Integration notes
=================

Amla-BVH is delivered as one hardened block on ASAP7 with an outline of
256.392 x 102.330 um (2.5:1), its long edge north. The outline is frozen and
does not change with B0. The triangle and node ports face the L2 port
stack on the north edge, and the AXI4-Lite, interrupt and scan ports are on
the west edge. This page lists what you must provide around the block and
what its views will give you. The function of each port is in the interface
page, and the behaviour under each reset in the specification (section
Resets).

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

Every port has a register right behind its pin except the ready inputs
``node_ready``, ``s_axi_bready`` and ``s_axi_rready``. Each of these drives
its output stage's load enables directly, so that no beat is lost when you
stop. ``node_ready`` fans out to about 545 enables inside its 374 ps, so keep
its outside path within the 320 ps even where the rest of the stack has
slack.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide, with one VDD and one
VSS strap every 10.8 um, running north to south over the whole core. M8
carries the block's own horizontal straps. Signals stay on M1 to M7.

The block is held to a static drop of 2.5% of the supply on each rail,
measured from its M9 straps to its cells. The drop in your grid down to those
straps adds to it, so your chip budget must leave 2.5% for the block.

=========================================  ======================
Figure                                     Value
=========================================  ======================
Design power density                       5 W/mm2
Block power at the design density          150 to 164 mW
SRAMs                                      49 mW
Logic and clock                            101 to 115 mW
Supply current at 0.63 V                   238 to 260 mA
=========================================  ======================

The SRAMs are counted per instance as below. The block's measured power,
from the activity of a sustained workload on the final netlist, will replace
the design figure in the hand-off.

======================  ============  =========  ================  ===========
Macro                   Kind          Instances  Each              Total
======================  ============  =========  ================  ===========
``fakeram_256x64``      single-port   4          3.0 mW            12.0 mW
``fakeram7_256x32``     single-port   4          3.0 mW            12.0 mW
``fakeregfile_128x64``  two-port      6          2.5 mW            15.0 mW
``fakeregfile_64x64``   two-port      2          2.5 mW            5.0 mW
``fakeregfile_32x46``   two-port      2          2.5 mW            5.0 mW
All                                   18                           49.0 mW
======================  ============  =========  ================  ===========

Hand-off
--------

The hand-off will contain the following views, for both the A0 revision and
the B0 revision, built from the repository by its Makefile.

=============  ==============================================================
View           Content
=============  ==============================================================
GDS            the routed layout, with the SRAMs as the platform's
               placeholder memories
LEF            the block's abstract: outline, signal pins, supply straps on
               M9 and obstructions
Liberty        timing views at the slow and fast corners, functional mode
Netlist        the routed Verilog netlist, with scan chains
SPEF           the extracted parasitics of the routed block
SDC            the block's constraints for functional mode and scan shift
=============  ==============================================================

It will also contain the pin order as built, the scan chains with their
lengths and polarity, and, for B0, a list of the cells added and moved.

The SRAMs are the platform's fake memories, which have typical-only timing
views and no real layout. Every figure that rests on them (SRAM paths, SRAM
power) is an estimate until real memories replace them.
