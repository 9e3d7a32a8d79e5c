Lane level trials
=================

``lane-1`` is the first run of the lane level of the dual-lane derivative:
``make lane-synth`` to ``make lane-route`` on the lane RTL of commit
``cd8a03c`` (``rtl/files.f``, before the boundary registers, the lane scan
ports and the packer fix), with the lane constraints and flow of commit
``ec35b91`` and the outline of the plan's section Dual-lane lane level. It
ran under the B0 rules from the start, with 8 threads a stage.

Synthesis and floorplan
-----------------------

``amla_lane`` synthesized as its own top in 20 s, with A0's settings:

.. code-block:: text

   Cells (without memories)        64,339
   Flip-flops                      13,725
   SLVT cells                      7,738 (12.0%)
   Cell area                       9,316.6 um2
   Scan cell area                  10,314.4 um2

``make lane-equivalence`` proved the netlist equal to the RTL, register by
register in 3 s and with free registers in 11 s. The floorplan step then
printed the outline at the 62% of the plan:

.. code-block:: text

   Outline: die: 177.768 x 127.170 um, 22606.8 um2
   Outline: core: 175.500 x 125.010 um, 21939.3 um2
   Outline: utilization: 61.99 %
   Pins: 326 triangle pins on the north edge over 104.0 um, 0.319 um apart, on M5
   Pins: 768 on the inner edge, 0.163 um apart, on M4 and M6
   Macros: south row 142.84 um of the core's 175.50 um

All 326 north pins lie on M5 tracks, and the 65 M9 straps (33 VSS, 32 VDD)
are symmetric about the centre line. With the lanes at 6.48 um and
6.48 + 10.8 k um in a top whose core starts 41 sites from its die edge,
every north pin of both copies is on a top M5 track and every strap on a
top strap of its own net. The netlist has no scan ports yet, so the
floorplan added seven pairs, and placement stitched seven chains of 1,960
and 1,961 flip-flops.

Figures
-------

Placement is timed with ideal clocks. From the tree on, setup is at the
slow corner and hold at the fast one, with 10 ps of hold uncertainty, and
the route row is timed on the extracted wires. Overflow is the excess over
the global route's reserve, and every edge over it still had free tracks.
Utilization counts the cells and the memories over the core.

=========  ==========  ===========  ========  ========  =========  ========  =====  =====  ===========
Stage      WNS (ps)    TNS (ps)     Hold      Overflow  Cells      Area      Util.  SLVT   Hold bufs
=========  ==========  ===========  ========  ========  =========  ========  =====  =====  ===========
placed     -11.0       -120.0       --        4 tracks  77,546     11,355    66.7%  11.7%  --
tree       +7.0        0            +9.7      --        84,261     11,890    69.2%  12.2%  --
grt        +7.4        0            +10.0     1 track   85,957     12,040    69.9%  14.1%  2.90%
routed     +11.0       0            +7.5      --        85,957     12,040    69.9%  14.1%  2.90%
=========  ==========  ===========  ========  ========  =========  ========  =====  =====  ===========

Areas are in um2. The hold buffers are 5,162 cells of 348.8 um2 (3,593
from the repair after the tree, 1,569 from the one at global route), under
the 7% of the B0 rules. The detailed route ended with no violation after
eight rounds. It set aside 176 cut spacings on V4 between VSS vias of the
memory grid and the memory's own obstruction (DRT-9916), 88 at the pin
edge of each ``fakeregfile_128x64`` in MY (sorter stage 7 and the builder's
first memory). A0 has the same 88 at its one such memory, sorter stage 7,
and its sign-off passed.

The lane's own tree (476 buffers, eight levels) came out as follows on the
extracted wires:

.. code-block:: text

   clk at slow
     registers        13725 sinks  insertion  247.1 to  262.9, mean  253.3  skew  15.7 ps
   clk at fast
     registers        13725 sinks  insertion  147.6 to  160.4, mean  153.7  skew  12.8 ps

Every memory clock pin is within 8 ps of the register mean.

What was judged
---------------

At placement, the worst setup paths were the quantizer's key adders
(``u_quantizer.cell_sum`` to ``u_quantizer.key[29]``, -11.0 ps, 31 cells)
and the builder's job queue (-10.3 ps), both register to register, and
``tri_ready`` to its pin (-3.4 ps). ``tri_ready`` was placed at
(144.1, 50.8) um, between the inner lookup pins that its next state reads
and the north-west corner where its pin and the 330 port register enables
that it drives stand. The repair after the tree met all three, and from
the tree on the worst ends are the budgeted outputs ``descriptor_tag``
(+7.4 ps at global route) and ``head_valid`` (+12.3 ps), so the round-trip
budgets bind first. The worst hold ends at the fast corner are scan-in pins
of the sorter and the encoder, at the 10 ps margin.

