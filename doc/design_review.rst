Design review
=============

The plan was reviewed against the requirements before any design work.
Each fault below was shown with a concrete case, worked step by step or
recomputed from the plan's own budgets, and the plan was changed for it.
Rows 1 to 9 come from the first review, which covered ordinary operation,
limits and mode changes, and budgets. Rows 10 to 15 were found by a second
reading of the fixed plan. Row 16 came from the reference model's node counts
before the builder was written, and rows 17 to 27 from a review of the plan
after the key, leaf-record, stale and register rules had changed. Rows 28 to
32 come from the review of the dual-lane derivative, which is built in two
levels, the lane and the top, and rows 33 to 36 from the review of the
1.60 GHz speed grade. Row 37 comes from the review of the builder's capture
change, which every level now carries, and rows 38 to 44 from the review of
the derivative's sorted-entry queue. A later change to the
architecture is reviewed the same way, and its findings are added here.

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
     - Superseded by row 12. Rows are allocated one at a time, alternating
       between the two memories, so both memories load evenly whatever the
       key pattern, and no row is reused before it is read.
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
   * - 16
     - Keys formed from the box centroid give both triangles of a quad that is
       aligned with the grid the same key. An axis-aligned plane patch then
       costs 128 leaf records and 148 to 156 nodes per full chunk, against the
       target of 110 and the port's 118.
     - high
     - The key is formed from the triangle centroid, the mean of the three
       clamped vertex cells. The same patches then need 38 to 56 nodes.
     - Node counts (``model/node_counts.py``). Model self-test. Run
       ``workload``.
   * - 17
     - M8 straps laid over the rows run parallel to the M2 rails and cover
       rails of the other net, whose stacks to M9 then have no landing. Three
       rails of each net in every 10.8 um would be left unconnected.
     - high
     - Over the rows the rails are stacked straight to the M9 straps. M8
       straps are laid only in the memory grids, over the SRAMs.
     - The grid check of the flow and of sign-off (every supply pin on a
       connected net).
   * - 18
     - Quads whose vertices lie one cell apart still share a key under the
       triangle centroid. A chunk of such quads costs a leaf record per quad,
       152 nodes and 168 lines, so the lane stalls on the node port.
     - medium
     - None. The driver gives each chunk the smallest power-of-two box that
       holds it, so the long axis of a full surface chunk spans at least 512
       cells and its quads at least 32. A chunk of tiny triangles in a large
       box is still built correctly and only stalls.
     - Runs ``keys`` (equal keys) and ``strand`` (node port held off, no line
       lost).
   * - 19
     - The plan's allocation of the 27-cycle record-buffer budget adds up to
       29 cycles at the upper ends of its ranges, which gives 1,889 triangles
       per kcycle.
     - medium
     - Measured instead of allocated. A full chunk's first sorted entry leaves
       the sorter 17 cycles after its last entry enters, and the builder reads
       the record store one cycle later.
     - Sorter unit bench (latency bound). Run ``workload`` (sustained
       figure).
   * - 20
     - With the reset pin registered like every other port, ``tri0_ready``
       can still be high at the edge after the one that samples ``rst_n``
       low, and a triangle is accepted while the lane is in reset.
     - medium
     - ``rst_n`` and ``s_axi_aresetn`` also enter the reset terms of the ready
       and valid output registers directly, so that these are low from the
       first edge that samples the pin low.
     - Runs ``reset_core`` and ``reset_axi``.
   * - 21
     - ``STALE_BUSY`` was both a register that the register-block reset
       clears and a flag that must read 1 after that reset while stale builds
       write. Software that reads 0 re-arms the tag, and stale lines then
       overwrite the new build.
     - medium
     - ``STALE_BUSY`` is a live view of the core, which no reset of the
       register block clears.
     - Run ``reset_axi``.
   * - 22
     - A done event and a write-one-to-clear of the same bit in one cycle had
       no stated outcome. If the clear wins, the interrupt is lost and
       software waits forever.
     - medium
     - The event wins, and ``COUNT`` takes the event's count.
     - Register block unit bench (``tests/unit/amla_regs``). Run
       ``regs``.
   * - 23
     - A claim release held for one ``s_axi_aclk`` cycle is seen at two core
       edges, and clears a claim made at the first of them, so two builds
       run on one tag.
     - medium
     - The release is a toggle per tag, which the core turns into a single
       core-cycle event. A claim made on that edge is kept.
     - Register block unit bench (release timing of every arming write). Run
       ``tags``.
   * - 24
     - A release that reaches the core before ``EXTENT`` holds the new value
       lets a chunk start with the old exponent.
     - medium
     - The release toggle is written in the same cycle as ``EXTENT``, and the
       core sees it one core edge later, when the descriptor mux already
       gives the new value.
     - Run ``tags``. Register block unit bench.
   * - 25
     - One-triangle chunks on unarmed tags on both lanes raise four error
       events per ``s_axi_aclk`` cycle, so any finite event queue fills.
     - medium
     - Error flags are merged per tag in the core and cleared when the
       register block takes them, so repeated events cost nothing.
     - Run ``tags``.
   * - 26
     - A write to ``EXTENT`` with ``wstrb`` = 0x1 and bit 31 of the data set
       would release the claim without arming the tag.
     - low
     - A write arms and releases only with byte strobe 3 enabled and bit 31
       set.
     - Register block unit bench (byte strobes). Run ``regs``.
   * - 27
     - The numbering was called a post-order, but a leaf record can be
       numbered before a spill of earlier children at a higher level.
     - low
     - The specification now says that every child is numbered before its
       parent and the root last. The order of operations is unchanged.
     - Model self-test. Builder unit bench, every line against the model.
   * - 28
     - The lane's M2 rails and its M8 straps both run horizontally in ASAP7,
       and M5 covers only the memories, so no strap over the cells crosses a
       rail. None of the lane's roughly 445 rails gets a via, and the lane
       fails the grid check. Fed only where a top M9 strap crosses its M8
       pins, the lane would also lose about 0.8% of drop along M8 between
       the crossings.
     - high
     - Each lane carries the whole A0 grid: rails on M1 and M2, straps on M8
       and M9, and via stacks from M2 to M9 where an M9 strap crosses a
       rail. The lane's M9 straps are its supply pins, on the top's M9 pitch
       and offset and symmetric about the lane's centre line.
     - The lane floorplan check (``make lane-check-floorplan``) holds the
       straps symmetric and passes on the second lane run. The grid and ir
       checks of the lane's whole sign-off run, the top's ir check and the
       project's summed drop at each lane have not run yet, because neither
       level's sign-off configuration has its layout part.
   * - 29
     - A lane at 26.5% SLVT passes its own run, and with a top of 7,500
       cells at 10% the block comes to 25.6%. Hold buffers, the 80 ps clock
       transition and the 30 ps skew add up the same way, and the top cannot
       change cells inside a frozen lane.
     - medium
     - The lane is held on its own to at most 25% SLVT, hold buffers under
       7% of its cell area, 80 ps clock transition and 20 ps of its own
       skew before it is frozen. A share over both levels is then never
       above the larger level's share.
     - The project's clock and hold-buffer reports on the lane layout (second
       lane run: 12.7% SLVT, 2.87% hold buffers, 15.0 ps skew at the slow
       corner). The same reports flat over both levels have not run yet,
       because the top has no layout.
   * - 30
     - The top's M5 tracks are at offset 0.012 um and pitch 0.048 um. When
       the lane's width and position are multiples of the pitch, a lane pin
       on a track lands 0.024 um off every top track after MY. No single
       placement suits both M5 and M7 pins.
     - medium
     - The lane's north-edge pins use M5 alone. Lane 1 is placed so that its
       position plus its width is 0.024 um modulo 0.048 um, on the site
       grid. Pins on horizontal layers keep their positions under MY.
     - The lane floorplan check, which holds the triangle pins to M5 tracks
       and the width to the 0.024 um grid, passes on the second lane run and
       fails on a pin moved by 24 nm. The top's router check at the lane
       pins and the check of both copies' pins against the top's tracks
       have not run yet.
   * - 31
     - The interface page gives triangle slot 1 the bit order of slot 0,
       lowest bit west, but the mirrored lane 1 sees its own pins in reverse
       order, so all 326 wires cross in the north band. A full reversal
       needs 326 horizontal tracks at mid-span, about 9 um of M4 and M6 at
       full use and 15 um at 60%, which the first band did not hold.
     - medium
     - The north band is derived with the reversal, about 15 um deep over
       the whole die, and the band over slot 0 and the node pins holds the
       top's other logic.
     - The top's global route with no overflow in the band, and its router
       check. Neither has run yet, because the top has no layout.
   * - 32
     - Under a flat 62% of a core of 48,700 um2, the 15 um band, the south
       channel, the middle region and the halos leave each lane about
       19,000 um2 for 14,600 um2 of cells and memory, so the lanes start at
       77% against the 62% at which A0 routed. The reviewer's cell area per
       cell was too high, but the fault stands at A0's 0.1616 um2 per cell.
     - medium
     - Each level starts at 62% of its own placeable area. The outline is the
       smallest 2.5:1 outline that holds both lanes, the top's logic, the
       band and the channels, and the flat figure is reported as the cost of
       the hierarchy. The outline is fixed from the derivative's own
       synthesis at its RTL freeze.
     - The lane's outline at 62.0% of its core and the floorplan check
       (second lane run). The top's own and flat utilization reports ran on
       ``top-12`` (18.8% own, 52.1% flat routed, 45.5% flat at the outline
       from the scan netlists), and the die area goal of 69,732 um2 is in
       the top's locked limits since Release 1.1, which ``signoff-top-3``
       passes.
   * - 33
     - The triangle inputs of A0 had +42.9 ps with 285 ps of input delay at
       714 ps, a path of about 366 ps from ``tri0_valid`` through the chunk
       and room logic to the lane's ready register. At 625 ps with 250 ps of
       input delay that gives 625 - 250 - 20 - 366 = -11 ps, and the plan
       had counted units only. Paths inside the ``s_axi_aclk`` domain lose
       178 ps, not 89.
     - high
     - The slack table is made for every unit, port group and clock before
       any change. Every triangle input ends at a register with a few gates
       before it, with a skid entry, so that ``tri0_ready`` comes from a
       register.
     - The speed grade's slack table by unit and port group
       (``make unit-slack-1g6-base``) and the port budgets of the slack
       check in its whole sign-off run. ``signoff-1g6-1`` passes every port
       group, and the routed table gives the triangle inputs +76.8 ps at SS.
       The port was restructured without a skid entry, which would never
       load (the speed grade page, section RTL changes).
   * - 34
     - The throughput budget leaves 27 cycles from a chunk's last accepted
       triangle to the builder's first record-store read, and the released
       block uses all of them (952 per kcycle for back-to-back full
       chunks). One more quantizer stage gives 256 / 269.5 = 949.9 per
       kcycle, and two give 948.1, below the 950 goal.
     - high
     - Each cycle added on that path is taken back elsewhere on it, or the
       budget is derived anew, and the specification's rate table is
       restated from the speed grade's RTL.
     - The locked ``workload`` run at 950 per kcycle on the speed grade's
       RTL and netlists, and the ``mixed`` run's rate table. No change adds
       a cycle, the workload gives 956 in ``signoff-1g6-1`` and the rate
       table is the released one.
   * - 35
     - The sorter's read-address branch (49 ps clock to output, compare and
       select, 30 to 50 ps of link mux, padding for 65 ps of minimum delay
       at FF that costs 100 to 130 ps at SS, 55 ps of memory setup) comes to
       530 to 670 ps against 605. Only the compare and select shrink, so
       they would have to lose about 14%, and SLVT on the link mux adds
       padding.
     - medium
     - The read address leaves the compare cycle and is issued from the
       registered winner a cycle later. SLVT stays off the last gate before
       a padded memory input.
     - The sequential proof of the changed sorter stage against the released
       one, and the sorter's worst paths at both corners in the slack
       tables of the speed grade. The read address comes from registers
       (+318 ps at SS after hold repair at global route, the sorter +34.4 ps
       at SS in the routed table). The memory stages are proved only to
       16 cycles, within which every planted change of the self-test fails.
   * - 36
     - A0 kept a 10.8 um north band across the die (11% of the core, about
       750 um2 of it empty over slot 1) and two-site padding on the sorter's
       registers for a later repair. The speed grade would start at 63 to
       66% and reach 68 to 71% at placement, against A0's busiest routing
       cell at 96%, and its fallback of a larger outline breaks the drop-in
       outline.
     - medium
     - The band over slot 1 opens, the rest shrinks to the port registers'
       rows, the sorter's padding is dropped, and every fallback stays
       inside the outline.
     - Global route with no overflow, the router check, and the project's
       utilization report at the outline. The scan netlist fills 63.4% at
       the outline and the router check passes, but global route ends with
       one M6 edge over the sorter's stage 6 memory one track over its
       adjusted capacity, with free tracks left.
   * - 37
     - With the capture change, a step whose level L spills and takes an item
       node writes set L at index r and set L - 1 at index r + 1, and port 0
       queues set L - 1 first, so the job queue is not in node order, as the
       builder page said it was. Behind a chunk's end the new chunk's first
       spill also goes in ahead of the older chunk's root. A0 does the same
       whenever L - 1 is even.
     - low
     - None in the RTL: each line carries its own address, no node written
       in a step is the parent of another node of that step, and the root
       stays its chunk's last job. The builder page now says that the queue
       holds jobs in step order.
     - ``capture``, ``capture_mix`` and every locked run on B1, the speed
       grade and the derivative, and the builder's unit bench at six, four
       and three job entries, in which no step ran with a job left uncaptured.
   * - 38
     - Both lanes send full chunks whose trees of 120 to 134 lines lie in
       the first 90 to 180 sorted entries, with ``node_ready`` high. Each
       builder holds for more than 64 steps, the queue of 64 entries fills,
       ``run`` falls and ``tri1_ready`` drops inside a chunk.
     - medium
     - The queue holds 128 entries (a ``fakeregfile_128x64``). Its depth is
       a measured figure, twice the highest fill seen, not a bound.
     - ``bubbles_burst``: 1 bubble of 3 cycles with 64 entries, none with
       128; a trace copy of 256 entries peaked at 63.
   * - 39
     - With one entry in the head, a memory read on its way and no entry
       stored, an arriving entry went into the memory, and the head emptied
       one cycle before the entry could be read back. The builder lost a
       step while entries waited.
     - low
     - An arriving entry joins the head behind the word on its way whenever
       the head has room.
     - ``make unit-sorted-queue`` (the gap on every seed before the mend) and
       its self-test.
   * - 40
     - The record store had a clock gate of its own, whose branch of 94
       registers and four memory pins came out 7 ps later than every other
       register at the slow corner.
     - medium
     - The record store runs on ``clk``, with writes qualified by ``run`` and
       reads by ``build_run``.
     - The lane checks' skew at both corners.
   * - 41
     - Neither sign-off bench of the lane catches a record store without its
       copy of the last read, or an early release that does not wait for a
       step: both pass the locked bench and the five lane bench runs, and
       only the derivative's own runs fail (13 and 10 runs).
     - low
     - A sixth lane bench run holds the node port 80% of the time with the
       other lane sharing it.
     - The new run fails on both changes and passes on the RTL.
   * - 42
     - The tenth memory, the queue's logic and the job queue's eight entries
       grow the lane, and the top follows it: the die area goal locked since
       Release 1.1 no longer holds.
     - medium
     - The outline is fixed anew at this freeze by the plan's rule (Plan,
       sections Lane outline and Top floorplan), and the plan and the README
       state the new die area so that it can be locked again.
     - ``make lane-check-floorplan`` and ``make top-check-floorplan``.
   * - 43
     - Some memories now sit across a clock gate from part of their
       registers: the queue's memory on ``clk`` is written from the sorter
       behind the lane gate, and the record store's memories on ``clk`` are
       written from the quantizer behind the lane gate and read into the
       builder behind the builder gate. That contradicts the plan's rule
       that memories share leaf nets with their registers.
     - low
     - Accepted; the plan (section SRAM clocks) says so. Hold repair covers
       the difference.
     - The lane's hold buffer share (3.5%, under 7%) and hold at FF in the
       lane's sign-off.
   * - 44
     - Texts describe a lane with one gate and nine memories that stalls as
       a whole, and a builder whose hold stops the lane.
     - low
     - The plan, the builder page and the derivative notes describe the
       derivative's two gates, ten memories and the queue. The architecture
       document keeps its one-lane description.
     - Reading.
