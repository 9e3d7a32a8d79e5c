Partial sign-off of route-5
===========================

``route-5`` (``runs/route.rst``) is the layout with the narrower memory-grid
M8 straps, a single buffer on ``node_ready`` and the ``node_ready`` tree nets
named apart from their buffers. No whole sign-off has run on it yet, because
the constraint audit alone took most of the 72 minutes of ``signoff-1``.
Instead, two partial runs judged the checks that ``signoff-1`` failed or
could not run, on the same ``build/flow/final.def`` and GDS:

.. code-block:: text

   signoff run signoff/amla_bvh.toml --only lock,macros,grid,placement,routing,slack,electrical,drc --out build/signoff/layout-fix
   signoff run signoff/amla_bvh.toml --only equiv,rtl,structure,crossings,parasitics,gatesim,power,ir,goals --out build/signoff/netlist-5

Results
-------

====================  ======  ==============================================================
Check                 Result  Figure or cause
====================  ======  ==============================================================
slack                 pass    36 of 36; setup +20.5 ps at SS, hold +8.4 ps at FF
electrical            pass    the port buffer on ``node_ready`` is back
drc                   pass    no M6.W.2 marker on the 58 windows the deck ran (30 before)
routing, grid         pass    no router violation, every supply shape connected
placement, macros     pass
structure             pass    7 of 7, with the one-lane ports listed under ``[[allow]]``
equiv, crossings      pass    the netlist from the layout now reads back
gatesim               pass    every run on both netlists, from random starts and all ones
parasitics            pass    every loaded net annotated
power                 pass    workload activity on the final netlist
====================  ======  ==============================================================

Each of the checks above first reported FAIL only because ``signoff/pending``
still held its row from ``signoff-1``. The rows were removed after these runs.

Not judged here: ``rtl``, ``ir`` and ``goals`` (see ``signoff/pending``), and
the checks that passed in ``signoff-1`` and were not rerun (``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``lvs``, ``corners``). The drc deck
covered 58 of the die's 286 windows.