The trial route at placement had 4 tracks over the reserve on M6, the
global route one, at (83.2, 0.0) to (85.5, 2.3) um over sorter stage 7's
memory on the south edge. The congestion map showed the memories and no
hot spot in the logic, the builder's region reaching about 70%. The
placement picture showed A0's data flow: the quantizer under the triangle
pins, the sorter on the outer side and around its memories, the builder
in the middle, the encoder and the output queue along the inner edge.

Scan port budgets
-----------------

In ``lane-1`` the floorplan added the scan ports after it had read the
constraints, so placement and its report saw them unconstrained until the
constraints were read again after the tree:

.. code-block:: text

   Warning: There are 7 input ports missing set_input_delay.
   Warning: There are 7 output ports missing set_output_delay.

``lane-2`` reads the constraints again once the ports are added, and the
placement stamp takes in the floorplan's constraints, since the floorplan
database came out byte for byte the same and would not have redone the
placement. check_setup was then clean at placement, and the global route
ended with no edge over the reserve.

=========  ========================  ========================
Figure     ``lane-1``                ``lane-2``
=========  ========================  ========================
Placed     -11.0 ps, -120.0 ps TNS   -11.6 ps, -130.3 ps TNS
Tree       +7.0 ps, hold +9.7 ps     +2.7 ps, hold +10.0 ps
Global     +7.4 ps, hold +10.0 ps,   +2.6 ps, hold +10.0 ps,
route      1 track over              no overflow
Routed     +11.0 ps, hold +7.5 ps,   +8.3 ps, hold +8.3 ps,
           0 violations              0 violations
Area       12,040 um2, 69.9%         11,990 um2, 69.6%
SLVT       14.1%                     12.7%
Hold bufs  2.90%                     2.87% (5,004 cells)
Skew       15.7 ps slow, 12.8 fast   15.0 ps slow, 15.3 fast
=========  ========================  ========================

The worst setup end of ``lane-2`` is ``descriptor_tag[2]`` at every stage
from the tree on (+2.6 ps at global route): the tag register is loaded from
``tri_tag`` in the north-west and drives the inner edge 170 um away within
the 154 ps that the lookup budget leaves the lane.

Checks
------

``make lane-check-floorplan`` passed 14 of 14 on ``lane-2``. On a copy of
the floorplan with one triangle pin moved by 24 nm, one VDD strap widened
on one side and margins of 20 sites, it failed 4 (core width, side
margins, VDD straps, triangle pin tracks), and on one with a die 54 nm
narrower it failed the width, the margins and both straps.

``make lane-scan-sim`` shifted 2,089 cycles through the seven chains of the
placed netlist of ``lane-2`` with no miss (7 passed, 0 failed), and failed
chain 2 when a copy of the chain list gave it the wrong polarity.

An early sign-off run on the placed DEF of each run, with a configuration
that included the locked lane limits and was kept outside the repository,
passed lock, placement (taps), exceptions, constrained and sdc in both
modes.

Open
----

* The run is on the RTL before the boundary registers. ``claim_start``,
  ``done_valid`` and ``done_count`` still cross the lane from input to
  output in the same cycle, and lane 0's claim reaches lane 1's
  ``claim_busy`` through the top in the same cycle.
* The lane has no sign-off configuration in the repository yet, so no whole
  sign-off run was made, and the routed netlist has no equivalence proof. The static drop inside the lane (1.5%) is not
  measured.
* The port budgets are first estimates. They are set again from the top's
  floorplan, and the top's core must start 4k + 1 sites from its die edge
  for both copies' straps and pins to meet its grids.

The derivative's lane (``lane-3``)
----------------------------------

``lane-3`` is the first run of the lane on the derivative's RTL, the copy
that ``make dual-rtl`` writes from the released RTL and the patches of
``rtl/dual`` (RTL of commit ``73a39eb``), with its new ports: the triangle
port registers in the top, a two-beat skid queue and ``tri_room`` in the
lane, no ``quiet``, ``claim_start`` or ``axi_pending``, and scan ports of
its own. The constraints, pins and budgets are those of the plan's sections
Lane pins and Lane port budgets, and the flow is that of commit
``cbc7a4b``. Every stage ran with 8 threads.

