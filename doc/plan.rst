Implementation plan
===================

Amla-BVH is one flat block on ASAP7 with about 80,000 cells. It was planned
with two lanes and 18 SRAMs, nine in each lane; the lane count that comes
nearer the cell estimate is one, so it is built with one lane and nine SRAMs
(section One lane), and the figures for two lanes below are kept as planned.
The dual-lane derivative, built later, has a tenth memory in each lane
(section Lane outline).
Its core clock runs at 1.40 GHz at the slow corner (SS,
0.63 V, 100 C). This page adds the outline, pins, macro placement, clock
trees, power grid and timing budgets to the specification, which gives the
function, and to the interface page, which gives the ports and registers.

Figures that depend on the synthesized netlist are given here as ranges. The
outline is fixed at RTL freeze from the measured scan netlist, and measured
figures from then on are kept in ``runs/``. The SRAMs have typical-only
timing views, so every figure for a path into or out of an SRAM carries a 10%
derate and is an estimate.

Outline
-------

The outline is 2.5:1 with its long edge north. It is sized so that the scan
netlist fills 62% of the core, where utilization is the area of the standard
cells and the SRAMs over the area of the core. Every flip-flop is counted as
``SDFHx1`` (0.3645 um2), not as ``DFFHQNx1`` (0.2916 um2), because the swap
to scan flip-flops happens after the floorplan.

The SRAM sizes are those of the platform's LEF views.

======================  ==============  ==========  =====  ============
Macro                   Size (um)       Area (um2)  Count  Total (um2)
======================  ==============  ==========  =====  ============
``fakeregfile_32x46``   6.08 x 16.8     102.1       2      204.3
``fakeregfile_64x64``   8.36 x 28.0     234.1       2      468.2
``fakeregfile_128x64``  8.36 x 33.6     280.9       6      1,685.4
``fakeram_256x64``      16.72 x 42.0    702.2       4      2,809.0
``fakeram7_256x32``     8.36 x 42.0     351.1       4      1,404.5
All                                                 18     6,571.3
======================  ==============  ==========  =====  ============

Each lane has one memory of 32, 64 and 128 rows for sorter stages 5, 6 and 7,
two 128x64 memories in the builder, and a 256x64 and a 256x32 memory in each
of its two record buffers.

===========================================  ===============  ===============
Step                                         Low              High
===========================================  ===============  ===============
Flip-flops (estimate)                        15,000           20,000
Standard-cell area, scan netlist             11,000 um2       12,700 um2
SRAM area                                    6,571 um2        6,571 um2
Core area at 62%                             28,340 um2       31,080 um2
Die at 2.5:1, 2.16 um margin (w x h)         273.8 x 109.5    286.3 x 114.5
Core inside the margin (w x h)               269.4 x 105.2    282.0 x 110.2
===========================================  ===============  ===============

The die is solved from ``(W - 4.32)(W / 2.5 - 4.32) = core area``. The margin
of 2.16 um (8 rows, 40 sites) keeps the pin shapes and their first vias clear
of the rows. The core height is snapped to whole rows of 0.27 um and its width
to whole sites of 0.054 um, so the core comes out at about 2.56:1 inside a
2.5:1 die.

The outline is frozen at these figures. With the builder's capture ports
and its eight job entries, mended after the freeze, the scan netlist of
78,207 cells (16,982 flip-flops, 12,480.8 um2 as ``SDFHx1``) fills 64.0% of
the same core, and ``make check-floorplan`` allows a repaired RTL up to
65%.

At 62% overall, the standard cells fill about 53% of the core that the SRAMs
and their halos leave free. The difference is the room that the clock tree,
timing repair and the B0 revision will need, since cell area grows from the
scan netlist to the routed database.

Pins
----

=============  ==================================================  =====  =====
Edge           Group, in order                                     Pins   Layer
=============  ==================================================  =====  =====
North          ``tri0_*``, ``node_*``, ``tri1_*``, west to east    1,198  M5
West           ``s_axi_*`` (with ``s_axi_aclk`` and                142    M4
               ``s_axi_aresetn``), ``irq``, ``scan_*``
South, middle  ``clk``, ``rst_n``                                  2      M5
=============  ==================================================  =====  =====

The north edge follows the L2 port stack's order: triangle slot 0 (326 pins),
the node port (546) and triangle slot 1 (326). Over a die width of 273.8 to
286.3 um, that is one pin every 0.229 to 0.239 um, or 4.8 to 5.0 M5 tracks of
0.048 um. The slots then take about 75 to 78 um each and the node port 125 to
131 um. If the frozen die is narrower than about 230 um (four M5 tracks a
pin), the north pins alternate between M5 and M7.

On the west edge the AXI4-Lite group sits at mid-height in front of the
register block, with ``s_axi_aclk`` in its middle. ``irq`` and the scan ports
follow it.

Placement
---------

Lane 0 takes the west half of the core and lane 1 the east half, as mirror
images about the vertical center line. Each lane's data runs down its outer
side and back up its inner side. The quantizer sits under its triangle pins,
the sorter below it, and the record store and builder memories along the
south edge. The builder's levels and the encoder sit on the inner side, next
to the node arbiter. The arbiter, the two output queues and the node output
stage sit in the middle under the node pins. The register block sits on the
west edge behind the AXI pins and sends each lane the descriptor of its tag
through a mux.

Only the macros, pins and keep-outs are fixed. Standard cells are not fenced
into regions, so lane 1's logic may use the strip of the east edge that
matches the register block on the west.

Memories
~~~~~~~~

The SRAMs' signal pins are all on one side edge, on M4. Each SRAM is placed
in R0 (pins west) or MY (pins east) so that its pin edge faces a channel of
logic, and two SRAMs that share an address or a unit face each other across
one channel. The table gives lane 0. Lane 1 swaps R0 and MY.

