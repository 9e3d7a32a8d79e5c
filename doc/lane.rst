Lane, register block and top level
==================================

Each lane takes one chunk at a time from its triangle port, quantizes it,
writes its records into one of two record buffers, sorts the keys and hands
the sorted stream to the builder. The encoder's lines wait in a short output
queue until the node arbiter puts them on the node port. The register block
runs on ``s_axi_aclk`` and holds the descriptors and flags. The claims, the
arbiter and the event collector run on ``clk`` between the lanes and the
register block.

===========================  =================================================
Module                       Function
===========================  =================================================
``amla_bvh``                 Top level: resets, register clock crossings,
                             stale status, ``LANES`` of 1 or 2
``amla_lane``                Port register, chunk decision, buffer and build
                             counts, clock gate, output queue, done and error
                             events
``amla_quantizer``           Seven-stage quantizer, one triangle a cycle
``amla_grid_converter``      FP32 to grid integer in three stages
``amla_record_store``        Two buffers of one 256x64 and one 256x32 memory
``amla_node_arbiter``        Round robin, node port output stage and skid
                             entry, done reports
``amla_tag_claims``          Claim bit of each tag, releases, lane 0 first
``amla_event_collector``     Pending done and error events, handshake to the
                             register block
``amla_regs``                AXI4-Lite slave and register map
``amla_reset_pipeline``      Reset port register and pipeline of one domain
===========================  =================================================

``rtl/files.f`` lists the RTL in dependency order. For simulation you add the
memory models in ``sim/macros/`` and the clock gate model in ``sim/cells/``.

Lane pipeline
-------------

A triangle that the port accepts at edge 0 is in the port register after that
edge. The lane decides on it in the next cycle and passes it to the
quantizer at edge 1. The quantizer writes the triangle's ID at edge 2 and its
box at edge 7, and gives the key to the sorter at edge 8, with the arrival
index and the chunk end.

====================  =======================================================
Quantizer stage       Work
====================  =======================================================
0                     Input registers, ID write, decode of sign, exponent and
                      shift (``e - 117 - E``)
1                     Barrel shift of the significand, inexact flag
2                     Rounding toward minus infinity, special values
3                     Origin subtraction and clamp to 0 to 1023
4                     Box (min and max) and cell sum of each axis
5                     Box write, centroid (sum times 2731, shifted by 13,
                      which equals the sum divided by 3 up to 3069)
6                     Key to the sorter
====================  =======================================================

The origin goes through three converters of its own beside the vertices. Their
output registers load only with a chunk's first triangle and then hold the
origin cells for the rest of the chunk, so the subtraction has no select in
its path.

Flow control and run
~~~~~~~~~~~~~~~~~~~~

``run`` is a register. It is the inverse of the builder's ``hold_request``,
and it is forced to 1 in reset. It enables the lane clock gate (with
``scan_en`` as test enable), so the quantizer, record store and sorter
advance on an edge only if ``run`` was 1 in the cycle before. When
``hold_request`` rises at edge n, ``run`` falls at edge n+1 and the lane still
advances at that edge. The gate also opens while ``reset`` is high, so that
the gated units see the reset.

The output queue does not enter ``run``. A full queue lowers ``line_ready``,
which holds the encoder, and the builder raises its hold when its own job
queue runs short. An earlier version also stopped the lane on a full queue.
With two queue lines that gave 21 bubbles in the workload run, because both
lanes burst onto the shared port at chunk ends.

``triN_ready`` is a register. It is high in the next cycle only if the beat
that the port register then holds leaves it at the next edge, so the port
register never has to hold two beats:

* Inside a chunk the condition is ``run`` in the next cycle.
* A first triangle leaves only if a record buffer is free (or it is dropped),
  so ready is also low while no buffer would be free for it.
* The triangle after a chunk's last one starts a new chunk. The port register
  shows the last flag one cycle late, so ``tri_valid`` and ``tri_last`` reach
  the ready register through a few gates, beside the port register. This is
  the only logic on those pins. Without it the first triangle of the next
  chunk would be taken and then wait for a buffer inside its chunk.

If a first triangle must still wait in the port register (``run`` low in its
decision cycle), its decision has already been made and the lane keeps a copy
of the descriptor.

Chunk decision and claims
~~~~~~~~~~~~~~~~~~~~~~~~~

In the cycle after a chunk's first triangle is taken the lane reads the
descriptor of the triangle's tag from the register block through a
multiplexer, and asks ``amla_tag_claims`` whether the tag is claimed. The
decision does not wait for ``run`` or for a buffer, so claims follow the
order in which the port took the first triangles.

===================  =========================================================
Outcome              Action
===================  =========================================================
Not armed            Chunk dropped, not-armed error raised on the tag
Armed, claimed       Chunk dropped, claimed error raised
Armed, unclaimed     Tag claimed, descriptor copied, chunk built
===================  =========================================================

When both lanes decide on the same unclaimed tag in one cycle, lane 0 claims
it and lane 1 sees it claimed. A dropped chunk's triangles leave the port
register at one a cycle and never reach the quantizer. The beat with index
255 closes any chunk, built or dropped, and raises the overlength error of
the chunk's tag when it does not carry ``last``.