Synthesis gave 68,320 cells with 14,450 flip-flops, 10,798.9 um2 when every
flip-flop counts as ``SDFHx1``, so the outline was sized again (plan,
section Lane outline): the core keeps its 175.5 um width and grows from 463
to 480 rows. ``make lane-equivalence`` proved the netlist equal to the RTL,
register by register in 4 s and with free registers in 12 s.

.. code-block:: text

   Outline: die: 177.768 x 131.760 um, 23422.7 um2
   Outline: core: 175.500 x 129.600 um, 22744.8 um2
   Outline: utilization: 61.92 %
   Pins: 328 triangle pins on the north edge over 104.0 um, 0.317 um apart, on M5
   Pins: 765 on the inner edge, 0.169 um apart, on M4 and M6
   Pins: 7 scan chains in the netlist

``make lane-check-floorplan`` passed 14 of 14, and placement stitched seven
chains of 2,064 and 2,065 flip-flops from the lane's own scan ports.

What was judged
---------------

At placement the worst end was ``descriptor_tag[0]`` at -68.6 ps, and the
claim's ``skid_busy[0]`` at -30.2 ps. The claim pin stands at the north end
of the inner edge and its registers 161 um away in the north-west, among
the port queue that they control, and the repair after the tree bought that
wire back (+7.2 ps). The lookup output did not come back: after the tree it
stood at -11.1 ps and ``head_valid`` at -3.1 ps, and -4.6 ps and +2.0 ps at
global route.

.. code-block:: text

   port_tag[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)    249.4 ^
   port_tag[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)      70.2   319.7 v
   ...
   descriptor_tag[0] (out)                                   390.1 ^
   reference register clock, early, with CRPR               919.0
   output external delay                           -540.0    379.0
   slack (VIOLATED)                                           -11.1

Both are the lane's side of a round trip, 154 and 150 ps. The launching
register's clock arrives late by 5% and the reference register's early by
5%, which takes about 24 ps of those shares less the common part of the
tree, and the scan flop's clock to output takes 70 ps more. The repair does
not size registers, so the layout now makes the five registers that launch
``descriptor_tag`` and ``head_valid`` (``port_tag`` and ``queue_used``,
found by tracing back from the ports) ``SDFHx4`` once the chains are
stitched. A trial on the global-routed database gave -13.0, -25.4 and
+1.0 ps for ``SDFHx2``, ``SDFHx3`` and ``SDFHx4`` at ``descriptor_tag[0]``.
Placement was then run again, and the tables below are of that run.

The trial route at placement and the global route each left one gcell edge
one track over the reserve, with free tracks, over the builder memories at
(136, 8) um. The congestion map showed the memories and no hot spot in the
logic, and the placement picture the data flow of ``lane-2``: the quantizer
under the triangle pins, the sorter on the outer side and around its
memories, the builder in the middle and the encoder along the inner edge.

Figures
-------

=========  ==========  ===========  ========  ========  =========  ========  =====  =====  ===========
Stage      WNS (ps)    TNS (ps)     Hold      Overflow  Cells      Area      Util.  SLVT   Hold bufs
=========  ==========  ===========  ========  ========  =========  ========  =====  =====  ===========
placed     -48.6       -1,757.1     --        1 track   81,302     11,832    66.5%  10.7%  --
tree       +4.8        0            +10.0     --        88,351     12,294    68.5%  9.3%   --
grt        +12.5       0            +10.0     1 track   89,869     12,476    69.3%  12.7%  --
routed     +19.6       0            +8.4      --        89,869     12,476    69.3%  12.7%  3.03%
=========  ==========  ===========  ========  ========  =========  ========  =====  =====  ===========

The hold buffers are 5,529 cells of 378.1 um2. The detailed route ended
with no violation and set aside the same 176 cut spacings at the two
``fakeregfile_128x64`` in MY as ``lane-1``. The lane's own tree (396
buffers) came out as follows on the extracted wires (``make lane-checks``):

.. code-block:: text

   PASS clock transition: worst 64.8 ps at clkbuf_3_0_0_clk/A over 15276 clock pins (at most 80 ps)
   PASS skew at slow: 14450 registers, insertion 226.9 to 237.6 ps, mean 231.7 ps, skew 10.7 ps (at most 20 ps)
   PASS skew at fast: 14450 registers, insertion 144.2 to 154.5 ps, mean 148.6 ps, skew 10.3 ps (at most 20 ps)

