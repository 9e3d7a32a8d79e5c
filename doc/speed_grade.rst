1.60 GHz speed grade
====================

The speed grade ``amla_bvh_1g6`` is the released one-lane block for the
GPU's faster memory bin, where the L2 fabric runs at 1.60 GHz. Its core
clock ``clk`` has 625 ps at SS (0.63 V, 100 C) and ``s_axi_aclk`` 1,250 ps.
It replaces the 1.40 GHz block in the same chip floorplan: the outline
(256.392 x 102.330 um), every pin with its layer and position, the pin
order, the 16 scan ports and the supply pins are those of the released LEF,
and the ports keep their meaning. It is closed under the B0 rules from the
start: 10 ps of hold uncertainty, 100 ps of signal transition and 80 ps of
clock transition. The module and the LEF macro stay ``amla_bvh``, and the
files of the level carry its name.

Build
-----

The speed grade's RTL is the released RTL of ``rtl/`` with the patches of
``rtl/1g6``, so A0, B0 and the dual-lane derivative build from unchanged
sources. ``make 1g6-rtl`` copies ``rtl/*.sv`` into ``build/1g6/rtl``,
applies every patch and writes the file list there. A patch that needs fuzz
or an offset fails the target.

==============================  ================================================
Target                          What it does
==============================  ================================================
``make 1g6-bench``              every run of the locked testbench on the copy
``make 1g6-synth``              synthesis at 625 ps into ``build/1g6/synth``
``make 1g6-floorplan`` to       the layout stages, each redone only when the
``make 1g6-route``              content of its inputs changes
``make 1g6-eco``                the scripted ECO stage on the routed database,
                                which writes ``build/1g6/eco/amla_bvh_1g6.*``
``make 1g6-equivalence``,       the synthesized and the routed netlist against
``make 1g6-equivalence-final``  the speed grade's RTL
``make 1g6-proofs``             the sequential proofs of the changed units
                                against the released units
``make 1g6-handoff``            the views in ``handoff/1g6``
``make 1g6-own``                the project's own checks of the level
``make signoff-1g6-run``        the whole sign-off run of the level
==============================  ================================================

Where the time comes from
-------------------------

The released RTL was first synthesized under the speed grade's constraints
and placed in A0's floorplan by A0's flow, with scan flip-flops, the clock
gate, OCV derates and uncertainty in (``make unit-slack-1g6-base``). At SS
before the clock tree, the worst setup slack of each unit and port group
was:

=================  ==============  ============================================
Group              Setup (ps)      Worst path
=================  ==============  ============================================
quantizer          -13.7           ``cell_sum`` to ``key`` (division by three)
builder            -10.2           level ``closed`` and ``count`` to the job
                                   queue's entries, and ``hold_request``
triangle inputs    +5.5            ``tri0_valid`` to the lane's ``tri_ready``
other              +5.5            the same path, counted at the lane
encoder            +13.6           line planes
sorter             +26.2           memory read address, before hold padding
node arbiter       +56.2
register block     +255.8          the ``s_axi_aclk`` domain
AXI4-Lite inputs   +483.6          the ``s_axi_aclk`` domain
=================  ==============  ============================================

The same netlist routed by A0's flow had +8.5 ps at SS and +8.4 ps of hold
at FF (``make unit-slack-1g6-base-routed``). The sorter's read address had
+10.5 ps after hold repair at global route, because the padding that the
memory's read address needs for hold at FF costs about twice its delay at
SS.

RTL changes
-----------

Each patch names the path of the table that calls for it, or the failing
run. No change adds a cycle anywhere. Every timing change keeps the function
of its unit at every output in every cycle, against the one-lane RTL, which
carries the capture ports and the eight job entries too.

===============================  ===============================================  =================  ============
Patch                            Change                                           Registers          Path
===============================  ===============================================  =================  ============
``amla_quantizer``               The key stage divides each 12-bit cell sum by    none added or      quantizer
                                 three in radix-4 digits, the cell sums are       moved
                                 carry-save, and the grid cell's subtraction
                                 becomes a borrow tree.
``amla_lane``                    The ready is worked out for both outcomes of     none added or      triangle
                                 the chunk decision and each kind of arriving     moved              inputs
                                 beat, and ``tri_valid``, ``tri_last`` and the
                                 decision only choose among the results.
``amla_sort_stage_memory``,      A pop registers its memory read, so the read     about 290 added    sorter
``amla_sort_control``,           address and enable come from registers. Each     in the memory
``amla_sort_stage``              queue keeps a third entry in its window for the  stages
                                 extra cycle. Each word half has its own copy
                                 of the pop.
``amla_builder_level``,          Each level takes the add decision for its next   20 added           builder
``amla_builder``                 step in the cycle before and holds ``spill``
                                 and ``item_node`` in registers. The scale
                                 exponents are worked out from every set's box
                                 before the pick.
===============================  ===============================================  =================  ============

The compare and select of each sorter stage and the merge and close
decision of each builder level stay single-cycle decisions.

The triangle port has no skid entry. The released ready already guarantees
that the port register never holds a beat when the next one arrives, so an
entry behind it would never load. A ready that left out the chunk decision
or the buffer release, so that a skid entry could take the beat it let in,
would either refuse dropped one-triangle chunks that the ``tags`` run takes
one a cycle, take a first triangle that then waits for a record buffer
inside its chunk, or add a cycle before every chunk start. The port was
therefore restructured instead, which gives the same margin on the
triangle inputs.

Throughput
----------

No cycle is added between a chunk's last accepted triangle and the
builder's first read of the record store, so the budget of 27 cycles is
unchanged. The workload run gives 956 triangles per kcycle on the speed
grade's RTL, and the mixed run gives the rate of back-to-back chunks of one
length:

======================  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===
Chunk length            1     2    15   16   17   32   100  200  255  256
Triangles per kcycle    71    108  265  271  276  350  567  830  950  952
======================  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===

These are the released figures, cycle for cycle, since the speed grade's
RTL takes the same cycles.

Floorplan
---------

The data flow of the released floorplan is kept: the outline, the pins, the
memories and their channels are A0's. The reserves that A0 kept for a
later repair of its routed database are taken back, since the speed grade
is closed under the B0 rules in its own flow:

* The band under the north pins is 20 rows (5.4 um) deep instead of 40, and
  runs from the core's west edge to the start of triangle slot 1, whose
  pins are not read. The rest of the north edge, over slot 1 and the node
  pins, is open to the lane's logic. A0's pin script still places the west
  pins as before, and the speed grade's pin script then narrows the band.
* The sorter's registers have no placement padding.
* After global placement every input port that meets logic gets its buffer
  again, and the port net is held, because the timing repair removed one
  port's buffer and the electrical check needs a buffer at each port.
* The last gate before each memory input is held in LVT after the clock
  tree and before global route, because a faster gate there needs more hold
  padding, which costs about twice its delay at SS. ``make
  1g6-memory-inputs`` checks the routed database and fails on an SLVT gate
  there.

The scan netlist fills 63.4% of the core at the outline (12,388.1 um2 of
cells with every flip-flop counted as ``SDFHx1``, and 3,285.6 um2 of
memory), against A0's 62.0%. Placed it fills 68.3%, and routed 71.2%.

Global route ends with one gcell edge on M6, over the sorter's stage 6
memory next to its pin edge, one track over the adjusted capacity. The
router reports that the edge still has free tracks and that no edge is
short of tracks, and detailed routing ends with no violation. Two attempts
to give M6 more room over the memories moved the overflow to the memory
edges (29 and 348 edges), and both were dropped.

ECO stage
---------

``make 1g6-eco`` copies the routed database, repairs transition and hold
violations against the speed grade's constraints as the B0 repair does,
reroutes the changed nets and writes the database, DEF, GDS, netlist and
parasitics that sign-off reads. On the current layout it finds nothing to
repair and writes the routed database unchanged. With a hold margin of
8 ps in a scratch run it added four cells and rerouted eight nets with no
router violation.

Verification
------------

All eleven runs of the locked testbench pass on the speed grade's RTL
(``make 1g6-bench``), and in the sign-off run on the synthesized and the
routed netlists as well, with the workload at 956 triangles per kcycle.
Sign-off proves the synthesized netlist equal to the speed grade's RTL, and
``make 1g6-equivalence-final`` proves the routed netlist equal to it.

Each changed unit is compared with the one-lane block's unit in ``rtl/``,
which carries the capture ports and the eight job entries. The units whose
registers moved get a sequential proof (``make 1g6-proofs``): a miter that
holds the one-lane copy, with its module names prefixed ``released_``, and
the speed grade's copy, drives both from the same inputs after a common
reset and asserts that their outputs agree. The quantizer and the lane move
no register, so they are compared register by register instead
(``make 1g6-register-equivalence``), with their submodules as cells at their
pins. Every output has a latency offset of 0.

====================  ===================================  ===========  ===============================================  ========
Proof                 Unit                                 Scope        Assumed                                          Verdict
====================  ===================================  ===========  ===============================================  ========
sort_stage_0 to 4     ``amla_sort_stage``, with the new    unbounded    reset in the first cycle; runs of 2\ :sup:`L`    proved
                      merge control                                     entries with no gap inside
sort_stage_memory_5   ``amla_sort_stage_memory``           16 cycles    the same, one free compare result shared by      passed
to 7                                                                    both copies, one key bit an entry                to the
                                                                                                                         bound
sort_stage_memory_2   the same at 4 and 8 rows             16 cycles    the same                                         passed
and 3                                                                                                                    to the
                                                                                                                         bound
builder               ``amla_builder``                     unbounded    reset over the first two edges, ``scan_en``      proved
                                                                        low, every other input free, the lane clock
                                                                        from the lane's clock gate
survivor_103          ``amla_sort_stage_memory`` at        unbounded    reset in the first cycle, then every input       proved
                      level 6 against its copy with                     free, reset too
                      mutant 103
quantizer             ``amla_quantizer``                   every state  none                                             proved
lane                  ``amla_lane``                        every state  none                                             proved
====================  ===================================  ===========  ===============================================  ========

Each proof is run on planted changes (``make 1g6-proofs-selftest`` and
``make 1g6-register-equivalence-selftest``), and every planted change in
the merge control, the memory stages, the builder, the quantizer and the
lane ends in a counterexample. A read address that ignores the link on the
read data fails at the 15th cycle at levels 5, 6 and 7 and at 8 rows,
because a chunk's last entry ends a run early and short runs reach the
reads that follow a link within a few cycles. The stage at 4 rows passes
that change, as it must: it holds at most five entries, which its window
and held registers take, so it never writes its memory. The self-test
proves this (``sort_stage_memory_2_unwritten``, unbounded, with a free
compare result), and the same check ends in a counterexample at 8 rows.
That proof takes 13 to 23 minutes, so the self-test runs in
``make signoff`` and not in CI.

In the data-independent proofs the key bits are held at zero in the netlist
rather than assumed, so that they drop out of the memories and the window
registers. The memory stages of levels 5 to 7 have no unbounded proof. Each
added cycle of the bound about doubles its time (in scratch runs at level 5,
the prover reached 17 cycles after 71 s and 20 cycles after 677 s), and
property-directed runs of levels 5 to 7 and of
the reduced stages gave no verdict in 15 to 25 minutes. The testbench runs,
which fill every stage, and sign-off's comparison of the netlists with the
speed grade's RTL stand beside them.

The compare results that both copies of a memory stage share are sound
only if no logic other than the compare reads the key bits, which is read
from the RTL. Every register and memory word starts at zero in both copies,
and only the survivor proof below resets in the middle of traffic.

Coverage and mutants are the level's own. The whole run covers 100% of
lines and 97.2% of branches, and catches 29 of 30 mutants and 19 of 20
control mutants. Two mutants survive:

* Mutant 103 loses the reset of sorter stage 6's ``second_pending``. After
  a one-cycle reset the register can still be set for one cycle, while
  nothing is written, and it then loads ``second_row`` from the read data.
  That row is dead until the write of the second entry sets it, and the
  first row and the read address that it can reach are dead in the same
  way. The survivor proof (``survivor_103`` in ``make 1g6-proofs``) proves
  stage 6 with the mutant equal to stage 6 without it, unbounded, by
  induction over 8 cycles with relational lemmas, for every input and every
  reset after the first cycle. It runs in under a minute, and a planted change
  of the window ends in a counterexample.
* Mutant 24 reads record buffer 1's box memory on every cycle in which it
  is not written, as A0's listed survivor does. The cause is read from the
  RTL and not proved.

A core reset sweep (``tests/1g6``, ``make 1g6-reset-sweep``) runs beside
the locked testbench as an extra bench: ``rst_n`` falls for one to three
cycles at edges spread over a chunk, its sort and its build, and the next
two chunks must build exactly. It passes on the speed grade's and the
released RTL and catches a planted lost reset of a sorter stage's written
count, but none of its resets lands while stage 6 waits on a link, so it
does not reach survivor 103, which the survivor proof shows no input can
tell apart.