======================  ========================  ======  ========================
Macro                   Use                       Lane 0  Place
======================  ========================  ======  ========================
``fakeram_256x64``      record buffer 0 boxes     MY      south edge, outermost
``fakeram7_256x32``     record buffer 0 IDs       R0      faces buffer 0 boxes
``fakeram_256x64``      record buffer 1 boxes     MY      south edge, next
``fakeram7_256x32``     record buffer 1 IDs       R0      faces buffer 1 boxes
``fakeregfile_128x64``  builder, first memory     MY      south edge, inner pair
``fakeregfile_128x64``  builder, second memory    R0      faces the first
``fakeregfile_128x64``  sorter stage 7            MY      above record buffer 1
``fakeregfile_64x64``   sorter stage 6            R0      faces stage 7
``fakeregfile_32x46``   sorter stage 5            R0      above stage 6
======================  ========================  ======  ========================

The south row of one lane is three facing pairs with a channel each, and the
pairs stand back to back with a gap of 1.08 um.

==========================================  ============
Item                                        Width (um)
==========================================  ============
Two record buffers, 2 x (16.72 + 8.36)      50.16
Builder pair, 2 x 8.36                      16.72
Three channels, 3 x 14.0                    42.00
Two back-to-back gaps, 2 x 1.08             2.16
One lane's south row                        111.04
==========================================  ============

The two rows together take 222 um of the 269 to 282 um core width, which
leaves 47 to 60 um in the middle for the arbiter and the lanes' inner paths.
The south row is 42 um high. The register block takes the west edge above
record buffer 0, and the sorter's memories stand above record buffer 1. Its
column of stage 6 and stage 5 is 28.0 + 1.08 + 16.8 = 45.9 um high on the
row's halo, so its top is about 89 um above the south edge, under the port
band.

One lane
~~~~~~~~

The block is built with one lane, so lane 0 has the whole core, and the
outline is frozen at the one that 62% utilization of the one-lane scan
netlist gave (die 256.392 x 102.330 um, core 252.072 x 98.010 um). Every
memory then stands in the south row, and none stands above another's
channel:

======================  ========================  ======  ===================================
Macro                   Use                       Lane 0  Place
======================  ========================  ======  ===================================
``fakeram_256x64``      record buffer 0 boxes     MY      south edge, outermost
``fakeram7_256x32``     record buffer 0 IDs       R0      faces buffer 0 boxes
``fakeram_256x64``      record buffer 1 boxes     MY      south edge, next
``fakeram7_256x32``     record buffer 1 IDs       R0      faces buffer 1 boxes
``fakeregfile_128x64``  sorter stage 7            MY      south edge, next
``fakeregfile_64x64``   sorter stage 6            R0      faces stage 7
``fakeregfile_32x46``   sorter stage 5            R0      on stage 6
``fakeregfile_128x64``  builder, first memory     R0      east edge, on the south edge
``fakeregfile_128x64``  builder, second memory    R0      east edge, on the first
======================  ========================  ======  ===================================

The row from the west edge is again 111.04 um wide, with the sorter's pair
in place of the builder's. The builder's two memories stand on each other
against the east edge, 68.3 um high, with their pins facing the builder's
logic west of them. The plan of two lanes, with the builder's pair in the
row's middle and the sorter's memories on record buffer 1, left the nets
between the memory channels and the builder crossing the memories on M6
alone, the only horizontal layer that the memories leave free, and its
global route ended over the reserve (``runs/route.rst``).

Channels
~~~~~~~~

Every channel in front of a pin edge is at least 14 um wide, for two reasons.
Rows narrower than 14 um beside a macro get no tap cells in this platform's
flow, so they cannot hold cells. And every SRAM input needs 55 ps of hold at
every corner, plus the hold uncertainty, which takes about five small delay
buffers an input, placed in the channel next to the pin.

===========================  ======  ============  ================  =========
Channel                      Inputs  Hold buffers  Output registers  Area used
===========================  ======  ============  ================  =========
Record buffer (64 + 32)      116     about 580     96                about 15%
Builder pair                 160     about 800     128               about 20%
Sorter stages 5 to 7         216     about 1,080   174               about 20%
===========================  ======  ============  ================  =========

The write mask inputs of the two-port memories are tied in their wrappers and
need no buffers. The rest of each channel holds the unit's own logic next to
the memory, such as address counters and the read pipeline.

Keep-outs
~~~~~~~~~

==================  ==============================  ====================  ===========================
Keep-out            Size                            Kind                  Reason
==================  ==============================  ====================  ===========================
Port band           full width, 10.8 um (40 rows)   partial, 50% at most  port registers, node output
                                                                          stage, B0 hold repair
Sorter registers    each sorter's stages 0 to 4     partial, 55% at most  B0 hold repair on short
                                                                          flip-flop paths
SRAM edges          1.08 um on every edge but the   hard                  no stranded rows
                    pin edge
SRAM gaps           1.08 um between back-to-back    hard                  no stranded rows
                    SRAMs
==================  ==============================  ====================  ===========================

The port band holds about 650 triangle port registers, the 545 registers of
the node output stage and 545 skid entries, with their load-enable muxes and
the ``node_ready`` buffer tree, about 750 um2 of cells. The node part alone is
about 510 um2 under 125 to 131 um of pins, which fills 7.8 to 8.1 um at 50%.
The 10.8 um band leaves the rest for the tree and for the hold buffers that
B0 adds on the port paths.

Clocks
------

====================  ===========  ==============  ============================
Clock                 Period       Enters          Sinks (estimate)
====================  ===========  ==============  ============================
``clk``               714 ps       south, middle   13,500 to 18,500 flip-flops
                                                   and 28 SRAM clock pins
``s_axi_aclk``        1,428 ps     west, with the  about 1,500 flip-flops of the
                                   AXI pins        register block
====================  ===========  ==============  ============================

Both clocks come from one source outside the block. ``s_axi_aclk`` is divided
from it and rises with every other rising edge of ``clk``. Both are primary
clocks in the constraints, with aligned waveforms, and paths between them are
timed as synchronous with no exception. A crossing in either direction gets
one core cycle for setup, and hold is checked on the shared edge.

Uncertainty
~~~~~~~~~~~