Every memory clock pin is within 15 ps of the register mean. The worst
routed setup ends are the claim's ``skid_busy[0]`` (+19.6 ps), ``head_valid``
(+20.4 ps) and ``descriptor_tag[0]`` (+21.8 ps), and the worst hold ends are
scan inputs of the sorter and the output queue at +8.4 ps.

==========  ========================  ========================
Figure      ``lane-2``                ``lane-3``
==========  ========================  ========================
RTL         released                  derivative
Flip-flops  13,725                    14,450
Die         177.768 x 127.170 um      177.768 x 131.760 um
Placed      -11.6 ps, -130.3 ps TNS   -48.6 ps, -1,757.1 ps TNS
Tree        +2.7 ps, hold +10.0 ps    +4.8 ps, hold +10.0 ps
Global      +2.6 ps, hold +10.0 ps,   +12.5 ps, hold +10.0 ps,
route       no overflow               1 track over
Routed      +8.3 ps, hold +8.3 ps,    +19.6 ps, hold +8.4 ps,
            0 violations              0 violations
Area        11,990 um2, 69.6%         12,476 um2, 69.3%
SLVT        12.7%                     12.7%
Hold bufs   2.87% (5,004 cells)       3.03% (5,529 cells)
Skew        15.0 ps slow, 15.3 fast   10.7 ps slow, 10.3 fast
==========  ========================  ========================

Views and checks
----------------

``make lane-views`` wrote the abstract and the SS and FF timing views in
about 12 s. The abstract, written in two steps at first (a view blocked
over the whole die, then the 65 M9 strap columns opened again), is now
written in one by ``scripts/write_abstract.tcl``, which states the
hand-off's routing policy: M1 to M8 are blocked over the die and M9 between
the straps, which are the VDD and VSS pins. The two ways give the same pins
and the same 66 M9 blockages, and the lane's sign-off ``lane-1`` read the
first. The SS view
read +18.9 ps of setup and the FF view +6.7 ps of hold, without the driving
cells.

``make lane-own`` passed: the floorplan check (14 of 14), the shares and
the tree above, the scan flush of the routed netlist (7 passed, 0 failed,
2,193 shifts) and the register-paired proof of the routed netlist (7 s).
``make lane-own-selftest`` saw each check fail on a bad input: a planted
SLVT swap (42.7%), added hold buffers (10.21%), added cells (71.3%), a weak
leaf clock buffer (504.8 ps) and five registers moved up the tree (43.1 ps
of skew) in the loaded database, chain 2 listed with the wrong polarity,
and one inverter of the routed netlist made a buffer, which the proof found
unequal.

Open after ``lane-3``
---------------------

* The whole sign-off of ``lane-3`` (``signoff-lane-1.rst``) passed every
  layout, timing, logic and deck check and missed the mutants bar by one
  (25 of 30 caught). The miss is listed in ``signoff/pending``, so the lane
  is not signed off yet.
* The budgets are the plan's estimates of the top's parts. The top's flat
  timing, which holds each pair of budgets to the whole path, has not run.
  The claim's 500 ps leaves the top 335 ps for the 13 cells that the
  boundary check's synthesis shows.

``lane-4``: scan ports budgeted for the top
-------------------------------------------

The routed top of ``top-8`` missed one scan output by 6.5 ps in sign-off,
because the lane budgeted its scan ports as the block's own (285 ps) and
left the top nothing for the wire from the lane's inner edge to the west
pins (``top.rst``). ``lane-4`` budgets ``scan_en``, ``scan_in`` and
``scan_out`` at 400 ps outside, which leaves the lane 294 ps. Nothing else
changed, and the same flow ran from synthesis to the hand-off views with 8
threads. A rebuild of ``lane-3`` before the change gave its views byte for
byte, so the run repeats.

At placement, with ideal clocks, the worst ends are ``descriptor_tag[0]``
(-48.4 ps) and the scan outputs (-32.4 ps), and the repair after the tree
met them.

=========  ===========================  ===========================
Figure     ``lane-3``                   ``lane-4``
=========  ===========================  ===========================
Tree       --                           +5.2 ps, hold +9.9 ps
Global     --                           +12.3 ps, hold +10.0 ps,
route                                   1 track over
Routed     +19.6 ps, hold +8.4 ps,      +10.2 ps (``head_valid``),
           0 violations                 hold +5.3 ps, 0 violations
