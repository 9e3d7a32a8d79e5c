Whole sign-off of route-7
=========================

This run took ``route-7`` (``runs/route.rst``) through the whole sign-off in
both modes, ``func`` and ``shift``, at the slow, typical and fast corners:

.. code-block:: text

   signoff run signoff/amla_bvh.toml --out build/signoff/full --record

It read ``build/flow/final.def``, ``build/flow/final.gds`` and the
synthesized netlist of the frozen RTL, with the ``signoff/pending`` that commit
``cbe9a81`` holds. The memories' power is the specification's 3 mW for each
single-port and 2.5 mW for each two-port memory, beside what their Liberty
views state. The run took 74 minutes. The audit of the constraints (``sdc``,
``constrained``, ``exceptions`` and ``clocks``) ended last, 40 minutes
after every other check. It wrote the run record ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN amla_bvh (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults

The one miss is the throughput goal, which one lane cannot reach and which
``signoff/pending`` lists:

.. code-block:: text

   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_triangles_per_kcycle 956 (at least 1900)

The block is one flat level, so the timing of this run is its flat timing.
No check was left out. ``frozen`` and ``rebuilt`` have nothing to judge
before the B0 revision, ``antenna`` has no rules in this kit, ``levels``
has no hardened block below the top, and the configuration lists no
project fault.

After this run the ``reset_axi`` case changed, so that with one lane its
register-block reset falls inside a chunk (51 of 256 triangles taken), and
the testbench now fails the run if it does not. The checks that run the
testbench ran again on it and passed with the same figures:

.. code-block:: text

   signoff run signoff/amla_bvh.toml --only lock,design,bench,coverage,mutants,gatesim --record --out build/signoff/function-3
   PASS  bench        15 of 15 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 394 s
   PASS  gatesim      22 of 22 items passed, 448 s

Figures
-------

====================  ======  ============================================================
Check                 Result  Figure
====================  ======  ============================================================
slack                 pass    36 of 36; setup +24.8 ps at SS, hold +8.7 ps at FF (``func``)
clocks                pass    16 of 16; skew 16.6 ps, port skew 7.0 ps, clock slew 42.2 ps
electrical            pass    13 of 13; worst slew 102.9 ps at SS (``hold16917/Y``), limit 140
ir                    pass    1.31% of VSS (9.2 mV), 1.15% of VDD (8.1 mV)
power                 pass    127.5 mW on the workload run at TT, 78.7 mW of it in memories
drc                   pass    no marker outside the rules that stock blocks break, 58 windows
lvs, routing          pass    7 and 6 items; no router violation
rtl, equiv            pass    7 and 6 items
gatesim               pass    22 of 22; every run on both netlists
bench, coverage       pass    15 items; 100% of lines, 97.1% of branches
mutants               pass    29 of 30 (96.7%), control 19 of 20 (95%)
sdc, constrained      pass    23 and 19 items; 68,522 endpoints timed, none excepted
exceptions            pass    3 items, 2 exceptions
size, design          pass    73,876 cells of the 160,000 planned
====================  ======  ============================================================

The worst setup path runs inside the quantizer, from
``u_quantizer.grid_cell[2][1]`` to ``u_quantizer.cell_sum[2][10]``, and the
worst hold end is a decode register behind ``u_quantizer.chunk_exponent[4]``.
The worst signal slew, 102.9 ps, is on the output of a hold buffer, above
the 100 ps that B0 will allow.

Notes
-----

The command reported these limits of its own judgement, which stand as
written:

* Paths through the memories are estimates, since their timing views are
  typical only, and their power is what Liberty and the limits state.
* The drc deck ran on 58 of the die's 286 windows. Two more draws of 58
  windows each (``--seed 11`` and ``--seed 12``, ``--only drc``) passed as
  well. The three draws may share windows, so less than the whole die has
  been checked.
* ``rtl`` rests 26 of its 51,170 compare points, all in the builder's
  lookahead increments, on 20,000 random cycles instead of a proof. The
  project's own equivalence proof of the routed netlist
  (``make equivalence-final``) is complete, register by register, with
  ``scan_en`` held at 0.
* ``mutants`` left two survivors, and neither can reach a port. Both were
  rebuilt by hand in copies of the RTL and passed all eleven testbench runs,
  so no test was added. The reasons follow.

Surviving mutants
-----------------

Record buffer 1's box memory enabled every cycle (``amla_sram_256x64``, ``enable`` stuck at 1)
  A write still needs ``we_in``, and a read still finds the memory enabled
  at the same address, so the contents and every read are unchanged. The
  mutant only reloads the output at an edge with no access, where the
  original holds it. The builder captures the box one ``lane_clk`` edge
  after each read, and its pipeline moves on every such edge unless a
  non-last entry waits for the sorter inside a chunk
  (``advance = in_valid | ~(f1_valid & ~f1_last)``). The sorter emits a
  chunk's entries one a cycle once its first one leaves, and a lane stall
  stops ``lane_clk`` as a whole, so that edge never comes. Counters of such
  edges in a copy of the testbench stayed at 0 in all eleven runs.

Level 0 spill with its item valid stuck at 1 (``amla_builder_decision``)
  At level 0 the item count is the constant 1, so the mutant spills whenever
  eight slots are open. Level 0 stays open across a leaf only while digits
  9 to 1 of the keys agree, and equal keys form one leaf, so its leaves have
  rising, distinct digits 0, at most eight of them. The leaf that fills the
  eighth slot has digit 0 equal to 7, which closes the node, so eight slots
  are never open at level 0 and ``spill`` stays 0 in both designs. A probe
  of that state counted 0 in all eleven runs.

Both survivors rest on logic that the lane never uses: the builder's freeze
inside a chunk, and the spill and item-node decisions of level 0. The RTL is
frozen, so the logic stays and is listed as a weakness in the README.