Chip integration keeps the two clock pins within 25 ps of each other. The
functional constraints add those 25 ps to the uncertainty of every path
between the two clocks, in both directions.

=======  ==========  ==========  ===============  ===============
Check    Within a    Within a    Between the      Between the
         clock, A0   clock, B0   clocks, A0       clocks, B0
=======  ==========  ==========  ===============  ===============
Setup    20 ps       20 ps       45 ps            45 ps
Hold     5 ps        10 ps       30 ps            35 ps
=======  ==========  ==========  ===============  ===============

Trees
~~~~~

``clk`` enters at the middle of the south edge, so that its trunk reaches both
lanes alike. The tree is built with a skew bound of 30 ps over all of its
sinks at the slow corner, gated and ungated. The port registers of each port
must sit within 30 ps of their mean clock arrival, which is where sign-off
judges port skew on this platform. The insertion delay is expected at 200 to
300 ps at the slow corner. Clock nets have a maximum transition of 80 ps.

``s_axi_aclk`` drives only the register block. Its own tree is short, so
delay is added at its root until its mean insertion at the register block is
within 15 ps of the mean insertion of ``clk`` at the registers that exchange
data with it. With the 25 ps outside, crossings then see at most 40 ps between
the trees.

The project's clock report gives each tree's skew and insertion delay, and
the offset between the two trees, after the tree is built and after routing.

SRAM clocks
~~~~~~~~~~~

The SRAMs are clocked from the register tree, on the same leaf nets as the
registers that drive their inputs and capture their outputs. A separate macro
tree would balance the SRAMs among themselves but not against those
registers, and any skew between an SRAM and its address registers adds to
the 55 ps of hold padding on every input.

In the derivative's lane some memories sit across a clock gate from part of
their registers. The sorted-entry queue's memory, on ``clk``, is written from
the sorter's output registers behind the lane gate, and the record store's
memories, on ``clk``, are written from the quantizer behind the lane gate and
read into the builder behind the builder gate. Each memory pin is still
hung on the nearest leaf of its own net, and the hold repair covers the
difference; the lane check holds the hold buffers under 7% of the area.

Lane clock gates
~~~~~~~~~~~~~~~~

Each lane has one ``ICGx1`` behind ``amla_clock_gate``. Its enable is the
register ``run`` on ``clk`` and its test enable is ``scan_en``, so the gate is
open during scan shift. The gated clock drives the lane's quantizer, record
store, sorter and builder front end. The builder's levels, the encoder and
the output queue stay on ``clk``.

The gate is placed near the middle of its gated sinks, and ``run`` beside it.
The tree below the gate is balanced against the lane's ungated sinks within
the same 30 ps. The gate is not cloned, so that ``run`` drives a single gate
right beside it.

The derivative's lane has a second gate, the builder's, whose enable is
``build_run`` (section Sorted-entry queue of the derivative notes). The lane
gate then drives the quantizer and sorter, and the builder gate the
builder's front end and levels that ran on the lane gate before. The record
store runs on ``clk``.

The enable is checked at the gate's clock pin, which sees the clock earlier
than the leaves by the delay of the gated subtree (80 to 150 ps, estimate).
``run`` therefore has about 714 - 20 - 49 - 30 - 150 = 465 ps to reach the
gate, which is ample for its few gates of logic.

Scan shift
~~~~~~~~~~

In shift mode both clocks run at 10 ns and ``scan_en`` is 1. The 16 chains
each stay inside one clock domain. The same trees serve both modes.

Power
-----

========  ================================  ===========  ======================
Layer     Use                               Direction    Size
========  ================================  ===========  ======================
M1, M2    rails on every row boundary       horizontal   0.018 um wide, each
                                                         net every 0.54 um
M5        macro grid over each SRAM         vertical     as many as the stack
                                                         count below needs
M8        straps                            horizontal   1.6 um wide, each net
                                                         every 10.8 um
M9        straps, the block's supply pins   vertical     1.6 um wide, each net
                                                         every 10.8 um
========  ================================  ===========  ======================

Signals use M1 to M7, and nothing but the grid runs on M8 and M9, so those
straps can be wide. M8 runs parallel to the rails, so the rails are joined to
the M9 straps by via stacks from M2 to M9 wherever a strap crosses a rail of
its net. Each stack has at least two cuts on every level, at a cut pitch that
meets the via spacing rules. M8 joins M9 at every crossing. Over each SRAM the
M5 straps are joined to every M4 supply pin below and to the M8 straps above.

===============================================  ======================
Figure                                           Value
===============================================  ======================
Design power density                             5 W/mm2
Die area                                         29,980 to 32,800 um2
Block power at the design density                150 to 164 mW
SRAMs, 3 mW single-port and 2.5 mW two-port      49 mW
Logic and clock                                  101 to 115 mW
Supply current at 0.63 V                         238 to 260 mA
Static drop limit, 2.5% of the supply per rail   15.8 mV at 0.63 V
===============================================  ======================

The drop analysis feeds the block over its M9 straps, which are its supply
pins, so the drop is shared out between the rails, the via stacks and the
SRAM grids. The budget below is at the design density, with the platform's
resistances (M1 70.4 and M2 46.2 ohm/um, so 27.9 ohm/um for a rail pair; a
single-cut stack from M2 to M9 is 80.7 ohm).

===================================  ==========  ===========================
Part                                 Drop (mV)   Basis
===================================  ==========  ===========================
Rails between straps 10.8 um apart   1.7         4.3 uA per um of rail, fed
                                                 from both ends
Via stacks, M2 to M9                 1.9         46 uA a stack, two cuts
Hot spots at twice the density       3.6         rails and stacks doubled
SRAM macro grid                      2.5         4.8 mA a single-port SRAM
                                                 over 28 stacks
Margin                               6.1
Total                                15.8        2.5% of 0.63 V
===================================  ==========  ===========================

