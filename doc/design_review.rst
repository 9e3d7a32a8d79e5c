Design review
=============

The plan was reviewed against the requirements before any design work.
Each fault below was shown with a concrete case, worked step by step or
recomputed from the plan's own budgets, and the plan was changed for it.
Rows 1 to 9 come from the first review, which covered ordinary operation,
limits and mode changes, and budgets. Rows 10 to 15 were found by a second
reading of the fixed plan. A later change to the architecture is reviewed
the same way, and its findings are added here.

High severity means lost or wrong data, or a missed sign-off target. Medium
means a fault that a corner case, an integration detail or a later step would
have exposed.

The runs named below are the ``+test=`` runs of the top-level testbench
(``tb/amla_bvh_tb.sv``). Unit benches are in ``tests/unit/`` and the model's
self-test in ``tests/model/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A plain octree of a surface patch gives 125 to 170 nodes, and a strand
       along one axis 255. The node port carries one line a cycle for both
       lanes, so at 1,900 triangles per kcycle a lane may send only 134 lines
       per full chunk. The output queues fill inside a chunk.
     - high
     - The builder pulls a closed child's children into its parent while they
       fit in eight slots, with a design target of 110 nodes for a full
       surface chunk. When the output queue is full the lane stalls as a whole
       behind the quantizer, and only then lowers ``triN_ready`` inside a
       chunk.
     - Node counts from the reference model (``model/node_counts.py``, the
       Node counts page). Runs ``workload``, ``strand`` and
       ``backpressure``, which check that no line is lost and report every
       bubble with its cause.
   * - 2
     - With even levels in one builder memory and odd levels in the other,
       256 leaves at level 0 plus 16 nodes at level 2 give one memory 272
       writes and 272 reads in 256 cycles (340 for a strand). One row set per
       level let a closed node's children be overwritten before they were
       read.
     - high
     - Each node's eight slots are split four and four between the two
       memories, and the starting memory alternates from node to node. Each
       level has three row sets of eight slots, 120 of each memory's 128
       rows.
     - Run ``keys`` (one plane, one line along each axis, all keys equal),
       with the assertion that no row is written again before it is read.
       Builder unit bench (``tests/unit/builder``).
   * - 3
     - ``node_ready`` is high in cycles 0 and 1 and low from cycle 2. With
       ``node_ready`` registered at the port, the output stage sees the
       ready of cycle 1 at edge 3, loads line 3, and line 2 is lost.
     - high
     - ``node_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive their output
       stage's load enable directly, with a skid entry behind the stage. This
       is the only exception to registering every port. ``node_ready`` gets
       374 ps to reach about 545 enables.
     - Run ``backpressure`` (random back-pressure on the node port and the AXI
       B and R channels, every beat checked against the model).
   * - 4
     - A record buffer is busy from a chunk's first write to the builder's
       last read, about two chunk lengths. Back-to-back full chunks then reach
       0.96 to 0.985 triangles a cycle per lane, and chunks of 200, 100 and 32
       reach only 0.87, 0.61 and 0.39 if the sorter holds short runs until
       they fill.
     - high
     - The chunk-end flag closes every open run, so a short chunk streams
       through. From the last triangle of a full chunk to its first read of
       the record store, the lane may take at most 27 cycles. The
       specification gives the sustained rate against chunk length. The two
       buffers are kept.
     - Run ``workload`` (full chunks, prints the 1,900 figure) and run
       ``mixed`` (prints the rate for each chunk length).
   * - 5
     - A sorter stage's compare, select and read-address mux starting at the
       SRAM output leave 714 - 20 - 1.1 x 218 - 1.1 x 50 = 399 ps, against
       378 to 414 ps of cells at the slow corner. The 55 ps hold on
       ``raddr_in`` at the fast corner needs two buffers on a net in that
       loop, which costs another 45 to 50 ps.
     - medium
     - Each queue keeps its first two entries in registers. The loop runs
       from registers, and the SRAM output goes straight into a register.
     - The placed timing record in ``runs/`` (setup at the slow corner, hold
       at the fast corner, the worst sorter paths listed).
   * - 6
     - Tag 5 is armed. Lane 0 copies it at core edge 1 and lane 1 at edge 2.
       The armed bit is in the ``s_axi_aclk`` domain and still reads 1 at edge
       2, so both builds write node i to the same address, and the count
       shows whichever build finished last.
     - medium
     - A claim bit per tag in the ``clk`` domain. The first copy claims the
       tag, lane 0 wins a tie, and re-arming releases it. A chunk on an
       unarmed or claimed tag is accepted and dropped, with a sticky error
       event.
     - Run ``tags`` (both lanes on one tag in the same cycle and one cycle
       apart, and a second chunk on a tag before it is re-armed).
   * - 7
     - A chunk of one triangle, or of 256 triangles with one key, has a single
       leaf. It moves up every level, no node is written, and the root
       address would be the node base minus 64.
     - medium
     - The top node is always written, even with one child. A leaf record
       covers up to 256 triangles of one key.
     - Run ``keys`` (256 equal keys, and a chunk of one triangle) and run
       ``mixed`` (chunks of one and two triangles), checked against the model.
   * - 8
     - ``s_axi_aresetn`` is low for 20 AXI cycles while lane 0 starts a chunk
       on an armed tag. The lane copies the default, unarmed slot, drops 256
       triangles, and the reset clears the error flag.
     - medium
     - ``tri0_ready`` and ``tri1_ready`` stay low while the register block's
       reset, carried into ``clk``, is active. Errors are core events that
       wait until the register block takes them.
     - Runs ``reset_axi`` and ``reset_core`` (each reset alone, in
       mid-traffic, with an access in the first cycle after it ends).
   * - 9
     - The first outline counted 10,000 um2 of cells before the scan swap.
       With 15,000 to 20,000 flip-flops the swap adds 1,100 to 1,500 um2, and
       placement starts at 66 to 68% instead of 62%.
     - medium
     - The outline is sized from the scan netlist, every flip-flop counted as
       ``SDFHx1``, which gives 28,300 to 31,100 um2 of core. It is fixed at
       RTL freeze from the measured scan netlist.
     - The floorplan check in CI (``scripts/check_floorplan.py``), which holds
       the placed design to the utilization and outline of the plan.
   * - 10
     - A sorter queue in memory takes the address of its next entry from a
       link that is still at the memory output. When one run keeps winning,
       the queue supplies one entry every two cycles. An already sorted chunk
       makes stage 7 take about 256 cycles instead of 128.
     - high
     - Each queue keeps two interleaved link chains, so that the next address
       always comes from a register, and the memory output stays out of the
       loop. The sorter design document gives the details.
     - Sorter unit bench (``tests/unit/sorter``), sorted and reverse-sorted
       chunks at one entry a cycle. Run ``workload``.
   * - 11
     - Pulling a closed child's children into the parent as each child closes
       can overflow the parent. In a strand, the first child pulls eight
       slots and the second finds no free slot, so its triangles are lost.
     - high
     - The spill rule of the specification (section Adding an item, rules 2
       and 4). A full open node is written as a node, and its single slot
       takes the place of its eight.
     - Model self-test (``tests/model/test_model.py``, spill case). Runs
       ``keys`` and ``strand``.
   * - 12
     - If a pull copies child boxes from one row set to another, a strand
       needs 768 writes into the builder memories in 256 cycles, more than
       the two memories' one write a cycle each.
     - high
     - Rows are allocated one at a time, alternating between the memories,
       and the level slots hold row numbers, so that a pull copies row
       numbers. Every box is written once and read once.
     - Builder unit bench (``tests/unit/builder``). Run ``strand``.
   * - 13
     - A sorter stage frees rows while its input has a gap. With 256 entries,
       13 idle cycles and another full chunk, the stage forgets the freed rows
       and writes over live entries.
     - high
     - A free-row list for each sorter memory.
     - Sorter unit bench, gap test.
   * - 14
     - The crossings between ``clk`` and ``s_axi_aclk`` were signed off with
       no skew between the two clock pins. 40 ps of skew outside the block
       turns a hold slack of 2 ps into -33 ps.
     - medium
     - Chip integration must keep the two clock pins within 25 ps of each
       other. The functional constraints add those 25 ps as inter-clock setup
       and hold uncertainty in both directions.
     - Timing runs with the functional constraints (sign-off slack). The
       integration notes state the requirement.
   * - 15
     - After a register-block reset, a build that started before it can
       finish on the same tag as a new build, and its done event is reported
       for the new one.
     - medium
     - The specification's stale rule (section Resets). A register-block reset
       marks every build in flight and every waiting event stale, their
       events are discarded, and ``STATUS.STALE_BUSY`` is set while a stale
       build still writes.
     - Run ``reset_axi``.
