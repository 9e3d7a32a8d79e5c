Whole sign-off of A0 under the corrected limits
===============================================

This run took the A0 layout through the whole sign-off in both modes,
``func`` and ``shift``, at the slow, typical and fast corners, with the
locked limits copied unchanged and an empty ``signoff/pending``:

.. code-block:: text

   signoff run signoff/amla_bvh.toml --record --out build/signoff/a0-4

It ran at commit ``76209db`` on a fresh build of the layout: ``make a0``
rebuilt synthesis, placement, the clock trees and routing from the committed
files, and gave the same database, DEF, netlist and parasitics as
``route-7`` (``a0_database.rst``). The RTL is that of commit ``360e8eb``, the
A0 flow that of commit ``bd33779`` (later flow commits add the B0 stage and
the hand-off and leave the A0 database as it was), and the configuration
that of commit ``12ae378``, with the limits of commit ``b98d2bd``. The run
read ``build/flow/final.def``, ``build/flow/final.gds``, the synthesized
netlist and the A0 hand-off views. It took 27 minutes, most of it in the
audit of the constraints, and renewed the run record ``runs/signoff.csv``,
whose 16 figures came out as before.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS amla_bvh: 29 passed; not applicable: frozen, antenna, levels, faults, record

``frozen`` has nothing to judge in A0, ``antenna`` has no rules in this kit,
``levels`` has no hardened block below the top, the configuration lists no
project fault, and ``record`` writes the figures on a ``--record`` run
instead of comparing them. No check was left out.

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
goals                 pass    956 triangles per kcycle (at least 950); die 26,237 um2
                              (at most 26,237)
slack                 pass    36 of 36; setup +24.8 ps at SS, hold +8.7 ps at FF (``func``)
clocks                pass    16 of 16; skew 16.6 ps, port skew 7.0 ps, clock slew 42.2 ps
electrical            pass    13 of 13; worst slew 102.9 ps at SS (``hold16917/Y``), limit 140
ir                    pass    1.31% of VSS (9.2 mV), 1.15% of VDD (8.1 mV)
power                 pass    127.5 mW on the workload run at TT, 78.7 mW of it in memories
drc                   pass    no marker outside the 14 rules that stock blocks break,
                              58 windows of 286
lvs, routing          pass    7 and 6 items; no router violation, 0 of 90,645 nets open
rtl, equiv            pass    7 and 6 items
gatesim               pass    22 of 22; every run on both netlists
bench, coverage       pass    15 items; 100% of lines, 97.1% of branches
mutants               pass    29 of 30 (96.7%), control 19 of 20 (95%)
sdc, constrained      pass    23 and 19 items; 68,522 endpoints timed, none excepted
exceptions            pass    3 items, 2 exceptions
rebuilt               pass    the committed LEF and both Liberty views equal rebuilt ones
size, design          pass    73,876 cells of the 160,000 planned
====================  ======  ==============================================================

The worst setup path runs inside the quantizer, from
``u_quantizer.grid_cell[2][1]`` to ``u_quantizer.cell_sum[2][10]``, and the
worst hold end at the fast corner is a decode register behind
``u_quantizer.chunk_exponent[4]``. The worst output hold is +42.0 ps, to
``scan_out[0]``.

Notes
-----

The command reported these limits of its own judgement, which stand as
written:

* Paths through the memories are estimates, since their timing views are
  typical only, and their power is what Liberty and the limits state.
* The drc deck ran on 58 of the die's 286 windows, drawn by the run's seed,
  so less than the whole die was checked in this run.
* ``rtl`` rests 26 of its 51,170 compare points, all in the builder's
  lookahead increments, on 20,000 random cycles instead of a proof. The
  project's own equivalence proof of the routed netlist
  (``make equivalence-final``) is complete, register by register, with
  ``scan_en`` held at 0.
* ``mutants`` left the same two survivors as ``signoff-3``, whose record
  says why neither can reach a port.
* The activity for power comes from a run without cell delays, so glitch
  power is left out.

Slack by unit and port group
----------------------------

The tables below are copied from ``unit_slack_a0.rst``, which
``make unit-slack-a0`` writes from the same routed database and parasitics.
They come from the router's timer, not from the sign-off command: its worst
setup (+20.7 ps) and hold (+8.8 ps) lie within 5 ps of sign-off's, and that
file says how units and port groups are drawn and how outputs are timed.
Each row gives the worst setup and hold slack of one unit's endpoints, or of
the paths at one port group, and how many lie within 20 ps of their limit.

func, SS
~~~~~~~~