Each SRAM's current reaches the M8 straps through stacks from M5 to M8
(28.2 ohm for a single cut, 14.1 ohm for two). To stay within 2.5 mV, a
single-port SRAM (3 mW, 4.8 mA) needs at least 28 two-cut stacks a net and a
two-port SRAM (2.5 mW, 4.0 mA) at least 24. The 32x46 memories are too short
for enough crossings with the regular M8 straps, so extra M8 straps are laid
over them.

The measured drop comes from the workload run's activity on the final
netlist. The SRAMs are counted at 3 mW for a single-port and 2.5 mW for a
two-port instance.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

Each outside delay counts from the mean clock arrival at the port registers,
and every minimum delay is 0. The block's share is the period less the
outside delay and the setup uncertainty of 20 ps.

==============================================  ==========  =======  ===============
Ports                                           Period      Outside  Block's share
==============================================  ==========  =======  ===============
``tri0_*``, ``tri1_*`` inputs                   714 ps      285 ps   409 ps
``tri0_ready``, ``tri1_ready``                  714 ps      285 ps   409 ps
``node_valid``, ``node_addr``, ``node_data``    714 ps      320 ps   374 ps
``node_ready``                                  714 ps      320 ps   374 ps
``rst_n`` and other ports in ``func``           714 ps      285 ps   409 ps
``s_axi_*``                                     1,428 ps    715 ps   693 ps
``irq``                                         1,428 ps    390 ps   1,018 ps
Every port in ``shift``                         10 ns       3.0 ns   6,980 ps
==============================================  ==========  =======  ===============

The ready inputs ``node_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive
their output stage's load enables directly. Every other input is registered
right behind its pin, but ``triN_valid`` and ``triN_last`` also reach the
``triN_ready`` register through a few gates, and each reset pin also enters
the reset term of its domain's ready, valid and interrupt outputs.
``s_axi_bready`` and ``s_axi_rready`` reach only a few dozen enables in
693 ps. ``node_ready`` is the tight one.

``node_ready``
~~~~~~~~~~~~~~

``node_ready`` has 714 - 320 - 20 = 374 ps to reach about 545 load enables
(``node_valid``, ``node_addr`` and ``node_data`` with their skid entries),
spread under 125 to 131 um of node pins. The estimate uses the slow LVT
library at typical loads.

=============================================  ===============
Step                                           Estimate (ps)
=============================================  ===============
Pin wire and first buffer                      25 to 35
Buffer tree to 545 loads, 4 to 5 levels        130 to 175
Wire along the node band                       15 to 30
Load-enable mux                                25 to 35
Register setup                                 23
5% derate                                      11 to 15
Capture register ahead of the mean arrival     up to 30
Total                                          230 to 345
=============================================  ===============

The node output stage therefore stays inside the port band, directly under
its pins, and the tree may use SLVT cells within the 25% limit.

SRAM paths
~~~~~~~~~~

=======================  ======================  ====================
Figure                   Typical view            With the 10% derate
=======================  ======================  ====================
Clock to read data       218 ps                  240 ps
Setup, every input       50 ps                   55 ps
Hold, every input        50 ps                   55 ps
=======================  ======================  ====================

Read data leaves 714 - 20 - 240 - 23 = 431 ps for the wire and the capturing
logic. That is enough for one compare of 30 bits (about eight gate levels,
200 to 250 ps), so every SRAM output goes straight into a register or into a
single compare, never through a longer cone. An input path from a register
has 714 - 20 - 49 - 55 = 590 ps, less the delay of its hold padding, which is
100 to 130 ps at the slow corner for the 60 ps (A0) or 65 ps (B0) of minimum
delay.

Sorter loop
~~~~~~~~~~~

Each merge stage compares the heads of its two queues, selects the winner and
loads the next heads in one cycle. Each queue keeps its first entries in
registers, and the next read address comes from a register as well, so the
loop runs from registers to registers and the SRAM output goes only into a
register.

=============================================  ===============
Step                                           Estimate (ps)
=============================================  ===============
Clock to output, ``SDFHx1``                    49
Compare of key and index, 38 bits              220 to 270
Winner select, fanout to the head registers    60 to 90
Head register input mux                        30 to 50
Register setup                                 23
5% derate                                      20 to 25
Total, against 694                             400 to 510
=============================================  ===============

The branch to the read address adds a link-chain mux of 30 to 50 ps and the
SRAM's 55 ps setup after the winner select, and carries the hold padding of
``raddr_in`` at 100 to 130 ps. It comes to 530 to 670 ps against 694, which is
the tighter of the two. The hold buffers must therefore sit on the address
branch after its last fork, never on the compare, and the link mux must stay
one level deep. The
placed timing record in ``runs/`` lists the worst sorter paths at both
corners.

Clock crossings
~~~~~~~~~~~~~~~

A crossing has 714 ps less 45 ps of uncertainty and up to 15 ps of offset
between the trees, about 650 ps. The longest crossing is the descriptor of
lane 1, which runs from the register block's mux on the west edge to lane 1's
copy registers across about 200 um. It is estimated at 250 to 350 ps. Hold on
the crossings needs 30 ps (A0) or 35 ps (B0) plus the tree offset, which short
paths get from a few hold buffers.

Throughput budgets
------------------

Sustained rate
~~~~~~~~~~~~~~

The workload run must reach 950 triangles per kcycle on one lane (1,900 on
two), which is 0.95 triangles a cycle per lane. A full chunk of 256
triangles may therefore take at most 269 cycles, or 13 idle cycles between
chunks (256 / 269 = 952 per kcycle a lane).

A lane has two record buffers, so chunks k and k + 2 use the same buffer.
Chunk k + 2 starts 2 x 269 = 538 cycles after chunk k, which is 283 cycles
after chunk k's last triangle. The builder needs 256 of those cycles to read
chunk k's entries at one a cycle. That leaves 27 cycles from the acceptance of
the last triangle to the first read of the record store. The sorter's latency
counts in full, because the smallest key may belong to the last triangle, so
the sorter can put out its first entry only after its last entry has arrived.

