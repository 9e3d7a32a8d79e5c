Sorter
======

``amla_sorter`` sorts each chunk's (key, index) pairs into ascending
``{key, index}`` order. Because the index is unique within a chunk, the order
is total and equal keys keep their arrival order. The sorter runs on the
lane's gated clock and has no stall input. It takes one entry every cycle that
``in_valid`` is high, with idle cycles anywhere, and sends chunks out whole and
in arrival order.

=============  =====  =====  =====================================================
Port           Dir    Bits   Meaning
=============  =====  =====  =====================================================
``clk``        in     1      lane clock (``lane_clk``)
``reset``      in     1      synchronous, active high
``in_valid``   in     1      an entry arrives
``in_key``     in     30     Morton key
``in_index``   in     8      arrival index within the chunk
``in_last``    in     1      last entry of the chunk (1 to 256 entries)
``out_valid``  out    1      a sorted entry leaves
``out_key``    out    30     key
``out_index``  out    8      index
``out_last``   out    1      last entry of the chunk
=============  =====  =====  =====================================================

All outputs come straight from registers.

Stages
------

An input register feeds eight merge stages in a chain. Stage ``s`` counts the
entries of each chunk from its first one and sees them as runs of ``L = 2**s``.
Run ``2m`` goes to queue A and run ``2m + 1`` to queue B, and the stage merges
each such pair into one run of ``2L`` on its output. The chunk's last entry
closes the run it falls in. If that run is an A run, the pair has no B run and
the stage sends the A run on as it is.

========  ======  ===========================================  ========  ==========
Stage     ``L``   Queues                                       Room      Latency
========  ======  ===========================================  ========  ==========
0 to 4    1-16    register slots (``amla_sort_stage``)         L + 1     L + 2
5         32      32x46 memory (``amla_sort_stage_memory``)    32 rows   34
6         64      64x64 memory                                 64 rows   66
7         128     128x64 memory                                128 rows  130
========  ======  ===========================================  ========  ==========

The latency column is the delay, in cycles, from an entry's arrival at the
stage to the departure of the same position of the merged stream when the
input has no gaps. A full chunk leaves the last stage 17 cycles after its last
entry enters: one for the input register and two for each stage.

Entries inside a stage carry 40 bits: key, index, the chunk-end flag and a
run-end flag that marks the last entry of each run.

Merge control
~~~~~~~~~~~~~

``amla_sort_control`` is shared by both kinds of stage. Every cycle it
compares the two queue heads, both held in registers, and pops the smaller
into the stage's output register. A pair ends when both runs have given their
run-end entries, and ``out_last`` is set on the pair's last entry if either run
held the chunk's end.

The stage must not pop an A entry until it knows whether a B run exists. It
knows that B exists when a B run has begun to arrive, and that B does not exist
when an A run has ended with the chunk. Both facts are counted at the input.
The count comparison is kept in a register, so it stays out of the one-cycle
compare and select loop.

A stage never holds more than ``L + 1`` entries. The merge stalls only while
the pair being merged waits for its B run or for its chunk end, and at that
time the stage holds at most the A run, so one arrival brings it to ``L + 1``.
In every other cycle an entry leaves for each one that arrives. This bound
also shows that a single-run pair has always left before a later pair's B run
can arrive.

Register stages
~~~~~~~~~~~~~~~

Stages 0 to 4 keep both queues in one array of ``L + 1`` slots. Queue A grows
up from slot 0 and queue B down from the top slot, so both heads stay in fixed
registers. A pop shifts its queue one slot towards its head, and an arrival is
written behind the queue's last entry.

Memory stages
~~~~~~~~~~~~~

In stages 5 to 7 each queue is a linked list in the stage's memory, framed by
registers:

=============  =================================================================
Part           Content
=============  =================================================================
Head           the first two entries (the second may still be on the read data)
Memory         written entries, each with the row of the entry after next
Held           the last two arrivals, each with its row, not yet written
=============  =================================================================

Each written entry links to the row of the entry after next, so that the two
halves of a queue form two chains. When a queue pops, the stage reads the row
of its first written entry, which is always in a register. The link returned
by that read gives the address for two reads later, so the queue can pop in
every cycle while the read address comes from a register and the memory
output goes straight into the head registers.

An arrival is held until its queue's next-but-one arrival is given a row,
because only then is its link known. It is then written. When a queue runs
short and its next entries are still held, the head takes them from the held
registers directly. A queue that has nothing beyond its head registers takes
arrivals straight into them, which keeps the stage latency at two cycles.

Rows are taken from a free-row bitmap, one bit a row. An arrival that is held
takes the lowest free row, and a row is returned when it is read or when its
entry goes to the head without being written. Rows that are freed during an
input gap therefore stay available. Whenever a queue has entries in the
memory, its two head registers are full, so the memory holds at most
``L - 1`` entries and an arrival always finds a free row.

Short chunks
------------

A stage whose runs are at least as long as the chunk sees the chunk as a
single A run and waits for its last entry before it knows that no B run
follows. For a chunk of ``n`` entries fed without gaps, the first sorted entry
leaves ``17 + sum(min(2**s, n - 1)) - (n - 1)`` cycles after the chunk's last
entry, summed over ``s`` from 0 to 7. Within a chunk the output has no gaps,
whatever the chunk's length.

=======  ===========
Entries  Latency
=======  ===========
1        17
2        24
8        52
32       110
64       143
100      144
128      144
129      144
200      73
256      17
=======  ===========

A chunk that has idle cycles inside it still sorts correctly, but its output
can then have gaps.

Verification
------------

The unit testbench ``tests/unit/sorter/amla_sorter_tb.sv`` drives random,
sorted, reverse-sorted, all-equal, few-key and sawtooth chunks of every length
class, back to back and with every gap from 0 to 20 cycles, with idle cycles
inside chunks, and with a reset in the middle of a chunk. It checks every
entry against a sorted copy, the ``out_last`` flags, that a chunk fed without
gaps leaves without gaps, that a full chunk leaves within 22 cycles of its last
entry, and the short-chunk latencies above. Sorted chunks make one run win 128
times in a row in stage 7, and full chunks 13 idle cycles apart reuse rows that
were freed during the gap. Run it with::

    tests/unit/sorter/run.py --seed 1

The script runs the simulator named in ``tools/`` and then builds and runs the
same testbench in Verilator.

Synthesis
---------

A trial synthesis of the sorter alone, at the slow corner with LVT cells and
the 10% derate on the memories, gave the figures below. The memory views are
typical only, so the memory paths are estimates.

=========================================  ====================================
Figure                                     Value
=========================================  ====================================
Cells (area build)                         15,872, of them 3,455 flip-flops
Worst path, compare loop of stage 4        +83 ps slack, no wire load
Memory read data to head register          +282 ps slack
Compare to memory read address             +183 ps slack, before hold buffers
=========================================  ====================================

Every flip-flop is a ``DFFHQN`` with an inverter to keep its polarity, so
storage costs about three cells a bit. The register stages hold 36 slots of 40
bits and the memory stages 8 entries each in head and held registers.