=================  =====  =================  ==========  =========  =========
Group              Pins   Setup (ps)         Setup < 20  Hold (ps)  Hold < 20
=================  =====  =================  ==========  =========  =========
quantizer          3928   +20.7              0           +24.7      0
sorter             7090   +35.0              0           +15.6      1
record store       226    +134.4 (estimate)  0           +33.6      0
builder            11294  +23.5              0           +22.0      0
encoder            1950   +31.0              0           +21.5      0
node arbiter       2246   +93.4              0           +24.2      0
register block     2940   +118.3             0           +27.9      0
other              3987   +27.9              0           +26.7      0
triangle inputs    325    +42.9              0           +57.6      0
triangle outputs   1      +184.7             0           +117.0     0
node inputs        1      +93.4              0           +53.9      0
node outputs       545    +128.1             0           +58.6      0
AXI4-Lite inputs   61     +502.9             0           +27.9      0
AXI4-Lite outputs  37     +343.9             0           +80.2      0
irq                1      +879.5             0           +88.3      0
reset              2      +99.4              0           +52.7      0
scan inputs        16     +118.3             0           +69.2      0
scan outputs       16     +151.0             0           +72.8      0
=================  =====  =================  ==========  =========  =========

func, FF
~~~~~~~~

=================  =====  =================  ==========  ================  =========
Group              Pins   Setup (ps)         Setup < 20  Hold (ps)         Hold < 20
=================  =====  =================  ==========  ================  =========
quantizer          3928   +255.9             0           +8.8              600
sorter             7090   +318.9             0           +9.7              1402
record store       226    +360.9 (estimate)  0           +14.8 (estimate)  23
builder            11294  +309.6             0           +9.6              1370
encoder            1950   +304.4 (estimate)  0           +10.8             341
node arbiter       2246   +210.4             0           +9.7              631
register block     2940   +250.5             0           +10.1             201
other              3987   +212.4             0           +10.2             725
triangle inputs    325    +212.4             0           +25.2             0
triangle outputs   1      +286.7             0           +63.0             0
node inputs        1      +210.4             0           +25.8             0
node outputs       545    +248.4             0           +24.5             0
AXI4-Lite inputs   61     +592.0             0           +10.1             40
AXI4-Lite outputs  37     +509.4             0           +40.5             0
irq                1      +944.8             0           +44.2             0
reset              2      +242.9             0           +18.2             1
scan inputs        16     +250.3             0           +23.4             0
scan outputs       16     +267.3             0           +23.0             0
=================  =====  =================  ==========  ================  =========

shift, SS
~~~~~~~~~

=================  =====  ==================  ==========  =========  =========
Group              Pins   Setup (ps)          Setup < 20  Hold (ps)  Hold < 20
=================  =====  ==================  ==========  =========  =========
quantizer          3928   +6709.4             0           +24.7      0
sorter             7090   +9321.0             0           +15.6      1
record store       226    +9420.4 (estimate)  0           +33.6      0
builder            11294  +9309.5             0           +22.0      0
encoder            1950   +9317.0             0           +21.5      0
node arbiter       2246   +6699.4             0           +24.2      0
register block     2940   +6689.3             0           +27.9      0
other              3987   +6613.9             0           +26.7      0
triangle inputs    325    +6613.9             0           +57.6      0
triangle outputs   1      +6755.7             0           +117.0     0
node inputs        1      +6699.4             0           +53.9      0
node outputs       545    +6734.1             0           +58.6      0
AXI4-Lite inputs   61     +6789.9             0           +27.9      0
AXI4-Lite outputs  37     +6630.9             0           +80.2      0
irq                1      +6841.5             0           +88.3      0
reset              2      +6670.4             0           +52.7      0
scan inputs        16     +6689.3             0           +69.2      0
scan outputs       16     +6722.0             0           +72.8      0
=================  =====  ==================  ==========  =========  =========

shift, FF
~~~~~~~~~

=================  =====  ==================  ==========  ================  =========
Group              Pins   Setup (ps)          Setup < 20  Hold (ps)         Hold < 20
=================  =====  ==================  ==========  ================  =========
quantizer          3928   +6826.9             0           +8.8              600
sorter             7090   +9604.9             0           +9.7              1402
record store       226    +9646.9 (estimate)  0           +14.8 (estimate)  23
builder            11294  +9595.6             0           +9.6              1370
encoder            1950   +9590.4 (estimate)  0           +10.8             341
node arbiter       2246   +6816.4             0           +9.7              631
register block     2940   +6821.5             0           +10.1             201
other              3987   +6783.4             0           +10.2             725
triangle inputs    325    +6783.4             0           +25.3             0
triangle outputs   1      +6857.7             0           +63.0             0
node inputs        1      +6816.4             0           +25.9             0
node outputs       545    +6854.4             0           +24.5             0
AXI4-Lite inputs   61     +6879.0             0           +10.1             40
AXI4-Lite outputs  37     +6796.4             0           +40.5             0
irq                1      +6906.8             0           +44.2             0
reset              2      +6813.9             0           +18.2             1
scan inputs        16     +6821.3             0           +23.4             0
scan outputs       16     +6838.3             0           +23.0             0
=================  =====  ==================  ==========  ================  =========

At the slow corner no endpoint is within 20 ps of its setup limit; the
quantizer (+20.7 ps) and the builder (+23.5 ps) come nearest. At the fast
corner 5,293 endpoints hold by less than 20 ps, spread over every unit, and
the AXI4-Lite inputs have the least margin of the port groups (+10.1 ps).
With B0's 5 ps more hold uncertainty these are the endpoints that move
nearest their limit; none goes below it (``b0.rst``).
