Whole sign-off of the top on lane-7
===================================

This run took the routed top of ``top-15`` (``top.rst``), with both lanes
of ``lane-7`` as hardened blocks by their views, through the whole
sign-off of the top level:

.. code-block:: text

   signoff run signoff/amla_bvh_dual.toml -j 4 --record --out build/signoff/top-6

It ran on the files of commit ``a0534a3`` and took 32 minutes.

.. code-block:: text

   SIGNOFF FAIL amla_bvh_dual (not signed off): 27 passed; failed: electrical; open: drc

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
electrical            fail    one pin over: ``rebuffer7221/A`` 114.5 ps at SS (limit 100),
                              on the wire to ``s_axi_rdata[1]``
drc                   open    731 markers of M4.W.3, the listed tool item; no other rule
levels                pass    the lane's run ``signoff-lane-7`` passes
slack                 pass    setup +35.8 ps at SS, hold +8.4 ps at FF, lanes by views
clocks                pass    skew 23.9 ps, port skew 17.6 ps, clock slew 41.2 ps
ir                    pass    0.62% of VDD, 0.56% of VSS (limit 1.0% at the top)
power                 pass    287.1 mW on the workload run at TT
bench, coverage       pass    1,921 triangles per kcycle; 100% of lines, 97.8% of branches
mutants               pass    27 of 30 (90%), control 19 of 20 (95%)
routing, lvs, gatesim pass    no router violation
====================  ======  ==============================================================

The failing pin is a delay cell in the south channel at the end of a 133 um
wire that runs down the strip west of lane 0 on M5 from a ``BUFx16f`` in
the north band, from the register block's read data to its west pin. The
strips hold no rows, so no repeater can stand on that wire. ``top-16`` keeps
vertical wires in the strips on M7 (``flow/top/global_route_start.tcl``);
on it ``signoff run ... --only electrical,slack,routing`` passes with a worst
slew of 90.4 ps, setup +41.4 ps and hold +8.6 ps. The whole run on
``top-16`` was not made in this session, so the figures above stand for
``top-15`` alone, and the derivative's top is not signed off.

The drc markers lie on the lanes' memories, as before; ``make
levels-drc-memories`` was not run again on this run's markers.
