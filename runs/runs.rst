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

=========  =====================  ======  ==================  =========================  ====  ==========  ===  ======================
Run        Netlist                Stage   WNS (ps)            TNS (ns)                   Hold  Overflow    DRC  Area
=========  =====================  ======  ==================  =========================  ====  ==========  ===  ======================
place-1    31,392 flops           placed  -183.2 / -89.8      -1,218.0 / -1.66           --    81 tracks   --   24,629 um2, 65.5%
place-2    30,278 flops           placed  -170.7 / -43.7      -680.9 / -2.82             --    54 tracks   --   23,815 um2, 65.7%
place-3    30,278 flops           placed  -170.1 / -37.0      -675.7 / -0.83             --    65 tracks   --   23,815 um2, 65.7%
place-4    30,278 flops           placed  -181.9 / -34.5      -674.7 / -0.83             --    39 tracks   --   23,815 um2, 65.7%
place-5    30,278 flops           placed  -30.4 / -30.4       -0.07 / -0.07              --    45 tracks   --   23,859 um2, 65.7%
place-6    16,552 flops, 1 lane   placed  +12.3 / +12.3       0 / 0                      --    388 tracks  --   12,847 um2, 65.8%
=========  =====================  ======  ==================  =========================  ====  ==========  ===  ======================

The record of these runs is ``placement.rst``.
