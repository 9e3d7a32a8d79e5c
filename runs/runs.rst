Runs
====

Every row is one run of the layout flow on the synthesized netlist that
``build/synth`` held at the time. Placed runs are timed with ideal clocks at
the slow corner, with the layout constraints (``scan_en`` free, timed at the
core clock). WNS and TNS are given for all paths and, after the slash, for
the paths that do not start at ``scan_en``, which the functional mode holds
at 0. Hold is not judged before the clock tree. Overflow is that of a trial
global route after placement. The area is the placed standard-cell area and
the utilization of the core with the memories. From ``place-5`` on, the
layout constraints give ``scan_en`` its shift period, so both figures agree.

=========  =====================  ======  ==================  =========================  =====  ==========  ===  ======================
Run        Netlist                Stage   WNS (ps)            TNS (ns)                   Hold   Overflow    DRC  Area
=========  =====================  ======  ==================  =========================  =====  ==========  ===  ======================
place-1    31,392 flops           placed  -183.2 / -89.8      -1,218.0 / -1.66           --     81 tracks   --   24,629 um2, 65.5%
place-2    30,278 flops           placed  -170.7 / -43.7      -680.9 / -2.82             --     54 tracks   --   23,815 um2, 65.7%
place-3    30,278 flops           placed  -170.1 / -37.0      -675.7 / -0.83             --     65 tracks   --   23,815 um2, 65.7%
place-4    30,278 flops           placed  -181.9 / -34.5      -674.7 / -0.83             --     39 tracks   --   23,815 um2, 65.7%
place-5    30,278 flops           placed  -30.4 / -30.4       -0.07 / -0.07              --     45 tracks   --   23,859 um2, 65.7%
place-6    16,552 flops, 1 lane   placed  +12.3 / +12.3       0 / 0                      --     388 tracks  --   12,847 um2, 65.8%
cts-1      16,552 flops, 1 lane   tree    +16.1               0                          +10.0  --          --   13,353 um2, 67.9%
cts-2      16,552 flops, 1 lane   tree    +17.6               0                          +10.0  --          --   13,324 um2, 67.8%
grt-1      16,552 flops, 1 lane   grt     +14.5               0                          +10.3  365 tracks  --   13,427 um2, 68.2%
grt-2      16,552 flops, 1 lane   grt     +13.1               0                          +10.2  112 tracks  --   13,423 um2, 68.2%
route-1    16,552 flops, 1 lane   routed  +13.1 (grt)         0                          +10.2  112 tracks  712  13,423 um2, 68.2%
cts-3      16,552 flops, 1 lane   tree    +16.4               0                          +10.0  --          --   13,190 um2, 67.2%
grt-4      16,552 flops, 1 lane   grt     +22.4               0                          +10.1  744 tracks  --   13,353 um2, 67.9%
route-2    16,552 flops, 1 lane   routed  +12.8 (grt)         0                          +10.1  100 tracks  716  13,347 um2, 67.9%
route-3    16,552 flops, 1 lane   GDS     +12.6               0                          +9.6   100 tracks  0    13,347 um2, 67.9%
route-4    16,552 flops, 1 lane   GDS     +16.0               0                          +9.0   81 tracks   0    13,374 um2, 68.0%
route-5    16,552 flops, 1 lane   GDS     +16.9               0                          +8.3   53 tracks   0    13,333 um2, 67.8%
grt-5      16,552 flops, 1 lane   grt     +29.2               0                          +10.2  11 tracks   --   13,288 um2, 67.1%
route-6    16,552 flops, 1 lane   GDS     +14.1               0                          +8.8   0 tracks    0    13,215 um2, 66.8%
route-7    16,552 flops, 1 lane   GDS     +16.8               0                          +8.8   0 tracks    0    13,217 um2, 66.8%
b0-1       16,552 flops, 1 lane   ECO     +16.8               0                          +3.8   0 tracks    0    13,238 um2, 66.9%
=========  =====================  ======  ==================  =========================  =====  ==========  ===  ======================

From ``cts-1`` on, the clocks are propagated and the constraints are read
again once the trees stand. WNS and TNS are then those of setup at the slow
corner, and hold is the worst hold slack at the fast corner, both on the
parasitics of the stage (placement, global routes, or extraction for the
GDS). Overflow is the excess over the global route's reserve, and every
edge over it still had free tracks. ``route-1`` and ``route-2`` give the
timing of their global route, since their extraction stopped at the
router's shorts. ``grt-3`` had the same inputs as the global route of
``route-2`` and is left out. ``route-4`` is the first layout of the
netlist that synthesis gave after the RTL change of the record buffer
count, with the names of its final views kept apart.
``route-5`` has the same netlist with narrower memory-grid M8 straps, a
single buffer kept on the ``node_ready`` port net and the tree nets named
apart from their buffers at placement. ``grt-5``, ``route-6`` and ``route-7`` have the
same netlist on the frozen outline with every memory in the south row:
``grt-5`` with the builder's memories in the row's middle, ``route-6`` with
them at the east edge, and ``route-7`` also with wider M5 straps in the
memory grids. The overflow of ``route-6`` and ``route-7`` is that of their
own global route.

