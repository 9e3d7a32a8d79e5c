Whole sign-off of B0
====================

This run took the B0 layout (``b0-1``, ``b0.rst``) through the whole
sign-off in both modes, ``func`` and ``shift``, at the slow, typical and
fast corners, against the locked limits and the B0 constraints:

.. code-block:: text

   signoff run signoff/amla_bvh_b0.toml --record --out build/signoff/b0-1

It ran at commit ``76209db`` and read ``build/b0/amla_bvh_b0.def`` and
``build/b0/amla_bvh_b0.gds``, which ``make b0`` built from the A0 database
of ``signoff-4``, the A0 synthesized netlist as the netlist of record, the
A0 DEF as the ``[frozen]`` start, and the B0 hand-off views. It took 25
minutes and added the B0 figures to ``runs/signoff.csv`` under
``amla_bvh_b0``.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS amla_bvh_b0: 30 passed; not applicable: antenna, levels, faults, record

Figures
-------

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
frozen                pass    0 changes to the clock tree, pins, pin order, outline, ports
                              and logic against A0
goals                 pass    286 cells added (at most 3,552); 956 triangles per kcycle;
                              die 26,237 um2
slack                 pass    36 of 36; setup +24.8 ps at SS, hold +3.7 ps at FF and
                              +11.2 ps at SS, with 10 ps of hold uncertainty
electrical            pass    worst slew 97.5 ps at SS (``hold17724/Y``), limit 100
clocks                pass    16 of 16; skew 16.6 ps, port skew 7.0 ps, clock slew 42.2 ps
ir                    pass    1.31% of VSS (9.2 mV), 1.15% of VDD (8.05 mV)
power                 pass    127.6 mW on the workload run at TT, 78.7 mW of it in memories
drc                   pass    no marker outside the 14 rules that stock blocks break,
                              58 windows of 286
lvs, routing          pass    7 and 6 items; no router violation, 0 of 90,931 nets open
rtl, equiv            pass    7 and 6 items
gatesim               pass    22 of 22; every run on both netlists
bench, coverage       pass    15 items; 100% of lines, 97.1% of branches
mutants               pass    29 of 30 (96.7%), control 19 of 20 (95%)
sdc, constrained      pass    23 and 19 items; 68,522 endpoints timed, none excepted
rebuilt               pass    the committed B0 LEF and both Liberty views equal rebuilt ones
====================  ======  ==============================================================

Against A0 (``signoff-4``), setup is unchanged, hold is 5 ps lower at every
end, which is the difference in uncertainty, and the worst signal slew fell
from 102.9 ps to 97.5 ps. The worst hold end is the same quantizer decode
register as in A0, at +3.7 ps.

Notes
-----

The command's notes are those of ``signoff-4`` (typical-only memory views,
58 drc windows, 26 compare points of ``rtl`` on random cycles, the same two
surviving mutants, activity without cell delays), and one more:

.. code-block:: text

   note: the design's flow.sdc names constraints/amla_bvh.sdc, which the main [[mode]] does not list

The design file names the A0 constraints as the flow's, and each B0 mode
lists ``constraints/amla_bvh_b0.sdc``, which reads the A0 file and then
tightens it, so both are read.

Slack by unit and port group
----------------------------

The tables below are copied from ``unit_slack_b0.rst`` (``make
unit-slack-b0``), which also has scan shift. As for A0 they come from the
router's timer, whose worst setup (+20.7 ps) and fast-corner hold (+3.8 ps)
lie within 5 ps of sign-off's.

func, SS
~~~~~~~~

=================  =====  =================  ==========  =========  =========
Group              Pins   Setup (ps)         Setup < 20  Hold (ps)  Hold < 20
=================  =====  =================  ==========  =========  =========
quantizer          3928   +20.7              0           +19.7      2
sorter             7090   +35.0              0           +10.6      4
record store       226    +134.4 (estimate)  0           +28.6      0
builder            11294  +23.5              0           +17.0      2
encoder            1950   +31.0              0           +16.5      3
node arbiter       2246   +93.4              0           +19.2      1
register block     2940   +118.2             0           +22.9      0
other              3987   +27.9              0           +21.7      0
triangle inputs    325    +42.9              0           +52.5      0
triangle outputs   1      +184.6             0           +111.9     0
node inputs        1      +93.4              0           +48.8      0
node outputs       545    +128.1             0           +53.6      0
AXI4-Lite inputs   61     +502.9             0           +22.9      0
AXI4-Lite outputs  37     +343.9             0           +75.2      0
irq                1      +879.5             0           +83.3      0
reset              2      +99.3              0           +47.7      0
scan inputs        16     +118.2             0           +64.2      0
scan outputs       16     +151.0             0           +67.8      0
=================  =====  =================  ==========  =========  =========

func, FF
~~~~~~~~

=================  =====  =================  ==========  ===============  =========
Group              Pins   Setup (ps)         Setup < 20  Hold (ps)        Hold < 20
=================  =====  =================  ==========  ===============  =========
quantizer          3928   +255.9             0           +3.8             1622
sorter             7090   +318.9             0           +4.7             2523
record store       226    +360.9 (estimate)  0           +9.8 (estimate)  66
builder            11294  +309.6             0           +4.6             4081
encoder            1950   +303.1 (estimate)  0           +5.8             599
node arbiter       2246   +210.4             0           +4.7             1054
register block     2940   +250.5             0           +5.1             873
other              3987   +212.4             0           +5.2             1638
triangle inputs    325    +212.4             0           +20.3            0
triangle outputs   1      +286.7             0           +58.0            0
node inputs        1      +210.4             0           +20.8            0
node outputs       545    +248.4             0           +19.5            4
AXI4-Lite inputs   61     +592.0             0           +5.1             58
AXI4-Lite outputs  37     +509.4             0           +35.5            0
irq                1      +944.8             0           +39.2            0
reset              2      +242.9             0           +13.2            1
scan inputs        16     +250.3             0           +18.4            4
scan outputs       16     +267.3             0           +18.0            4
=================  =====  =================  ==========  ===============  =========
