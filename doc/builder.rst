Builder and encoder
===================

The builder turns a lane's sorted stream into encoder jobs, and the encoder
turns the jobs into node lines. Both follow the specification's tree
construction step by step. One step is one sorted entry, so every level
handles its boundary in the same clock edge, lower levels first, exactly as
the specification numbers the nodes. The primitive list is packed on the
side. ``amla_builder`` runs its steps on the lane clock and its queues on the
core clock. ``amla_encoder`` runs on the core clock only, so it keeps
emitting lines while the lane is stalled. In the derivative the steps run
on a gated clock of the builder's own, behind a queue of sorted entries, so
that a hold stops the builder alone (derivative notes, section Sorted-entry
queue).

===========================  ==================================================
Module                       Function
===========================  ==================================================
``amla_builder``             Front stages, chunk contexts, leaf stage, levels,
                             job capture, hold
``amla_builder_level``       One level: eight slots, union box, add and close
``amla_builder_lookahead``   Counts of the same levels three steps ahead
``amla_builder_decision``    Add rule of the specification (shared)
``amla_row_allocator``       Free rows of the two memories
``amla_job_queue``           Node jobs in step order
``amla_primitive_packer``    Sixteen IDs a line
``amla_encoder``             Box reads, planes, line assembly, line choice
``amla_child_planes``        Six planes of one child
===========================  ==================================================

Steps
-----

The front registers an entry (F1), compares its key with the next one to find
the highest differing digit, and reads its box and ID from the record store.
The data come back one edge later and are registered in F3. The IDs go to the
primitive packer from F3. Boxes are delayed to F5, where the leaf stage adds
the entry to the current leaf and closes the leaf at a differing key or at
the chunk end.

A step advances on every sorted entry. Inside a chunk it freezes when no
entry arrives, because an extra step would change the order of operations of
different levels and with it the node numbering. After a chunk's last entry
the steps run on without entries until level 9 has closed, and the next chunk
may enter behind it.

Each level holds its open node in registers: eight slots of a row (memory in
bit 7) and a reference (with the leaf bit), the union box, the count and the
chunk. When a level closes, its registers become the item of the level
above at the next step, so an item is never copied between levels. A write
(spill, item node or root) takes its data from one register set, called its
source:

============  ============================  ================================
Write         Source set                    Row of the new slot
============  ============================  ================================
Leaf record   leaf stage                    the leaf's own row
Spill         the level's own set           row of the spilled first child
Item node     the set below                 row of the item's first child
Root          set 9, one step after close   none
============  ============================  ================================

A node's box is written over its first child's row once the encoder has read
that row, so a node needs no row of its own. Rows are taken only for leaves,
at most one a step, alternating between the memories. Every box is written
once and read once.

Numbering
---------

Node indices are counted per chunk. ``amla_builder_lookahead`` runs the same
count logic as the levels three steps earlier, from the boundaries in F2. It
registers which level writes in each step, then ranks every level's first
write among the writes of its chunk in that step (leaf record first, then by
level, spill before item node), and one stage later counts each chunk's
writes. When the levels reach that step, a write's index is the chunk's
counter plus its rank, and each counter adds its chunk's count. The root is
numbered one step after level 9 closes, as the last node of its chunk.

Up to four chunks are in flight, one context each (node and primitive base,
node counter). Chunk ``k`` uses context ``k mod 4`` and record buffer
``k mod 2``. The bases are copied when the chunk's first entry reaches F1.

Capture and jobs
----------------

Each register set is the source of at most one write per step, and
``amla_job_queue`` has two capture ports, so a step can hand over two nodes
in one edge. Port 0 takes the lowest waiting set of sets 0 to 8 and port 1
the highest waiting set of sets 1 to 9, so the two nodes of a step may come
from any two sets. Within one chunk the nodes of a step come from
neighbouring sets, but where a chunk's steps run right behind the chunk
before, the older chunk's last nodes meet the new chunk's first ones: its
root from set 9 and the new chunk's first spill from set 1, for example.
Every level (the one-lane block, the speed grade and the derivative)
captures so.

The queue holds eight jobs (``JOB_DEPTH``), because the top nodes of a
chunk, with eight children each, close in successive steps while the next
chunk starts, and the encoder takes such a job only every few cycles: it
reads one child per memory a cycle, and a node's children need not alternate
between the memories. The ``jobs`` run of the top-level bench (Verification
page) is that case: two quad patches of 200 triangles and then full chunks,
lane 0 alone. With six entries it stops the lane inside the third chunk (2
cycles on the one-lane block and the speed grade, 4 on the derivative). On a
copy with fifteen entries and a trace of its fill, the queue held at most
seven jobs in that run, and four to six in the ``capture`` and
``capture_mix`` runs and in a one-lane run of 60 dense, 60 deep and 60
paired-surface chunks of 90 to 134 lines (run record Job queue depth), so
eight leave one entry over the highest seen. That is a measured margin, not
a bound: no proof shows that eight entries hold every tree inside the
port's budget.

Leaf records need no box reads: they go to a
four-entry queue of their own and straight to the line choice. The queue
holds the jobs in step order, and within a step the lowest set first, so
jobs of one step need not be in node order. That is safe, because each
line carries its own address and no node written in a step is the parent of
another node of that step.