===========================================  =======================
Stage                                        Allocation (cycles)
===========================================  =======================
Port register and quantizer                  3 to 5
Sorter, last entry in to first entry out     16 to 20
Builder read pipeline and buffer release     2 to 4
Total                                        27 at most
===========================================  =======================

The sorter's unit bench measures its latency, and the workload run measures
the rate. Shorter chunks sustain less, as the specification gives against
chunk length.

Node port
~~~~~~~~~

The node port takes one line a cycle for both lanes. In the 269 cycles of a
full chunk, each lane may send 134 lines, of which 16 are primitive lines, so
at most 118 are nodes. The design target is 110 nodes for a full surface
chunk, which leaves eight lines of margin for a chunk above the mean. The
reference model's node counts (Node counts page) are well below the target
for every workload, up to 58 nodes and 74 lines per chunk.

A lane whose tree exceeds the budget does not lose lines. Its output queue
fills, the lane stalls as a whole behind the quantizer, and ``triN_ready``
falls inside the chunk.

Dual-lane lane level
--------------------

The dual-lane derivative hardens ``amla_lane`` once and places it twice in
the two-lane top, lane 0 in R0 in the west and lane 1 in MY in the east. The
lane is closed under the B0 rules from the start: 20 ps of setup and 10 ps
of hold uncertainty, 100 ps of signal transition and 80 ps of clock
transition. Its flow is in ``flow/lane/`` and builds under ``build/lane/``
(``make lane-synth`` to ``make lane-route``). Its RTL is the derivative's
copy, which ``make dual-rtl`` writes to ``build/dual/rtl/`` and which the
lane's synthesis makes first (``LANE_FILES`` names its file list). ``make
lane-views`` writes the routed lane's abstract and its SS and FF timing
views for the top (``handoff/lane/``), ``make lane-own`` runs the lane's
own checks before it is frozen, and ``make lane-own-selftest`` shows each
of them failing on a bad input.

Lane outline
~~~~~~~~~~~~

The lane's core is sized like A0's, so that the scan netlist and the ten
memories fill 62% of it, with every flip-flop counted as ``SDFHx1``. The
outline was fixed at the RTL freeze of the sorted-entry queue (derivative
notes, section Sorted-entry queue), from the lane that ``make lane-synth``
gives at that freeze.

============================  ====================================
Item                          Value
============================  ====================================
Synthesized cells             71,080 and 10 memories
Flip-flops                    15,065, each counted as ``SDFHx1``
Cell area, scan netlist       11,351.6 um2
Memories                      3,566.5 um2
Core area at 62%              24,061.5 um2
============================  ====================================

The shape comes from the top. The two lanes stand side by side with a
middle region of about 20 um between them, under a north band of 15 um and
over a south channel of 5 um, and the top is 2.5:1. With a lane core of
width w and height h, ``2 w + 29 = 2.5 (h + 27)`` and ``w h = 24,061.5``
give a core of about 183 by 131 um.

The width is then fixed by the grids that the two copies share with the
top, and the height by the area. You can check each rule on
``2_floorplan.def``.

* The M9 straps follow the A0 grid: 1.2 um wide, a VDD and a VSS strap
  every 5.4 um, the first centre 1.35 um inside the core. They are
  symmetric about the lane's vertical centre line exactly when the core
  width is an odd multiple of 2.7 um, because the centre line then falls on
  a strap centre and mirroring maps every strap onto one of its own net.
  The core is 67 x 2.7 = 180.9 um wide, the odd multiple nearest to
  183 um. The next one, 186.3 um, is further from it.
* Mirroring moves a pin at x in a lane of width W placed at X to
  X + W - x. The lane's M5 tracks lie at 0.012 + 0.048 j, like the top's, so
  the R0 copy needs X0 = 0 (mod 0.048) and the MY copy X1 + W = 0.024
  (mod 0.048).
* Both copies' straps must stand on the top's straps, so X1 - X0 is a
  multiple of 5.4 um. Since 5.4 = 0.024 (mod 0.048), both conditions can
  hold only if W = 0 (mod 0.024).
* 180.9 um is 0.012 (mod 0.024), so the margin m on each side must be
  0.006 (mod 0.012), an odd number of 0.054 um sites. For W = 0.024
  (mod 0.048) the number of sites must also be 3 (mod 4). A margin of 23
  sites (1.242 um) gives W = 183.384 um. The 19 sites below it (1.026 um)
  would leave the inner pins closer to the rows than the 4 rows (1.08 um)
  at the south and north edges.

With that width, X1 + W = 0.024 (mod 0.048) holds exactly when X1 = 0
(mod 0.048), so lane 1 stands a multiple of 10.8 um (the least common
multiple of 5.4 and 0.048 um) east of lane 0, which also keeps it on the
site grid.

The core height is the whole number of 0.27 um rows that brings the core
nearest 62% without passing it: 493 rows, 133.11 um.

The same rules bind the top. The lane's first strap centre is 2.592 um
from its edge, which is 0 (mod 0.024), so the top's strap centres must be
0 (mod 0.024) as well. The A0 grid puts them 1.35 um inside the core, so
the top's core must start 4k + 3 sites from its die edge. The A0 margin of
40 sites (2.16 um) does not meet that, and 43 sites (2.322 um) does.

============================  ==========================================
Item                          Value
============================  ==========================================
Die                           183.384 x 135.270 um, 24,806.4 um2
Core                          180.900 x 133.110 um, 24,079.6 um2
Margins                       1.242 um (23 sites) west and east,
                              1.080 um (4 rows) south and north
Utilization at the outline    61.95% of the core from the synthesized
                              figures above; 62.03% in the floorplan
                              check (``make lane-check-floorplan``)
Utilization routed            69.84% (``lane-7``), held to at most 72% by
                              the lane's check
M9 straps                     VSS 34, VDD 33, symmetric, VDD on the
                              centre line at 91.692 um
============================  ==========================================

Lane floorplan
~~~~~~~~~~~~~~

The data flow of A0 holds inside the lane. The quantizer sits under the
triangle pins in the north-west, the sorter beside and below it, and every
memory stands in one row along the south edge, counted from the outer
(west) edge:

