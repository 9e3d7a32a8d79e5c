Amla-BVH specification
======================

Amla-BVH builds one bounding-volume hierarchy for each chunk of up to 256
triangles. Each lane takes triangles at one a cycle, quantizes them onto the
build's grid, sorts them by Morton key, and turns the sorted stream into
64-byte compressed 8-wide nodes and a Morton-ordered primitive list. An
arbiter writes the lanes' lines on one 512-bit port. The lane count is the
parameter ``LANES`` (1 or 2). This block is built with one lane, because two
lanes synthesize to 146,264 cells against the plan's 80,000 and one lane to
74,463, so ``tri1_ready`` stays low and the second slot's inputs are
ignored. An
AXI4-Lite register block holds the build descriptors and reports status.

This page is the reference for the RTL, the reference model in ``model/`` and
the testbench. Where the RTL and this page disagree, the RTL is wrong.
Port and register details are in the Amla-BVH interface page.

Clocks and resets
-----------------

===============  ==============  ========  =====================================
Clock            Port            Period    Domain
===============  ==============  ========  =====================================
Core             ``clk``         714 ps    lanes, node arbiter, claims
AXI4-Lite        ``s_axi_aclk``  1,428 ps  register block, ``irq``
===============  ==============  ========  =====================================

``s_axi_aclk`` is divided outside the block from the same source as ``clk``
and rises on every other rising edge of ``clk``. Paths between the domains
are timed as synchronous. A level sent from ``clk`` to ``s_axi_aclk`` is held
for at least two core cycles, because ``s_axi_aclk`` samples only every other
core edge. The rising edges at the two clock pins must lie within 25 ps of
each other, and the constraints add that skew to the uncertainty of every path
between the clocks.

Both resets are active low and synchronous to their own clock: ``rst_n``
resets the core and ``s_axi_aresetn`` the register block. Each must be held
low for at least two cycles of its own clock. There is no asynchronous reset.
After a reset ends, wait for the ready or valid signals rather than counting
cycles.

Chunks and builds
-----------------

A chunk is a run of triangles on one lane's port with one build tag
(``triN_tag``), ended by a beat with ``triN_last`` set. A chunk has 1 to 256
triangles. The source may hold ``triN_valid`` low between any two beats,
inside a chunk or between chunks. The tag selects one of eight build
descriptors. When the first triangle of a chunk is accepted, the lane copies
the descriptor of its tag into its own registers and claims the tag. The
chunk is then built with that copy, whatever software writes to the
descriptor afterwards.

The tag of a chunk is the tag of its first triangle, and the tags of its
later triangles are ignored. A chunk that reaches 256 triangles without
``last`` is closed after its 256th triangle as if ``last`` had been set, and
the overlength error of its tag is raised, whether the chunk is built or
dropped. The next triangle starts a new chunk.

A chunk whose tag is not armed, or is claimed by an earlier build that has not
been released, is accepted and dropped. Nothing is written, and the tag's
not-armed or claimed error is raised instead. A chunk on a tag that is both
unarmed and claimed raises only the not-armed error. The lane decides in the
cycle after it takes a chunk's first triangle, so it takes any first triangle
only when a record buffer would be free for it (see `Throughput`_). The rest
of a dropped chunk is taken one triangle a cycle.

Claim rules
~~~~~~~~~~~

* The claim bit of each tag is a register in the ``clk`` domain.
* A lane claims a tag when it accepts the first triangle of a chunk on an
  armed, unclaimed tag.
* When both lanes start a chunk on the same unclaimed tag in the same cycle,
  lane 0 wins and lane 1's chunk is dropped with the claimed error.
* A write to a descriptor's ``EXTENT`` register with ``ARMED`` set (byte
  strobe 3 enabled and bit 31 of the data set) arms the tag and releases its
  claim. The release reaches the core as a single core-cycle event at the
  first core edge after ``EXTENT`` holds the new value, so a lane that starts
  a chunk on that edge sees the tag as released and copies the new
  descriptor. A claim made on that edge is kept.
* A reset of the register block clears every claim (see `Resets`_).

Quantization
------------

Each coordinate ``v`` (FP32) of a triangle is first converted to the signed
32-bit grid integer

.. math:: F(v) = \mathrm{clamp}(\lfloor v \cdot 2^{10-E} \rfloor, -2^{31}, 2^{31}-1)

