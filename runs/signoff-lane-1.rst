Whole sign-off of the lane
==========================

This run took the routed lane of ``lane-3`` (``lane.rst``) through the whole
sign-off of the lane level, in both modes, ``func`` and ``shift``, at the
slow, typical and fast corners, against the locked lane limits and the port
budgets of its own configuration:

.. code-block:: text

   signoff run signoff/amla_lane.toml --record --out build/signoff/lane-1

It ran at commit ``01bb9b8`` with 4 jobs on 8 cores, and read
``build/lane/flow/final.def`` and ``build/lane/flow/final.gds``, which the
flow of commit ``cbc7a4b`` built from the derivative's RTL of commit
``73a39eb``, the lane's synthesized netlist as the netlist of record, and
the hand-off views of commit ``7d7b06b``. The lane is tested where it
stands, as lane 0 of the two-lane top in the locked testbench. It took 35
minutes and at most 14.4 GB, and added the lane's figures to
``runs/signoff.csv`` under ``amla_lane``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL amla_lane (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, levels, goals, faults, record
   FAIL  mutants      1 of 2 items passed, 2077 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Every layout, timing, logic and deck check passed. The one miss is in the
function part: the locked top-level bench runs pass with five of the 30
mutants drawn over all of the lane's modules in place, one more than the
limit allows. The control draw passed with 17 of 20.

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
slack                 pass    36 of 36; setup +21.8 ps at SS (``claim_busy`` to
                              ``skid_busy[0]``), hold +8.0 ps at FF and +29.5 ps at SS, with
                              10 ps of hold uncertainty; outputs +47.9 ps (``head_valid``)
clocks                pass    skew 11.0 ps, port skew 6.2 ps of 35.7, clock slew 37.4 ps at TT,
                              mean insertion 233.5 ps at SS and 150.4 ps at FF
electrical            pass    worst slew 89.3 ps at SS, limit 100; no capacitance over
ir                    pass    1.31% of VSS (9.19 mV), 1.15% of VDD (8.04 mV), limit 1.5%,
                              fed over the 65 M9 strap pins
power                 pass    123.4 mW on the workload run at TT, 78.6 mW of it in memories
                              (estimate)
drc                   pass    no marker outside the 14 rules that stock blocks break,
                              51 windows of 252
lvs, routing          pass    7 and 6 items; no router violation, 0 of 91,484 nets open
rtl, equiv            pass    7 and 6 items, scan outputs left out with ``scan_en`` at 0
gatesim               pass    22 of 22; every run on both netlists
bench, coverage       pass    14 and 3 items; 1,916 triangles per kcycle, 100% of lines,
                              97.1% of branches
mutants               fail    25 of 30 (83.3%, at least 85%), control 17 of 20 (85%)
sdc, constrained      pass    22 and 19 items; 60,092 endpoints timed, none excepted
structure, crossings  pass    6 and 2 items
rebuilt               pass    the committed abstract and both Liberty views equal the built
                              ones
====================  ======  ==============================================================

Against the router's timer at the end of ``lane-3`` (+19.6 ps of setup,
+8.4 ps of hold), sign-off read setup 2.2 ps better and hold 0.4 ps worse.
The worst setup end is the claim into the port queue, whose pin stands at
the north end of the inner edge, and the two round trips follow it at the
outputs. The lane's own checks (``make lane-own``) give the skew as 10.7 ps
at SS and 10.3 ps at FF over the registers alone.

Mutants
-------

The five survivors of the draw over all modules:

==  ===============================================================  ========================================
#   Mutant                                                           Where
==  ===============================================================  ========================================
0   bit 1 of the constant in ``item_count >= 4'd2`` inverted         builder lookahead, level 1 decision
4   ``leaf_item_closed`` inverted                                    builder, leaf items
6   ``first_row == row`` stuck at 1                                  builder's second row allocator
18  record buffer 1's ID memory enable stuck at 1                    record store
27  ``!port_first`` stuck at 0 in ``consume``                        lane port queue
==  ===============================================================  ========================================

Survivor 18 is of the class of A0's surviving mutant in record buffer 1's
box memory enable. Survivor 27 lets a first beat pass without waiting for
room (the term reads ``!port_first`` stuck at 0 with ``port_first`` forced
low, so ``consume`` ignores room for every beat). The top admits a first
triangle only within ``tri_room``, so room is always there when that term
matters, and no run of the top can show it. Each survivor
needs a test of its own, and the testbench is locked, so the miss stands in
``signoff/pending`` with its figure and cause. A run of that check alone
with the row in place (``--only mutants``, 5 minutes) drew the same 30
mutants and gave:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 319 s
   SIGNOFF PARTIAL amla_lane (not signed off): 0 passed; open: mutants; not run: lock, design, ...

The whole run would therefore end in SIGNOFF OPEN, and the lane is not
signed off until the five survivors are answered.

Notes
-----

The command's notes are those of A0's runs (typical-only memory views, 51
drc windows, activity without cell delays, black-box memories in lvs), and
these of the lane:

.. code-block:: text

   note: tested through a level above, as amla_bvh_tb.dut.g_lane[0].u_lane, amla_bvh_tb.dut.g_lane[1].u_lane
   note: compared only with scan_en = 0
   note: mode shift only shifts scan chains, and was not searched

The scan chains are not traced by the command. ``make lane-scan-sim-final``
flushed all seven on the routed netlist, and ``make lane-equivalence-final``
proved that netlist equal to the RTL register by register.