==========================================  ======  ========================
Memory                                      Lane 0  Place
==========================================  ======  ========================
Record buffer 0 boxes (``fakeram_256x64``)  MY      outer edge
Record buffer 0 IDs (``fakeram7_256x32``)   R0      faces the boxes
Record buffer 1 boxes                       MY      next
Record buffer 1 IDs                         R0      faces the boxes
Sorter stage 7 (``fakeregfile_128x64``)     MY      next
Sorter stages 6 and 5                       R0      stacked, face stage 7
Builder, first memory                       MY      next
Builder, second memory                      R0      faces the first
Sorted entries (``fakeregfile_128x64``)     R0      on the builder's second
                                                    memory
==========================================  ======  ========================

The row is 142.84 um of the core's 180.9 um: four pairs with a 14 um
channel each and three gaps of 1.08 um. The builder's pair ends the row, so
that the 38.06 um beyond it and the whole inner edge stay free for the
builder's levels, the encoder and the output queue behind the inner pins.
The sorted-entry queue's memory stands on the builder's second memory, a
halo above it, with its pins in the builder's channel, because the builder
reads it.
The strips of 2 um in front of every pin edge are soft blockages for the
hold buffers, as in A0, and the sorter's registers of stages 0 to 4 keep
two free sites on either side.

Lane pins
~~~~~~~~~

The pins follow the lane port table of the derivative's RTL (its own
README in ``rtl/dual``): 504 inputs and 589 outputs besides ``clk``.

=============  ========================================================  =====  ============
Edge           Group, in order                                           Pins   Layer
=============  ========================================================  =====  ============
North, outer   ``tri_valid``, ``tri_ready``, ``tri_room``,               328    M5
104 um         ``tri_last``, ``tri_tag``, ``tri_id``, ``tri_data``,
               from the outer edge
Inner (east)   ``clk`` at mid-height                                     1      M4
Inner (east)   ``descriptor_armed`` and ``claim_busy``, then             920    M4 and M6
               ``head_*``, then ``reset``, ``axi_clear``, ``scan_en``,
               then ``chunk_started`` and the two waiting
               ``descriptor_*``, then the events (``port_done*``,
               ``done_*``, ``error_*``, ``stale_busy``), then
               ``scan_in`` and ``scan_out``, from the north down
=============  ========================================================  =====  ============

The triangle pins take the outer 104 um of the north edge, about the width
of the triangle slot above them in the top (326 of the top's 1,198 north
pins over about 384 um). They stand on M5 tracks alone, 0.317 um apart, so
that both copies are on the top's tracks. ``tri_ready`` and ``tri_room``
stand among them, because both go to the top's ready register in the north
band. Every other pin is on the inner edge on the horizontal layers, whose
positions mirroring keeps. The armed bit and the claim come with a first
triangle from the top's port registers, so they stand at the north end of
the inner edge, next to the band. The head pins face the node arbiter under
the top's node pins, and the lookup and event pins face the register block
and event collector south of it. ``clk`` stands halfway up the inner edge,
so that the top's trunk reaches both copies alike.

Lane scan
~~~~~~~~~

The lane's flip-flops are swapped for ``SDFHx1`` after the floorplan and
stitched by location after the first global placement into seven chains of
2,152 or 2,153 flip-flops on ``clk``, each starting and ending at the inner
edge, where its ports are. Seven chains in each lane and two in
the top (one for each clock) make the block's 16. The chains end at the
lane's own ports ``scan_in[6:0]`` and ``scan_out[6:0]``, which the RTL
declares with ``scan_out`` tied low, and ``scan_en`` drives the lane clock
gate's test enable and every scan enable. The floorplan stops if the
netlist does not have seven of each, and the stitching replaces each tie of
``scan_out`` with the end of its chain.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port connects to a register of the top through a few gates, and
each budget counts from the mean clock arrival at the lane's registers, as
the block's own budgets do. A budget is the delay outside the lane: an
input delay is the top's part of the path up to the lane pin, and an
output delay the top's part after it, setup included. The lane then has
the period less 20 ps of setup uncertainty less the budget. The top's parts
are estimated with 50 ps from clock to output of a top register, 25 ps a
gate, 25 ps of setup at a top register and 0.5 ps/um of buffered wire at the
slow corner, and 10 ps for the balance between the top's registers and the
lane's, which is what the 30 ps over both levels leaves beside the lane's
own 20 ps. Wire lengths are those of the top floorplan of the architecture
(a north band of 15 um, a middle region of 20 um, lanes of about 178 by
132 um).

=========================================  =========  ======  ==========================================
Ports                                      Direction  Budget  Top's part
=========================================  =========  ======  ==========================================
``tri_valid``, ``tri_last``, ``tri_tag``,  in         100 ps  port register, one buffer and 15 um of
``tri_id``, ``tri_data``                                      band wire (83 ps), and the balance
``tri_ready``, ``tri_room``                out        100 ps  15 um of band wire, two gates of the
                                                              ready logic and setup (83 ps), and the
                                                              balance
``claim_busy``                             in         500 ps  the claim, below
``descriptor_armed``                       in         300 ps  the tag register, 190 um to the claims,
                                                              the armed-bit select (four gates) and
                                                              20 um to the pin (255 ps), and the
                                                              balance
``chunk_started``                          out        450 ps  about 40 um to the descriptor queue and
                                                              the load enables of its 156 registers
``descriptor_exponent``,                   in         300 ps  the queue register beside the lane and
``descriptor_origin``,                                        about 40 um to the pin
``descriptor_node_base``,
``descriptor_prim_base``
``head_valid``                             out        544 ps  pop round trip, below
``head_take``                              in         300 ps  pop round trip, below
``head_address``, ``head_data``,           out        250 ps  about 100 um to the node output stage,
``head_build_last``, ``head_count``                           grant mux, skid mux and setup
``port_done``, ``port_done_count``         in         150 ps  arbiter register and one gate
``done_*``, ``error_*``, ``stale_busy``    out        200 ps  event collector's tag decode and count
                                                              mux, and setup