The record of the placements is ``placement.rst``, that of the clock trees
and routing ``route.rst``, that of the first sign-off ``signoff-1.rst``, of
the partial runs on ``route-5`` ``signoff-2.rst``, and of the whole
sign-off of ``route-7`` ``signoff-3.rst``. ``signoff.csv`` is the run record
that the sign-off command keeps, renewed by each run with ``--record``.

``b0-1`` is the B0 repair on the routed database of ``route-7`` (``b0.rst``),
timed with the B0 constraints: its hold figure has 10 ps of uncertainty
where the rows above have 5 ps. The third build of ``route-7``, on another
machine, gave the same database, DEF, netlist and parasitics
(``a0_database.rst``). The whole sign-off runs of both revisions and the
release runs are in ``signoff-4.rst`` (A0), ``signoff-b0-1.rst`` (B0) and
``release-1.0.rst``. The release runs of Release 1.0.1, on the same layouts
with the new hand-off views, and the rebuild from a clean checkout are in
``release-1.0.1.rst``, and the timing of the stand-alone SDC files against
the project's constraints in ``handoff_sdc_a0.rst`` and ``handoff_sdc_b0.rst``.
Release 1.1, the dual-lane derivative's whole runs ``signoff-lane-4`` and
``signoff-top-3`` and both levels' release runs, is in ``release-1.1.rst``.

Lane level
----------

The dual-lane derivative's lane level is built under ``build/lane`` and
timed with its own constraints under the B0 rules (10 ps of hold
uncertainty). Its runs are recorded apart, because they start from the
lane's own netlist. ``lane-1`` and ``lane-2`` take the released lane RTL,
``lane-3`` the derivative's.

=========  =====================  ======  ========  ====  =====  ========  ===  ======================
Run        Netlist                Stage   WNS (ps)  TNS   Hold   Overflow  DRC  Area
=========  =====================  ======  ========  ====  =====  ========  ===  ======================
lane-1     13,725 flops, lane     placed  -11.0     -0.1  --     4 tracks  --   11,355 um2, 66.7%
lane-1     13,725 flops, lane     grt     +7.4      0     +10.0  1 track   --   12,040 um2, 69.9%
lane-1     13,725 flops, lane     routed  +11.0     0     +7.5   --        0    12,040 um2, 69.9%
lane-2     13,725 flops, lane     placed  -11.6     -0.1  --     1 track   --   11,357 um2, 66.7%
lane-2     13,725 flops, lane     grt     +2.6      0     +10.0  0 tracks  --   11,990 um2, 69.6%
lane-2     13,725 flops, lane     routed  +8.3      0     +8.3   --        0    11,990 um2, 69.6%
lane-3     14,450 flops, lane     placed  -48.6     -1.8  --     1 track   --   11,832 um2, 66.5%
lane-3     14,450 flops, lane     grt     +12.5     0     +10.0  1 track   --   12,476 um2, 69.3%
lane-3     14,450 flops, lane     routed  +19.6     0     +8.4   --        0    12,476 um2, 69.3%
lane-4     14,450 flops, lane     placed  -48.4     -1.9  --     --        --   --
lane-4     14,450 flops, lane     grt     +12.3     0     +10.0  1 track   --   --
lane-4     14,450 flops, lane     routed  +10.2     0     +5.3   --        0    12,522 um2, 69.5%
lane-5     14,438 flops, lane     placed  -63.5     --    --     --        --   --
lane-5     14,438 flops, lane     grt     +11.7     0     +10.0  4 tracks  --   --
lane-5     14,438 flops, lane     routed  +16.0     0     +8.2   --        0    12,615 um2, 69.9%
lane-6     14,434 flops, lane     placed  -70.6     -0.5  --     --        --   --
lane-6     14,434 flops, lane     grt     +16.4     0     +10.0  3 tracks  --   --
lane-6     14,434 flops, lane     routed  +20.6     0     +7.8   --        0    12,636 um2, 70.0%
=========  =====================  ======  ========  ====  =====  ========  ===  ======================

TNS is in ns, as above. The record is ``lane.rst``.
