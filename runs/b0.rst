B0 repair on the routed A0 database
====================================

``make b0`` took the routed A0 database (``runs/a0_database.rst``) and its
parasitics through the scripted B0 stage: the measure of the B0 misses in
both modes at the slow and fast corners (``flow/eco_measure.tcl``), the
repair (``flow/eco_b0.tcl``), the incremental route, fill, and the flow's
final report and GDS steps. It ran on the B0 constraints, which add 10 ps of
hold uncertainty on both clocks (35 ps on the crossings), a 100 ps transition
limit on signal nets and 80 ps on clock nets to the A0 constraints. The
whole stage takes about a minute and a half on eight threads, and two
builds from the same A0 database, on two machines, gave the same B0 database, DEF and netlist
(``handoff/b0/MANIFEST.rst``).

Starting figures
----------------

The measure reads the A0 database with the B0 constraints and the flow's own
extraction at each corner. A region is ``north`` within 10.8 um of the north
edge (the pin band, where the node bus meets both triangle buses),
``macro_row`` below the memories' top edge plus the 14 um channel, ``core``
elsewhere, and ``port`` for a pin of the block.

=============================  ==================  ==================
Figure                         func                shift
=============================  ==================  ==================
Hold endpoints below 0, SS     0 (worst +10.6 ps)  0 (worst +10.6 ps)
Hold endpoints below 0, FF     0 (worst +3.8 ps)   0 (worst +3.8 ps)
Setup, SS                      +16.8 ps            +6,616.9 ps
Pins above 100 ps              40 (worst 103.7)    40 (worst 103.7)
=============================  ==================  ==================

===================  =========  =====  =========  ====  ======
Class                macro_row  north  core       port  Total
===================  =========  =====  =========  ====  ======
Hold buffers         40         0      0          0     40
Port nets            0          0      0          0     0
Sorter flop to flop  0          0      0          0     0
Scan inputs          0          0      0          0     0
Others               0          0      0          0     0
===================  =========  =====  =========  ====  ======

The table counts pins above 100 ps. No hold endpoint was below 0 in any
class or region. The 40 slow pins are the outputs of A0 hold buffers
(``HB*xp67`` delay cells, ``hold16917/Y`` the worst) that drive the write
data inputs of the memories in the south row: the sorter's stage memories
and the encoder's memories. A0 put these delay cells there for the memories'
hold time, and at the slow corner their weak outputs reach up to 103.7 ps at
the memory pin.

The misses expected at the north edge, where the node bus crosses both
triangle buses, and on the sorter's short flop-to-flop paths did not
appear. The north region's hold ends had at least 10 ps to spare at the fast
corner after the 10 ps uncertainty, and no sorter flop-to-flop end was below
0. The slack tables by unit (``runs/unit_slack_a0.rst``) give the margin of
each unit.

Repair
------

The script holds every clock net with its driver and loads, every register,
clock gate and memory, and the A0 hold buffers (so that a slow net behind
one is buffered rather than resized). It repairs transition first, with a
margin of 3%, then hold with a margin of 2 ps, in two rounds, legalizes with
unchanged cells locked and at most 2 um of displacement, destroys the wires
of the changed nets and routes them again incrementally.

================================  ==========================================
Figure                            B0
================================  ==========================================
Cells added                       286 ``BUFx2_ASAP7_75t_L`` on the 40 nets'
                                  loads (0.32% of 88,804; bound 3,552)
Cells resized                     0
Cells removed                     0
Cells moved                       4, by 0.054 um each
Hold buffer area                  274.5 um2, 2.07% of the cell area
Nets routed again                 572 in the repair, 587 against A0
Router violations                 0 (21 after the first pass)
Hold endpoints below 0            0 in both modes at SS and FF
Worst hold, FF                    +3.8 ps
Pins above 100 ps                 0 (worst 98.0 ps, ``hold16678/Y``)
Setup, SS                         +16.8 ps
================================  ==========================================

The repair found no hold miss to mend. Legalization moved no cell; the four
moves of 0.054 um (one site) came in the detailed route, beside the east end
of the memory row, and are within the 2 um rule. The ECO note
(``handoff/b0/eco_note.rst``, ``make eco-report``) lists every added and
moved cell and holds the change to the rules. The figures after the repair
come from ``make b0-measure`` on the B0 database and its own extraction.