where ``E`` is the descriptor's extent exponent (two's complement, 8 bits, so
the scene box is ``2**E`` wide on each axis and each of the 1,024 grid cells
is ``2**(E-10)`` wide). The following special values are defined:

=====================  =====================================================
Input                  ``F(v)``
=====================  =====================================================
zero or denormal       0 (denormals are flushed to zero, either sign)
+infinity              2\ :sup:`31` - 1
-infinity              -2\ :sup:`31`
NaN                    0, and the NaN flag of that coordinate is set
=====================  =====================================================

The descriptor's origin ``(OX, OY, OZ)`` is converted the same way once per
chunk, giving ``OCX = F(OX)`` and so on. A NaN origin gives 0. The grid's
origin is therefore ``OCX * 2**(E-10)``, the origin rounded down to a cell
boundary. The cell of a coordinate is

.. math:: c(v) = \mathrm{clamp}(F(v) - OC, 0, 1023)

computed exactly in 34-bit signed arithmetic. Values outside the scene box are
clamped onto its boundary cells.

The quantized box of a triangle on each axis is ``lo = min(c(v0), c(v1),
c(v2))`` and ``hi = max(c(v0), c(v1), c(v2))``. Because ``F`` rounds down and
``hi`` is the cell that contains the largest coordinate, the box
``[lo * w, (hi + 1) * w)`` (``w`` the cell width, relative to the grid origin)
contains the triangle wherever it lies inside the scene box. If any of the
three coordinates on an axis is NaN, that axis gets ``lo = 0`` and
``hi = 1023``.

Morton key
~~~~~~~~~~

The centroid cell on each axis is the mean of the three vertex cells, rounded
down: ``(c(v0) + c(v1) + c(v2)) / 3``. On a NaN axis it is 511. The triangle's
centroid is used rather than its box's, because the two triangles of a quad
that is aligned with the grid share one box, and a box centroid would give them
one key and cost a leaf record for every quad. The 30-bit key interleaves the
centroid cells ``cx``, ``cy`` and ``cz`` with x highest:

.. math:: \mathrm{key}[3i+2] = cx[i],\quad \mathrm{key}[3i+1] = cy[i],\quad \mathrm{key}[3i] = cz[i],\qquad i = 0 \ldots 9

Digit ``d`` of the key is ``key[3d+2:3d]``. Digit 9 is the most significant.

Sorting
-------

Each triangle gets its arrival index ``a`` (0 for the first triangle of the
chunk). The sorter orders the chunk's (key, index) pairs by key, and equal
keys by arrival index, so the order is total and the sort is stable. The
sorted position ``p`` of a triangle is its primitive index.

The sorter has eight merge stages. Stage ``s`` merges runs of ``2**s``
entries into runs of ``2**(s+1)``, counting runs from the chunk's first entry.
The chunk-end flag closes every open run, so a short chunk streams through
without waiting for runs to fill. Stages 0 to 4 keep their queues in
registers, and stages 5, 6 and 7 in two-port memories of 32, 64 and 128 rows.

Tree construction
-----------------

The builder consumes the sorted entries in order. It is defined here as a
sequence of steps. The RTL is pipelined by level, and carries out exactly the
same operations in the same order for every build.

Leaves
~~~~~~

A leaf is a maximal run of equal keys in sorted order. A leaf of one triangle
is referenced directly from its parent by its primitive index. A leaf of two
or more triangles is written as a leaf record (a 64-byte line, see
`Node format`_) and referenced by that record's node index. The box of a leaf
is the union of its triangles' boxes.

Levels and items
~~~~~~~~~~~~~~~~

There are ten levels, 0 to 9. Level ``l`` groups children whose keys share
the prefix ``key >> (3 * (l + 1))``. Level 9 groups everything and writes the
root. Each level has one open node, which holds a list of at most eight child
slots and the union box of those slots. A slot is a (box, reference) pair, and
a reference is either a primitive index (a one-triangle leaf) or a node index.

An item is a list of ``k`` slots (1 to 8) with their union box, passed from a
closing level to the level above. An item with ``k = 1`` is a single child.
An item with ``k > 1`` holds the children of a node that closed below and has
not been written.

Boundaries
~~~~~~~~~~

Boundary ``e`` lies between sorted entries ``e`` and ``e + 1`` of a chunk of
``n`` entries. For ``e < n - 1`` let ``j`` be the highest digit in which the
two keys differ (none if the keys are equal). Boundary ``n - 1`` is the chunk
end. At boundary ``e``:

* the leaf that ends at entry ``e`` closes if the keys differ or at the chunk
  end;
* level ``l`` closes if ``j >= l + 1``, and every level closes at the chunk
  end.

Adding an item
~~~~~~~~~~~~~~

When an item of ``k`` slots arrives at a level whose open node holds ``n``
slots:

1. If ``n + k <= 8``, the ``k`` slots are appended (the closed node below is
   pulled into this one).
2. Otherwise, if ``k = 1`` (so ``n = 8``), the eight slots are written as a
   node (a spill), the open node is left with the single slot of that node,
   and the item's slot is appended.
3. Otherwise, if ``n < 8``, the item is written as a node of ``k`` children
   and its single slot is appended.
4. Otherwise (``n = 8`` and ``k >= 2``), the eight slots are spilled as in
   2. Then, if ``k <= 7``, the ``k`` slots are appended, else the item is
   written as a node and its slot appended.

A node written from an item or a spill gets the union box of its slots, and
the slot that refers to it carries that box.

Closing a level
~~~~~~~~~~~~~~~

When level ``l < 9`` closes, its open node's slots and union box are passed up
as one item, and the open node is emptied. When level 9 closes, at the chunk
end, its slots are written as the root node, even when there is only one.
Each level that closes has just received an item from below, so no open node
is empty when it closes.

Order of operations
~~~~~~~~~~~~~~~~~~~

Every operation has a step number:

* a leaf closing at boundary ``e`` (and its leaf record, if any) is at step
  ``e``, level -1;
* level ``l`` adds the item from below and then closes for boundary ``e`` at
  step ``e + l + 1``.

Operations are carried out in order of step, then of level (lowest first).
Within one level's operation, writes happen in the order the rules above give
them (spill, then item), and the root is written last. Nodes are numbered
from 0 in this order. Every node closes after all of its children, so every
child is numbered before its parent, and the root is the last node of the
build. The numbering is not a strict post-order: a leaf record can be
numbered before a spill of earlier children at a higher level. A build
of ``n`` triangles writes at most 256 nodes.

Node format
-----------

Each node is one 512-bit line.

============  =======  ====================================================
Bits          Field    Content
============  =======  ====================================================
383:0         planes   48 bits for each child slot ``c``, at ``48c``
425:384       frame    origin cells and scale exponents
433:426       valid    bit ``c`` set if slot ``c`` holds a child
441:434       leaf     bit ``c`` set if slot ``c`` is a one-triangle leaf
505:442       refs     8 bits for each slot ``c``, at ``442 + 8c``
506           kind     0 for an inner node, 1 for a leaf record
511:507       zero     written as 0
============  =======  ====================================================

Children fill slots 0 to ``k - 1`` in the order they were added. Unused slots
have zero planes, a zero reference and clear valid and leaf bits.

Frame
~~~~~

The frame is the union box ``[lo, hi]`` of the node's children, in grid cells.

=========  ================================================================
Bits       Field
=========  ================================================================
393:384    origin x (``lo`` on x)
403:394    origin y
413:404    origin z
417:414    scale exponent x, ``ex``
421:418    scale exponent y
425:422    scale exponent z
=========  ================================================================

The scale exponent on each axis is the smallest ``e >= 0`` with
``hi - lo + 1 <= 256 * 2**e``, so it is 0, 1 or 2.

Planes
~~~~~~

For child slot ``c`` with box ``[clo, chi]`` on an axis, the planes are
``qlo = (clo - lo) >> e`` and ``qhi = (chi - lo) >> e``. The decoded child box
``[lo + qlo * 2**e, lo + (qhi + 1) * 2**e - 1]`` contains the child's cells, so
min planes are rounded down and max planes up. Within a slot's 48 bits, x min
is at bits 7:0, then x max, y min, y max, z min and z max at bits 47:40.

References
~~~~~~~~~~

A one-triangle leaf's reference is its primitive index, with its leaf bit
set. A child node's reference is its node index within the build.

Leaf records
~~~~~~~~~~~~

A leaf of two or more triangles of one key is written as a leaf record with
``kind = 1``. Its ``refs`` field holds the leaf's first primitive index in bits
449:442 (slot 0) and its triangle count minus one in bits 457:450 (slot 1).
Planes, frame, valid and leaf bits are zero. Its parent refers to it like any
child node, so a leaf of up to 256 triangles costs one 8-bit reference and one
line.

