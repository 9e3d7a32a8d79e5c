First sign-off
==============

This run took ``route-3`` (``runs/route.rst``) through the whole sign-off
with ``signoff run signoff/amla_bvh.toml --out build/signoff/full``. It read
``build/flow/final.def``, ``build/flow/final.gds`` and the synthesized
netlist, with the configuration unchanged. Synthesis wrote a new netlist
from an RTL change half an hour into the run, so the checks that read the
synthesized netlist late may have seen that one.

Verdict
-------

The run took 72 minutes, most of them in the audit of the constraints,
and ended as below. 15 checks passed, 14 failed or could not run, and 5
did not apply.

.. code-block:: text

   SIGNOFF FAIL amla_bvh (not signed off): 15 passed; failed: bench, coverage,
   mutants, gatesim, equiv, rtl, structure, crossings, power, ir, drc,
   parasitics, goals, record

================================  ======  ==========================================================
Check                             Result  Figure or cause
================================  ======  ==========================================================
slack                             pass    36 of 36; setup +16.4 ps, hold +9.2 ps
clocks                            pass    16 of 16; skew 17.0 ps, port skew 6.4 ps, slew 40.0 ps
electrical                        pass    13 of 13; worst slew 110 ps against 140
sdc, constrained, exceptions      pass    23, 19 and 3 items
routing, lvs                      pass    6 and 7 items; no router violation
placement, grid, macros           pass    4, 7 and 23 items
lock, design, size, corners       pass    73,712 of 160,000 cells
drc                               fail    30 markers of M6.W.2 on 58 of 286 windows
parasitics                        fail    108 nets of the ``node_ready`` trees without parasitics
rtl, structure                    error   netlist from the layout does not read back
crossings, equiv                  error   netlist from the layout does not read back
power, ir                         error   netlist from the layout does not read back
gatesim                           fail    0 of 12 runs; layout netlist unread, synthesis runs fail
bench, mutants                    error   testbench does not compile
coverage                          error   1 of 2; testbench does not compile
goals                             error   no ``bench_triangles_per_kcycle`` without the bench
record                            error   ``runs/signoff.csv`` has no row for the design
================================  ======  ==========================================================

Causes
------

Every check that reads a netlist written from the layout stopped on the
same line. The buffer trees behind ``node_ready`` name each net after the
buffer that drives it, so 109 nets share their name with an instance, which
Verilog does not allow:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 39 s
           error run: yosys exited with 1: .../layout/final.v:427279: ERROR: Cannot add
           cell `\node_ready_tree_0_0_0' because a signal with the same name was
           already created at .../layout/final.v:88897.7-88897.28!

The same names left 108 nets of those trees without parasitics at every
corner. From ``route-4`` on, the final report renames every such net
(``flow/final_names.tcl``) before it writes the final views. The trees
themselves are built in ``flow/ready_tree.tcl`` at placement, which should
name its nets apart too, because the placed DEF that CI hands to the early
sign-off has the same fault.

The drc check found 30 markers of one rule that stock blocks do not break,
on 58 of the die's 286 windows:

.. code-block:: text

   fail rule/M6.W.2: 30 of 'Max. vertical width of M6 : 640nm' at (65.16, 46.26),
   (67.08, 46.26), (69.00, 46.26) and 27 more

Each marker is an M6 shape 54 nm wide and 990 nm tall over a memory, where a
via stack joins an M5 strap of the memory grid to an M8 strap 1.0 um wide.
The stacks over every memory are alike, so the other windows hold many
more. The memory grid in ``flow/pdn.tcl`` needs M8 straps at most 0.64 um
wide over the memories, or its M5 to M8 connection limited to the cut rows
that fit in 0.64 um, and then a new floorplan. The flow's own checks do not
see the rule.

The bench, coverage and mutants checks stopped in the C++ compile of the
testbench, in a function of the working copy of ``tb/amla_bvh_tb.sv`` that
was being changed at the time. The gate-level simulation of the synthesized
netlist failed every run from an all-ones start (``line address ffffffff is
not 64-byte aligned`` at the first edge), and ``tags`` also from three
random starts.

Timing
------

Sign-off's timing agrees with the flow's to within 4 ps:

==========================  ===========  ==========
Figure                      Flow         Sign-off
==========================  ===========  ==========
Setup, func, slow corner    +12.6 ps     +16.4 ps
Hold, func, fast corner     +9.6 ps      +9.2 ps
Setup, shift, slow corner   --           +6,612 ps
Hold, shift, fast corner    --           +9.2 ps
Largest signal slew         --           110 ps (limit 140)
==========================  ===========  ==========

The record check wants a row for this design in ``runs/signoff.csv``,
which a run with ``--record`` writes once the design passes. The goals
check needs the workload run of the testbench.

Follow-up on route-4
--------------------

``route-4`` carries the renamed nets. A partial run on it
(``--only rtl,structure,crossings,equiv,parasitics,slack,electrical --out
build/signoff/timing``) shows that the netlist now reads back:

============  ======  =========================================================
Check         Result  Figure or cause
============  ======  =========================================================
equiv         pass    6 of 6, with ``scan_en`` at 0 and the scan outputs left out
crossings     pass    2 of 2
parasitics    pass    3 of 3
slack         pass    36 of 36
structure     fail    5 constant outputs and 329 unread inputs not allowed
electrical    fail    ``node_ready`` meets logic with no buffer between
============  ======  =========================================================

The constant outputs are ``s_axi_bresp``, ``s_axi_rresp`` and ``tri1_ready``,
and the unread inputs the low AXI address bits and the ports of the second
triangle slot, which the one-lane build leaves unused. The configuration
has no ``[[allow]]`` entries for them. In ``route-4`` the repair after the
tree moved a gate (``_079300_``) onto the ``node_ready`` net beside the
buffer that ``flow/ready_tree.tcl`` leaves there, which ``route-3`` did not
have.

Not checked
-----------

The power and IR drop checks, equivalence, the RTL and structure checks and
the crossings did not run to an answer, for the netlist fault above. The
drc deck saw a fifth of the die. Paths into and out of the memories rest on
typical-only views and are estimates.