``reset``, ``axi_clear``                   in         200 ps  reset pipeline register and its tree to
                                                              both lanes
``scan_en``, ``scan_in``, ``scan_out``     both       400 ps  the block's 285 ps at the top's scan pins
                                                              and up to 230 um of buffered wire from
                                                              the lane's inner edge to the west pins
Every port in ``shift``                    both       3.0 ns  as the block's ports
=========================================  =========  ======  ==========================================

The top places each triangle port register straight above its lane pin.
Lane 1's reversed bus then lies between the block's pins and those
registers, within the 409 ps that the block's own 285 ps leave, and not on
the lane's side of the register.

The claim is the deepest path of the top. Lane 1's claim waits for lane 0's
on the same tag, and the boundary check's synthesis shows 13 cells from the
port registers of both slots to lane 1's pin. Its budget leaves the lane
194 ps: up to about 130 um from the north end of the inner edge to the
port register (65 ps), two cells and setup (75 ps), and 54 ps of margin. The
top then has 500 ps: its claim register (50 ps), up to 190 um from each
slot's port register to the claims (95 ps), 20 um to the pin and the
balance (20 ps), and 335 ps for the 13 cells of logic at 25 ps each.

One path leaves the lane and comes back in the same cycle, so its budgets
are split three ways, and each side gets less than a plain port.

=====================  ===========  ==========  ===========  ============================
Round trip             Lane, out    Top         Lane, in     Budgets
=====================  ===========  ==========  ===========  ============================
Output queue pop       150 ps       150 ps      394 ps       out 694 - 150 = 544 ps,
                                                             in 150 + 150 = 300 ps
=====================  ===========  ==========  ===========  ============================

The pop's lane parts are the queue count and its OR
gate to the pin (150 ps) and ``head_take`` into the queue pointers (394 ps,
which leaves room), and the top's part is the arbiter's grant and take
logic and 40 um of wire.

The 5% derates of sign-off make a register's late clock arrival about
24 ps later than the early arrival at the register that the budgets count
from, less the common part of the tree, and that comes out of the lane's
150 ps. The registers that launch ``head_valid`` are therefore the
strongest scan flip-flop, ``SDFHx4``,
which the layout sets after the chains are stitched, because the repair
sizes no register.

The derivative's boundary registers leave no path from a lane input to a
lane output, and the armed bit and the claim reach only the lane's port
queue and room count, so no other budget is split. The sign-off
configuration holds each group to its budget, and the top's flat timing
holds each pair of budgets to the path's whole slack.

Dual-lane top level
-------------------

The top of the dual-lane derivative is ``amla_bvh`` at two lanes, with both
lanes as hardened blocks. Its own logic is the triangle port registers, the
node arbiter and output stage, the register block, the tag claims, the event
collector and the reset pipelines. Its flow is in ``flow/top/`` and builds
under ``build/top/`` (``make top-synth`` to ``make top-route``). The lane
enters through its abstract, its SS and FF timing views and its GDS, which
``TOP_LANE_DIR`` names. Until the lane is released, ``make top-lane-views``
writes early views from the lane's trial database, and gives a lane of the
released RTL the derivative's lane ports, so every figure that rests on
them is an estimate.

Top floorplan
~~~~~~~~~~~~~

The floorplan step derives the outline from the lane's view, so you get a
new outline when a larger lane drops in. Every place below is the first one
that meets its rules, and the step reports it in ``2_outline.txt``.

* The core starts 43 sites (2.322 um) from the west edge, so that the top's
  M9 straps, 1.35 um into the core on a pitch of 5.4 um for each net, stand
  on the lane's straps (section Lane outline). It starts 8 rows (2.16 um)
  from the south edge.
* Lane 0 stands in R0 at the first place east of the core edge where each of
  its straps lies on a top strap of its own net and its north pins lie on
  the top's M5 tracks: x = 6.48 um.
* Lane 1 stands in MY east of the middle region, at the first place that
  meets the mirrored strap and track rules, which come back every 10.8 um.
  The region's rows must be at least 35 um long. Both lanes' head buses
  (2 x 555 wires) leave the lanes' inner edges there and run north to the
  node output stage, and 1,110 wires at 60% of the 64 vertical tracks a
  micron on M3, M5 and M7, less the supply stacks, need 35 um. Rows of the
  14 um that tap cells need ran those wires over the lanes (``runs/top.rst``).
* The east margin mirrors the west one, so that the middle region, the
  ``clk`` pin and the node port share the die's centre line. This costs
  3.2 um of width against an east margin of a halo and the core margin.
* Both lanes stand at the first row at least 5 um of channel and a halo of
  1.08 um above the core whose edge is on the M4 and M6 tracks (0.048 and
  0.064 um), so that the lanes' side pins lie on the top's tracks:
  y = 8.64 um.
* The die is 2.5:1. Its width fixes its height, the core ends on the last
  whole row 2.16 um under the north edge, and the north band takes the rest
  above the lanes. The band must be 15 um deep below the rows of the port
  registers (5.4 um) for the reversal of slot 1's 326 triangle wires
  (section Floorplan of the architecture document), and the top's own cells
  must fill no more than 62% of the area that the lanes leave. Either rule
  widens the middle region by another 10.8 um. With the lane of the
  sorted-entry queue's freeze the band binds: the middle region of 43.416
  um gives a band of 22.95 um.

============================  ============================================
Item                          Value, lane of 183.384 x 135.270 um
============================  ============================================
Die                           423.144 x 169.258 um, 71,620.5 um2, 2.500:1
Core                          418.500 x 164.700 um, 68,927.0 um2
Lanes                         R0 at (6.480, 8.640), MY at (233.280, 8.640)
Middle region                 43.416 um, 41.26 um of rows
South channel                 6.480 um, 5.40 um of rows under the halos
North band                    22.950 um (85 rows)
Top's own cells               3,262.4 um2, 5,392 flops as ``SDFHx1``
Top's own area                17,082.3 um2 (core less the lanes, their
                              halos and the strips beside them)
