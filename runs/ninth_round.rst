.. ============================================================================
.. ninth_round.rst: closure round six, layers for the top's critical nets
.. ============================================================================

==================================================================================
Closure, sixth round: layers for the critical nets, and the partition's input hold
==================================================================================

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - top 13 sign-off, rest
     - ``signoff run signoff/tsi_top.toml --only
       clocks,sdc,constrained,exceptions,levels`` on top 13 (fifth round),
       against port 11's views and GDS
     - section 2
   * - own checks, port 11 with top 13
     - ``make flat-timing``, ``make gray-bus`` and ``make clock-tree`` on
       the sign-off folders of port 11 (whole run) and top 13 (partial
       run)
     - section 3
   * - port 11 input hold
     - port 11's final netlist and extraction timed alone in OpenSTA, FF,
       functional and shift SDC, through cfg_addr[10]
     - section 4
   * - top 15 global route, again
     - top 15's repaired netlist (fifth round, flow of e160a72) routed
       globally again with ``-critical_nets_percentage 10
       -resistance_aware``, four threads: top 16's global route
     - section 5
   * - top 16
     - top 16's detailed route (flow/detail.tcl, 12 threads), finish on
       port 11's views, GDS with port 11's layout, partial sign-off
     - section 6
   * - top 17
     - the ECO stage of flow.mk on a copy of top 16's routed database,
       finish, GDS, partial sign-off: the top's first ECO
     - section 7

2 Top 13's remaining sign-off checks
====================================

The fifth round's partial sign-off of top 13 had not ended its clocks,
sdc, constrained, exceptions and levels checks when that round closed. Run
again on the same databases (build/signoff/top13b on this machine): clocks
(13 items), sdc (64), constrained (19) and exceptions (3) pass; levels
passes its item on port 11's whole run (SIGNOFF PASS) and failed only on
the stale pending row tsi_top:levels, which is removed (4c6400e).
Exceptions notes the shift SDC's hold cut to the scan flops' D pins as in
need of the project's proof, which is ``make scan-select``.

3 Own checks on port 11 with top 13
===================================

Port 11's whole sign-off run and top 13's partial one, each with its
layout export and extraction, timed flat in OpenSTA (scripts/flat_timing.tcl,
scripts/gray_bus.tcl, scripts/clock_tree.tcl; build/checks13 on this
machine):

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - check
     - port 11 with top 13
     - port 5 with top 6 (pending list)
   * - setup, func, SS
     - -175.9 ps, TNS -5,981.3 ps
     - -74.5 ps
   * - hold, func, SS and FF
     - -13.8 ps and -40.0 ps (TNS -4,133.7 ps)
     - -62.1 ps and -74.0 ps
   * - setup, func, FF; shift SS and FF
     - +192.5 ps; +131.1 ps and +370.7 ps
     -
   * - hold, shift, SS and FF
     - -13.8 ps and -40.0 ps
     - -229.2 ps and -184.5 ps
   * - Gray buses (128, in all eight instances)
     - pass: 140.0 ps to the first stage and 51.8 ps spread at SS, 71.2
       and 27.1 ps at FF
     - 140.4 and 63.2 ps at SS
   * - core_clk through the hierarchy, SS
     - insertion 723.5 ps over 85,481 registers (fails, at most 600),
       skew 94.7 ps (passes, at most 100)
     - 875.4 ps and 193.2 ps
   * - core_clk through the hierarchy, FF
     - 479.9 ps and 72.1 ps (pass)
     - 591.2 ps and 152.5 ps
   * - lane clocks, SS and FF
     - 40 clocks, worst 161.6 ps insertion and 23.5 ps skew at SS, 97.0
       and 14.4 ps at FF (pass)
     - 182.6 ps and 34.8 ps at SS

The flat setup misses are the configuration bus again, now to the
partitions' input registers: cfg_wdata[23] into u_port7's
cfg_wdata_q[23] at -175.9 ps and cfg_addr[10] into u_port3's
cfg_addr_q[10] at -174.2 ps; section 4 has the partition's share. The
hold misses are top 13's own (bank 2's register files, design review R21).
