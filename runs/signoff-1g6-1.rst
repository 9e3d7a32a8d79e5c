Whole sign-off of the 1.60 GHz speed grade
==========================================

This run took the speed grade's layout through the whole sign-off in both
modes, ``func`` and ``shift``, at the slow, typical and fast corners,
against the speed grade's locked limits and its constraints:

.. code-block:: text

   signoff run signoff/amla_bvh_1g6.toml -j 4 --record --out build/signoff/1g6

It ran at commit ``7325dcb`` and read ``build/1g6/eco/amla_bvh_1g6.def``
(``eee4bf83``) and ``build/1g6/eco/amla_bvh_1g6.gds`` (``9cb9e707``), which
``make 1g6-eco`` built from the RTL of ``rtl/1g6`` at the same commit, the
synthesized netlist ``build/1g6/synth/amla_bvh.v`` and the hand-off views of
``handoff/1g6``. It took 37 minutes and added the figures of
``amla_bvh_1g6`` to ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS amla_bvh_1g6: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check has nothing to compare on the level's first recorded run.

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
goals                 pass    956 triangles per kcycle (at least 950); die 26,237 um2
                              (at most 26,237)
slack                 pass    36 of 36; setup +31.5 ps at SS, hold +7.8 ps at FF and
                              +22.5 ps at SS, with 10 ps of hold uncertainty
electrical            pass    worst slew 84.9 ps at SS (``scan_out[9]``), limit 100
clocks                pass    16 of 16; clock slew 45.5 ps at TT (limit 60), port skew
                              4.8 ps of ``clk`` at SS (limit 31.25)
ir                    pass    1.50% of VSS (10.5 mV), 1.31% of VDD (9.2 mV), at the
                              sorter's stage 5 memory
power                 pass    148.0 mW on the workload run at TT, 89.6 mW of it in memories
drc                   pass    no marker outside the 13 rules that stock blocks break,
                              58 windows of 286
lvs, routing          pass    7 and 6 items; no router violation, 0 of 102,172 nets open
rtl, equiv            pass    7 and 6 items
gatesim               pass    22 of 22; every run on both netlists
bench, coverage       pass    15 items; 100% of lines, 97.2% of branches
mutants               pass    29 of 30 (96.7%), control 19 of 20 (95%)
sdc, constrained      pass    23 and 19 items; 69,766 endpoints timed, none excepted
rebuilt               pass    the committed LEF, both Liberty views and the four SDC files
                              equal rebuilt ones
====================  ======  ==============================================================

The worst setup path runs from the builder job queue's read pointer
through the read multiplexer and the encoder's row release to the row
allocator's free bits (``u_jobs.read_pointer[2]`` to
``u_rows.g_memory[0].free[70]``), a path that the builder's change left as
it was. The worst hold end is an AXI4-Lite input, ``s_axi_awaddr[3]`` into
``u_regs.write_address[3]`` at FF, with 0 ps of minimum input delay.

Notes
-----

* The two survivors are record buffer 1's box memory enable stuck at 1
  (24, all) and the lost reset of stage 6's ``second_pending`` register in
  the sorter (103, control). Survivor 24 is the same kind as A0's listed
  survivor on that memory: the memory reads on every cycle, and the builder
  takes the word only into front stages that it leaves invalid. Survivor
  103 sits in the speed grade's new sorter logic. The register can only be
  wrong in the first cycle after a reset, and in that cycle it loads only a
  row register that is written again before it is read. Both causes are
  read from the RTL and not proved. The core reset sweep, an extra bench
  that counts for coverage and mutants in this run, does not catch 103
  either, because none of its resets lands while stage 6 waits on a link.
* The RTL comparison rests 18 of 52,103 compare points on random
  simulation (the builder lookahead's ``increments``). The routed netlist
  is proved equal to the speed grade's RTL by ``make 1g6-equivalence-final``.
* The drc deck checked 58 of the die's 286 windows.
* The memories have typical views only, so their paths, power and drop are
  estimates.