Utilization, top's own        19.1%
Utilization, flat             48.0%, with each lane's 14,918.1 um2 of cells
                              and memories at its outline
============================  ============================================

The lanes fix the outline, and the top's own cells start far below their
62%. The flat figure is the cost of the hierarchy: at 48.0% over the whole
core it stays under the 50% that the architecture estimated, while each
level starts at its own 62% or less.

The strips between the core's side edges and the lanes (3.08 um of rows) are
too short for tap cells, so their rows are removed and they hold no cells.

``make top-check-floorplan`` holds the floorplan and the routed top to these
rules, with the lane's abstract, routed DEF and chain list. It checks the
outline and the figures of ``2_outline.txt``, the lanes' orientations and
places, the middle region, channel and band, both lanes' north pins on the
top's M5 tracks, their side pins on the M4 and M6 tracks and their M9 straps
on the top's straps of the same net. It also checks the pin sides, order,
layers and tracks of section Top pins, the halos and that no cell of the top
lies in a lane, its halo or the strips, the 16 chains and their clocks
(section Top clocks and scan), and that no signal wire of either level is
above M7. The lane's own floorplan is checked by ``make
lane-check-floorplan``. On the routed top and its lane, all 23 rules pass.
``make top-check-floorplan-selftest`` plants one fault for each rule in a
copy of the inputs, and each copy fails its rule.

Top pins
~~~~~~~~

The north edge carries A0's 1,198 pins in the L2 port stack's order over
the die's width, one every 0.349 um (7.3 M5 tracks), on M5 alone. Slot 0
then spans 0 to 113.6 um, above lane 0's triangle pins at 7.6 to 111.6 um,
and slot 1 spans 303.9 to 417.5 um, above lane 1's at 305.9 to 409.9 um in
reversed order. The port registers stand in the top 5.4 um of the band,
straight under their pins, and the rest of the band is left to the node
output stage's skid entries and to the crossing wires of slot 1.

The AXI4-Lite, interrupt and scan pins (142) stand on the west edge from
the south core edge up to 22.6 um, on every third M4 and M6 track. Their
wires run east to the middle region in the south channel, which the
placer keeps free for wires and repeaters. ``clk`` and ``rst_n`` stand at
the middle of the south edge, under the middle region.

Top power grid
~~~~~~~~~~~~~~

The top has rails on M1 and M2 and M9 straps of 1.2 um on the lanes' pitch
and offset, with via stacks from M2 to M9. The grid stops its straps at the
lanes, so ``lane_straps.tcl`` lays a top strap of the same width on each of
the lanes' 65 M9 supply pins over the core's height, and each lane is fed
along its whole height. The early abstract leaves M9 open between the
lane's straps for that reason, since the lane has nothing else on M9.

The top has no M8 straps. M8 runs parallel to the rails and reaches them
only through the M9 stacks, so over the top's rows an M8 strap of the other
net would cut every stack under it, as A0 found over its memories. The top's
straps every 2.7 um carry the top's own cells and the lanes' current, and
the top's share of the drop (1.0%) is measured at sign-off.

Top clocks and scan
~~~~~~~~~~~~~~~~~~~

The tree builder balances each lane's ``clk`` pin by the insertion delay of
the lane's view (its earliest and latest paths, 218.9 to 250.9 ps at SS for
the lane of the derivative RTL) against the top's registers, under the same
skew bound of 30 ps. The lanes' pins then sit about 70 ps from the ``clk``
pin, three buffers down, and the top's registers about 300 ps. On the
routed wires the lanes' registers come out later than the top's: flat, with
each lane's netlist and parasitics under the top, their mean stood 17.0 ps
(SS) and 25.5 ps (FF) after the top's registers, and the spread over every
sink of both levels was 32.0 and 38.6 ps. The lane's own registers spread
13.2 and 13.8 ps and the top's 15.9 and 9.6 ps, so the two groups must
overlap at both corners.

After the tree, one buffer therefore goes in front of every branch that
leaves the lanes' clock path (one branch, which carries all of the top's
registers), and delays the top's registers by a buffer's delay at both
corners. A ``BUFx4`` driving one clock buffer takes about 33 ps at SS and
20 ps at FF, which puts the top's registers inside the lanes' spread at SS
and beside it at FF. The routed result is 23.0 ps at SS and 24.1 ps at FF
over all 30,961 sinks (``make levels-timing``, ``runs/top.rst``). A
``BUFx2`` left 19.4 and 29.0 ps. ``make top-clock-report`` gives the
top's registers, each lane's pin plus its view's insertion, and the offset
of ``s_axi_aclk``.

``s_axi_aclk`` is delayed at its root as in A0, by ``BUFx4`` buffers beside
its pin until its mean insertion at the slow corner is within half a buffer
of the mean insertion of ``clk``. In A0 that mean is over every register of
the block; at the top the registers that exchange data with the register
block are mostly the lanes' (the descriptor copies and the event counts),
so the mean is taken over every register of both levels: the top's own
at their arrivals, and each lane's flops at its pin's arrival
plus the middle of its view's clock tree path. Balanced against the top's
registers alone, the register block's tree took four buffers and came out
27.4 ps (SS) after the mean of every ``clk`` sink, flat on the routed wires
of ``top-11``. Over both levels it takes three, and flat on ``top-12`` it
stands +2.5 ps (SS) and -12.9 ps (FF) from that mean (``make
levels-timing``), inside the 15 ps that the plan gives at both corners.

The 16 scan pins carry seven chains of each lane (pins 0 to 6 and 7 to 13)
and the top's own chains, 14 on ``clk`` and 15 on ``s_axi_aclk``, stitched
by place in a serpentine of 5.4 um strips. Each scan pin is budgeted
against the clock of its chain. At the block's 285 ps the lanes' own scan
ports left the top no time for the 230 um from lane 1's inner edge to the
west pins (``runs/top.rst``), so the lane budgets them at 400 ps outside.
