Whole sign-off of the lane at Release 1.1
=========================================

This run took the routed lane of ``lane-4`` (``lane.rst``) through the whole
sign-off of the lane level again, in ``func`` and ``shift`` at the slow,
typical and fast corners, with the lane's own testbench as an extra bench
beside the locked top-level bench, after the lane's mutant row became a tool
item:

.. code-block:: text

   signoff run signoff/amla_lane.toml -j 4 --record --out build/signoff/lane

It ran with sign-off version 1.6d at commit ``76e4307`` and read
``build/lane/flow/final.def`` (SHA-256 ``915210ff``) and the GDS streamed
without dates (``0fa0422c``), both ``lane-4``'s byte for byte, and the same
RTL as ``signoff-lane-3``. It took 31 minutes. The 16 figures it wrote to
``runs/signoff.csv`` equal those of ``signoff-lane-3``, so the file is
unchanged.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN amla_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 1852 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The verdict and every figure are those of ``signoff-lane-3``. The draw over
all modules keeps its five survivors (0, 4, 6, 18 and 27), and the control
draw passes with 18 of 20.

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
slack                 pass    36 of 36; setup +19.2 ps at SS, hold +7.5 ps at FF and
                              +19.9 ps at SS, with 10 ps of hold uncertainty
clocks                pass    skew 13.3 ps, port skew 6.9 ps, clock slew 44.4 ps, mean
                              insertion 224.0 ps at SS and 143.6 ps at FF
ir                    pass    1.31% (9.19 mV) worst rail, limit 1.5%, fed over the 65 M9
                              strap pins
power                 pass    123.3 mW on the workload run at TT, 78.6 mW of it in memories
                              (estimate)
drc                   pass    no marker outside the rules that stock blocks break,
                              51 windows of 252
lvs, routing          pass    7 and 6 items; no router violation
rtl, equiv            pass    7 and 6 items, scan outputs left out with ``scan_en`` at 0
gatesim               pass    24 of 24; every run on both netlists
bench, coverage       pass    15 and 3 items; 1,916 triangles per kcycle, 100% of lines,
                              97.1% of branches
mutants               open    25 of 30 (83.3%, at least 85%), control 18 of 20 (90%)
rebuilt, macros       pass    3 and 23 items; the committed abstract and both Liberty views
                              equal the built ones
====================  ======  ==============================================================

Mutants
-------

The run's own words on survivors 4 and 18 are these notes, and
``mutants.csv`` marks both ``survived``:

.. code-block:: text

   survivor 4 (all): ../../var/cache/amla-bvh/dual/rtl/amla_builder.sv:372: u_builder.leaf_item_closed inverted in 'end else if (advance) begin', in the logic of u_builder.leaf_item_closed
   survivor 18 (all): ../../var/cache/amla-bvh/dual/rtl/amla_sram_256x32.sv:11: u_record_store.g_buffer[1].u_id.enable stuck at 1 at pin ce_in of u_record_store.g_buffer[1].u_id.u_macro

Its set-aside analysis of each ran under ``prlimit --cpu=27``:
``mutants/proofs/spread4.log`` is empty, and ``spread18.log`` stops at
frame 30 of ABC's PDR after 23.1 s; neither gives a verdict. The row in
``signoff/pending`` is therefore a tool item, with the cause corrected:
neither survivor acts only while the lane's clock is stopped (Verification,
section Lane survivors, which also gives the project's own proofs
that stand in).