The encoder takes the queue head and reads one unread child per memory each
cycle. The box goes straight into a register, the planes are computed in the
next cycle and written into the line at the child's slot, and the job's last
read carries the frame, valid mask and address. The node's own box is written
over its first child's row in the cycle that reads it or later. The builder's
leaf box writes keep the memory write ports, so a node box that loses its
port waits in a one-entry register. A read of that row waits until the box is
written. Each read frees its row, except the one that takes the node's box.

Lines leave in the order primitive line, leaf record, node. A line that is
shown stays until taken. The root is the last node of its chunk in job order,
and primitive lines and leaf records of a chunk are always offered before its
root, so the root is the build's last line.

Holds
-----

``hold_request`` stops the lane two edges later, so every condition looks two
steps ahead. The lookahead gives the writes of the next two steps, as a count
of node jobs and the leaf record of each step.

==========================  ================================================
Condition                   Reason
==========================  ================================================
More than two nodes in      the two ports capture two nodes an edge
this step or the next two
Nodes of the next three     the job queue must hold them even if the
steps exceed the queue's    encoder takes none (a job taken now counts as
free entries                taken)
Leaf records likewise       the record queue
A primitive line is not     IDs arriving meanwhile wait in two registers
taken in its first cycle
Fewer than two free rows    at most one leaf row a step, alternating
in a memory
==========================  ================================================

The third step counts only when the lane runs and no hold is pending. A
further hold is raised while either memory has fewer than two free rows
besides its reserved one. It cannot lock up: the levels hold at most 80 live
rows, and the queued jobs free theirs as the encoder reads them.

A record buffer is released only when the last entry of its chunk has been
read and the context of the chunk that will reuse the buffer (``k + 2``) is
free. A hold could not free a context, because it would also stop the steps
that finish the older chunk.

Size and timing
---------------

These figures come from synthesizing the builder and encoder together at the
slow corner with LVT cells only, and are estimates before placement. They
were taken with a job queue of six entries. The queue now has eight, whose
1,746 registers the one-lane block's synthesis of this revision counts
(434 more); its logic was not counted apart.

==========================  ========  ==========
Part                        Cells     Registers
==========================  ========  ==========
Ten levels                  11,370    2,070
Encoder                     4,890     899
Job queue (six entries)     4,898     1,312
Lookahead                   2,290     442
Primitive packer            2,115     619
Row allocator               1,638     288
Front, contexts, capture    5,866     916
Total                       33,067    6,546
==========================  ========  ==========

The worst path has 2 ps of slack at 714 ps. It computes a leaf record's
address (chunk counter, node base, add) into the record queue. The next
paths, through the level decisions and the capture muxes into the job queue,
have 6 to 10 ps. No path to or from the memories is among the twenty worst,
and the memory outputs go straight into registers.

Ports
-----

``amla_builder``:

======================  ====  ======  =======================================
Port                    Dir   Width   Function
======================  ====  ======  =======================================
``clk``                 in    1       core clock
``lane_clk``            in    1       gated lane clock
``run``                 in    1       lane runs (register)
``reset``               in    1       synchronous, active high
``in_valid`` ...        in    40      sorted entry: ``in_key[29:0]``,
                                      ``in_index[7:0]``, ``in_last``
``rs_read``             out   1       record read
``rs_buffer``           out   1       record buffer
``rs_index``            out   8       entry index
``rs_box``, ``rs_id``   in    92      record data after the next lane edge
``ctx_node_base``       in    2x26    per buffer, address bits 31:6
``ctx_prim_base``       in    2x26    per buffer
``buffer_release``      out   1       run-qualified pulse
``hold_request``        out   1       register
``record_*``            out   43      leaf record queue head, with
                                      ``record_take`` in
``job_*``               out   217     job queue head, with ``job_take`` in
``box_write`` ...       out   69      leaf box write: memory, row, box
``row_release`` ...     in    16      rows freed by the encoder
``node_bases``          out   104     the four contexts' node bases
``build_done``          in    3       root taken, with its context
``prim_*``              out   539     primitive line, with ``prim_take`` in
======================  ====  ======  =======================================

``amla_encoder`` has the opposite ends of ``record_*``, ``job_*``,
``box_*``, ``row_release*``, ``node_bases``, ``build_*`` and ``prim_*``, and
the lane's line stream (``line_valid``, ``line_ready``, ``line_addr``,
``line_data``, ``line_build_last``, ``line_count``).

Verification
------------

The unit testbench in ``tests/unit/builder`` feeds sorted streams from vector
files, serves the record store from its own arrays and checks every accepted
line, the root flag and count, and that no memory row is written twice
before it is read. ``make_vectors.py`` takes the expected lines from the
reference model. ``run.py`` writes the vectors to
``build/lane/builder/vectors``, runs every suite with clean, gapped,
stalled and refused output settings, and with ``--verilator`` also builds the
bench in Verilator.

===============  ==========================================================
Suite            Chunks
===============  ==========================================================
``one``          one triangle
``two``          two triangles, distinct and equal keys
``equal``        256 equal keys (one leaf record)
``spill``        72 keys on one axis, 256 on a 16 x 16 grid
``strands``      strands along x, y and z
``plane``        an axis-aligned plane
``random``       random points and triangles, clustered chunks
``surface``      sphere and heightfield patches
``workload``     the reference model's four surface workloads
``adversarial``  the model's random points and strands
``mixed``        short and long chunks back to back
===============  ==========================================================