Area       --                           12,521.5 um2, 69.5%
SLVT       12.7%                        10.4% of cells
Hold bufs  3.03% (5,529 cells)          3.04% (5,611 cells)
Skew       10.7 ps slow, 10.3 fast      13.2 ps slow, 13.9 fast
Clock      --                           64.4 ps worst transition
=========  ===========================  ===========================

The figures are the router's timer after the flow (``6_final_timing.txt``)
and ``make lane-own``, which passed: floorplan, shares, tree, the flush of
the seven chains and the proof of the routed netlist. The insertion at SS
is 216.1 to 229.3 ps over the 14,450 registers. ``make lane-views`` wrote
new SS and FF views, and the abstract is unchanged. The early sign-off on
the placed DEF (``make lane-early-placed``) passed lock, taps, exceptions,
constrained and sdc.

The lane's whole sign-off on ``lane-4`` ended in SIGNOFF OPEN twice, with
27 checks passed and only the listed mutant miss open: once without and
once with the lane's own testbench (``signoff-lane-3.rst``). Its GDS is now
streamed without dates (``0fa0422c``), and its DEF and parasitics rebuild
byte for byte.

``lane-5``: the descriptor with its first triangle
--------------------------------------------------

``lane-5`` takes the derivative's RTL of commit ``d56e3be``: the lane
starts each chunk with a descriptor that the top keeps for it and reports
the start on ``chunk_started``, ``descriptor_tag`` is gone, the primitive
packer keeps seven waiting entries and the builder releases a record
buffer two cycles earlier. The four descriptor inputs carry two entries
each (312 pins), budgeted at 300 ps outside, and ``chunk_started`` at
450 ps. Only ``head_valid`` launches a round trip now, so only its
registers are sized up after placement. The flow and outline are those of
``lane-4``, with 8 threads a stage.

The lane synthesized to 14,438 flip-flops, 12 fewer than ``lane-4``: the
copy of the descriptor at the decision (156) went, and the packer's four
entries and the start register came. At the outline the scan netlist
fills 62.19% of the core, inside the plan's 62% by the floorplan check's
half a point, so the outline stays. The inner edge holds 920 pins.

At placement, with ideal clocks, the worst ends are the scan outputs
(-63.5 ps at ``scan_out[0]``), which the repair after the tree met.

=========  ===========================  ===========================
Figure     ``lane-4``                   ``lane-5``
=========  ===========================  ===========================
Tree       +5.2 ps, hold +9.9 ps        +10.6 ps, hold +9.9 ps
Global     +12.3 ps, hold +10.0 ps,     +11.7 ps, hold +10.0 ps,
route      1 track over                 4 edges 1 track over
Routed     +10.2 ps (``head_valid``),   +16.0 ps (quantizer),
           hold +5.3 ps, 0 violations   hold +8.2 ps, 0 violations
Area       12,521.5 um2, 69.5%          12,614.8 um2, 69.9%
SLVT       10.4% of cells               9.2% of cells
Hold bufs  3.04% (5,611 cells)          3.00% (5,459 cells)
Skew       13.2 ps slow, 13.9 fast      13.9 ps slow, 16.3 fast
Clock      64.4 ps worst transition     58.6 ps worst transition
=========  ===========================  ===========================

The figures are the router's timer after the flow and ``make lane-own``,
which passed: floorplan (14 of 14), shares, tree, the flush of the seven
chains and the proof of the routed netlist. The routed cells fill 69.9% of
the core against the check's 70%, so the lane has no room left for more
logic at this outline. ``make lane-views`` wrote new views, and the
abstract changed with the pins.

``lane-6``: two nodes of any two sets in one edge
-------------------------------------------------

``lane-6`` takes the derivative's RTL with the builder's capture change
(commit ``55293c8``): port 0 of the job queue takes the lowest waiting set
of sets 0 to 8 and port 1 the highest of sets 1 to 9, and the lookahead
counts one total a step. The flow, outline and settings are those of
``lane-5``, with 8 threads a stage.