Primitive list and addresses
----------------------------

The primitive list holds the chunk's triangle IDs in sorted order, 16 to a
line. ID of primitive ``p`` goes to line ``p >> 4``, bits
``32 * (p & 15) + 31 : 32 * (p & 15)``. Unused places in the last line are
zero. A build of ``n`` triangles writes ``ceil(n / 16)`` primitive lines.

Node ``i`` of a build is written to ``NODE_BASE + 64 * i`` and primitive line
``j`` to ``PRIM_BASE + 64 * j``, modulo 2\ :sup:`32`. The bases are 64-byte
aligned. The order in
which lines appear on the node port is free, and lines of the two lanes are
interleaved.

Status and events
-----------------

A build is done when all of its lines have been accepted on the node port.
The lane then sends a done event with the build's node count (1 to 256) to the
register block, which sets the tag's done flag, stores the count and sets the
done interrupt status. Error events (not armed, claimed, overlength) set the
tag's error flags and the error interrupt status. Events wait in the core
until the register block has taken them. An event sets its register bits at
most 7 core cycles after its cause (the root line's acceptance, the decision
on a dropped chunk, the close of an overlength chunk at its 256th triangle),
or at most 8 in the dual-lane derivative. Error events of one tag merge into
one pending set of flags, so dropped chunks never back up. When an event sets
a flag in the same cycle as a write clears it, the event wins, and ``COUNT``
takes that event's count.

Resets
------

Core reset alone (``rst_n`` low)
  The lanes, the node arbiter and the claims are reset. ``tri0_ready``,
  ``tri1_ready`` and ``node_valid`` are low from the first clock edge that
  samples ``rst_n`` low until the core is ready again. Builds in flight are
  abandoned, and lines already accepted on the node port stay written. An
  event already on its way to the register block may still be reported, and
  the others are lost. The first beat taken after the reset starts a new
  chunk. The register block keeps working, and keeps its descriptors and
  status.

Register-block reset alone (``s_axi_aresetn`` low)
  The descriptors, done and error flags, counts, interrupt enable and status
  return to zero, and ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
  ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low. The reset is carried
  into ``clk``, and ``tri0_ready`` and ``tri1_ready`` stay low while it is
  active. In the core, every claim is cleared, and every build in flight
  and every waiting event is marked stale. Stale builds finish writing with
  their copied descriptors, but their done and error events are discarded,
  so that an event of an old build is never reported for a new one. A chunk
  whose first triangle is taken in the cycles around the edge that samples
  ``s_axi_aresetn`` low is either built stale or dropped, and reports
  nothing. The ``STALE_BUSY`` status bit is a live view of the core, not a
  register that the reset clears, and reads 1 while a stale build is still
  writing.

Throughput
----------

Each lane accepts one triangle a cycle with no bubble inside a chunk. A lane
starts a chunk only when one of its two record buffers is free, and that
holds for a chunk that is then dropped, since the lane has not yet read its
tag. A run of dropped one-triangle chunks is therefore taken one a cycle
only while both buffers are free, and waits while neither is. Inside a chunk
it lowers ``triN_ready`` only when its output queue is full, which happens
only when the node port is held off or a chunk's tree exceeds the port's
budget of 134 lines per full chunk and lane.

Each record buffer is busy from the first write of a chunk to the builder's
last read of it, so two buffers sustain one triangle a cycle only if a full
chunk's first sorted entry is read from the record store at most 27 cycles
after the chunk's last triangle is accepted. The sustained rate of back-to-back
chunks of one length is measured by the testbench's mixed run. Rates are
measured in steady state over whole pairs of chunks, with every tag armed
ahead. With one lane it is:

======================  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===
Chunk length            1     2    15   16   17   32   100  200  255  256
Triangles per kcycle    71    108  265  271  276  350  567  830  950  952
======================  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===

Short chunks are slow because each sorter stage whose runs are at least as
long as the chunk waits for the chunk's last entry before its output starts.
Full chunks reach the rate of the record buffers.

The 1.60 GHz speed grade adds no cycle on any path, so the mixed run on its
RTL (``make 1g6-bench``) gives the same figures for every chunk length, and
the workload run the same 956 triangles per kcycle.