A built chunk takes buffer ``k mod 2`` when its first triangle enters the
quantizer. The lane counts buffers in use (two at most) and builds in flight
(four at most, the builder's chunk contexts). A buffer is counted free again
on the builder's ``buffer_release``, and a build on its done report from the
arbiter. The bases of the copy go to the builder's context of that buffer in
the same cycle.

Output queue and node port
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane queues two lines of 554 bits (address, data, build-last flag and
node count). ``line_ready`` is high while the queue has room. The arbiter
alternates between the queue heads, taking one line a cycle into a skid entry
or straight into the output stage.

``node_ready`` drives only the load enable of the output stage (545
flip-flops), the skid entry's valid bit and the done report. The arbiter
takes a line from a queue only while the skid entry is empty, a registered
condition. When the port holds off, the output stage keeps its line and the
skid entry catches the line already taken.

Events across the clocks
------------------------

``s_axi_aclk`` rises with every other rising edge of ``clk``, and every path
between the domains is timed in one core cycle.

=======================  ====================================================
Crossing                 Form
=======================  ====================================================
Descriptors              register block registers, multiplexed by each
                         lane's tag and read in one core cycle
Claim release            one toggle per tag in the register block, compared
                         with a copy on ``clk``, a release of one core cycle
Done and error events    request and acknowledge levels with a snapshot of
                         the pending events
``STALE_BUSY``           level held for at least two core cycles
Register-block reset     pipeline state sampled on ``clk`` (``axi_clear``)
=======================  ====================================================

A write to ``EXTENT`` with bit 31 set toggles the tag's release bit at the
register edge that performs the write, two core cycles after the write is
accepted. The claims see the release in the following core cycle, and a lane
that decides in that cycle sees the tag as released.

The event collector keeps a pending done flag and count and three error flags
per tag. When no transfer is in progress it moves everything pending into a
snapshot and raises the request. The register block takes the snapshot once,
raises its acknowledge, and drops it when the request falls. An event that
arrives during a transfer waits as pending, so an event is never lost, and a
done count is the one of the tag's last done build. A transfer takes about
eight core cycles.

Done events come from the arbiter's report of an accepted root line, with the
node count. The lane takes the tag from its list of builds in flight.

Resets
------

Both resets are registered at their pins and pass one more pipeline register
before they reach their domain as the synchronous, active high ``reset``. The
triangle ready, ``node_valid``, ``irq`` and the AXI ready and valid outputs
also fall from the first edge that samples their reset pin low, because the
pin enters the reset term of those registers directly.

===================  ===========================================================
Reset                Behaviour
===================  ===========================================================
``rst_n``            Lanes, arbiter, claims and event collector reset. Ready
                     and ``node_valid`` low until the pipeline is out of
                     reset. Lines already accepted stay written. The register
                     block keeps working.
``s_axi_aresetn``    Register block to zero and its AXI outputs and ``irq``
                     low. Carried into ``clk`` as ``axi_clear``, one core
                     cycle after the pin register. While it is active both
                     triangle ready outputs are low, every claim is cleared,
                     pending events and the snapshot in flight are dropped,
                     and every build in flight, including one whose chunk is
                     still arriving, is marked stale. Stale builds finish
                     with their copied descriptors. Their done and overlength
                     events are dropped, and ``STALE_BUSY`` reads 1 until the
                     last of them is accepted on the node port.
===================  ===========================================================

``axi_clear`` ends one core cycle after the register block leaves reset,
which is one core cycle before the register block's first edge out of reset,
so the collector has dropped every old request before the register block
takes events again.

Register block
--------------

The register block holds one write address, one write data and one read
address behind its registered ready outputs. Each ready is offered for one
register cycle and is then low for at least one, so that a registered ready
never takes a second request. A request is taken only while no response of
its kind waits, so a write is performed at the register edge after its second
half is taken, and a read at the edge after its address. ``s_axi_bready`` and ``s_axi_rready`` drive only the response valid
registers. ``s_axi_bresp`` and ``s_axi_rresp`` are tied to OKAY.

Verification
------------

=====================  ========================================================
Bench                  Checks
=====================  ========================================================
``amla_quantizer``     Hand-worked grid values and a triangle worked by hand,
                       then random chunks with special values and origins
                       against the reference model (``run.py``)
``amla_regs``          Random accesses with strobes against a register model,
                       W1C, release toggles, events, ``irq``, reset in the
                       middle of a write and an access right after it
``amla_node_arbiter``  Random ``node_ready`` and queue heads, no line lost or
                       repeated, order per lane, done reports, one line a
                       cycle without back-pressure
``top``                Five chunks on both lanes, one dropped, every line,
                       count and flag against the reference model
=====================  ========================================================

Every bench runs in the simulator and in Verilator. The top-level testbench
(``tb/amla_bvh_tb.sv``) passes every run but ``regs``, whose expected error
and done values are still unknown in the bench's own model.

Timing
------

Trial synthesis at the slow corner gave the figures below. The units alone
were built from LVT cells, the top level from LVT and SLVT cells with the
project's constraints. Synthesis spends any slack that its layout estimate
shows on area, so the estimate is met by a few picoseconds at whatever clock
it is given. The report slack counts wires by fanout and no repair, and is the
more pessimistic figure.

==============================  =======  =========  ========  ==========
Run                             Cells    Registers  Estimate  Report
==============================  =======  =========  ========  ==========
``amla_quantizer``, 714 ps      8,930    1,964      met       -95 ps
``amla_quantizer``, 600 ps      9,174    1,964      met       -71 ps
``amla_node_arbiter``, 714 ps   3,950    1,124      met       -48 ps
Top level, 714 ps               140,147  30,278     +19 ps    -163 ps
==============================  =======  =========  ========  ==========

The quantizer built for 600 ps therefore leaves about 40 ps at 714 ps even by
the report. In the top level the worst report paths are in the builder. Of
the units on this page, the quantizer's centroid stage reads -18 ps, its
rounding stage -9 ps, and ``node_ready`` to the output stage +49 ps.