The lane synthesized to 68,936 cells with 14,434 registers, 4 fewer than
``lane-5`` (the lookahead's counts). At the outline the scan netlist fills
62.43% of the core (``lane-5`` 62.19%), inside the floorplan check's half
point around the plan's 62%. Routed, the cells and memories fill 70.00% of
the core, over the 70% that the lane's check had held since ``lane-3``. The
outline is locked with the top's die area, so the check now holds the lane
to 72% routed, as long as it routes with no violation and closes; its
self-test plants 3% of the core in cells and fails.

=========  ===========================  ===========================
Figure     ``lane-5``                   ``lane-6``
=========  ===========================  ===========================
Placed     -63.5 ps (``scan_out[0]``)   -70.6 ps (``scan_out[0]``)
Tree       +10.6 ps, hold +9.9 ps       +15.7 ps, hold +9.9 ps
Global     +11.7 ps, hold +10.0 ps,     +16.4 ps, hold +10.0 ps,
route      4 edges 1 track over         3 tracks over in total
Routed     +16.0 ps (quantizer),        +20.6 ps (quantizer),
           hold +8.2 ps, 0 violations   hold +7.8 ps, 0 violations
Area       12,614.8 um2, 69.9%          12,635.8 um2, 70.00%
SLVT       9.2% of cells                12.1% of cells
Hold bufs  3.00% (5,459 cells)          2.57% (4,718 cells)
Skew       13.9 ps slow, 16.3 fast      15.8 ps slow, 17.1 fast
Clock      58.6 ps worst transition     61.7 ps worst transition
=========  ===========================  ===========================

The figures are the router's timer after the flow and ``make lane-own``,
which passed: floorplan (14 of 14), shares, tree, the flush of the seven
chains and the proof of the routed netlist. The next worst setup ends after
the quantizer are the job queue's entries (+22.4 ps at
``u_jobs.entries[4][12]``), which the wider capture multiplexers feed.
``make lane-views`` wrote new SS and FF views, and the abstract is
unchanged. The early sign-off on the placed DEF passed. The DEF is
``0fb8ff60``, the GDS ``87e35d1f`` and the parasitics ``b8236a1d``. The
whole sign-off on ``lane-6`` is ``signoff-lane-6``.

``lane-7``: the sorted-entry queue and a new outline
----------------------------------------------------

``lane-7`` is the lane of the derivative's RTL with the builder's eight job
entries, its own gated clock and the queue of 128 sorted entries in a
``fakeregfile_128x64`` (derivative notes, section Sorted-entry queue). At
this RTL freeze the outline was fixed anew by the plan's rule: 11,351.6 um2
of scan netlist and 3,566.5 um2 of ten memories at 62% give a core of
180.9 x 133.11 um (493 rows) and a die of 183.384 x 135.270 um (Plan,
section Lane outline). The queue's memory stands on the builder's second
memory.

Three layouts came before it, each judged after routing:

* With a queue of 64 entries in the old outline, the routed lane filled
  72.84% of its core, over the check's 72%. That called for the new outline.
* In a core of 175.5 um (507 rows) the record store's own clock gate left its
  94 registers 7 ps later than every other register at the slow corner
  (skew 26.6 ps against 20). The store runs on ``clk`` now. With the tree's
  bound at 20 ps the registers still spread 21.0 ps once routed, so the
  bound is 15 ps.
* The lane's chains started and ended at its west edge, while its scan
  ports stand on the east edge, and the top timed lane 1's ``scan_out[0]``
  8.2 ps short. A block whose scan ports stand east now runs its chains the
  other way round (clock to ``scan_out[0]`` 415 ps in the lane's view, 443
  before). The width of 175.5 um then gave way to the plan's 180.9 um, whose
  top is 2% smaller in area.

=========  ====================================
Figure     ``lane-7``
=========  ====================================
Routed     setup +2.4 ps (``claim_busy`` into
           the skid register, a port budget),
           hold +8.8 ps by the router's timer,
           0 violations
Area       13,250.1 um2 of cells, 69.84% of the
           core with the memories
SLVT       11.9% of cells
Hold bufs  3.53% (6,756 cells)
Skew       15.3 ps slow, 13.5 fast
Clock      57.0 ps worst transition
=========  ====================================

``make lane-own`` passed: the floorplan check (14 of 14), shares, tree, the
flush of the seven chains (2,152 or 2,153 flip-flops) and the proof of the
routed netlist. ``make lane-views`` wrote the LEF and the SS and FF views
into ``handoff/lane``. The DEF is ``847bc2bc``, the GDS ``6b765f96`` and the
parasitics ``0b1041be``. The whole sign-off on ``lane-7`` is
``signoff-lane-7``.
