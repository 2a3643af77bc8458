.. ============================================================================
.. fifth_round.rst: closure round two, shift mode and the balance
.. ============================================================================

=========================================================
Closure, second round: port 7, top 8, shift-mode repair
=========================================================

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - port 7
     - tsi_port, port 6's placement (synthesis and placement unchanged),
       clock tree and global route of 8d2829c with the overlay fix of
       577977c, detailed route of 74705b3 (two calls, eight threads)
     - sections 2, 3 and 5
   * - top 8
     - tsi_top, top 7's placement, clock tree and global route of 8d2829c
       against port 6's early views, six threads
     - sections 2, 4 and 5
   * - diagnostics
     - timing of each database in one session a mode (the sign-off
       constraints, SS, placement parasitics), outside the flow, to read
       what the flow's own figures leave out
     - sections 3 and 4

2 Clock trees
=============

The balance now keeps its first target and stops after a round that does
not lower the skew (design review R15). On port 6's placement:

.. list-table::
   :header-rows: 1
   :widths: 24 30 34

   * - core_clk at SS
     - port 6 (four rounds, moving target)
     - port 7 (fixed target)
   * - registers
     - 303.0 to 345.5 ps
     - 296.2 to 329.7 ps
   * - skew
     - 42.5 ps
     - 33.5 ps (60.4, 42.1, 33.8, 33.5 by round)
   * - padding buffers
     - 2,356
     - 1,178
   * - hold buffers at the tree
     - 1,442
     - 1,337 (shift mode included)
   * - cell area
     - 10,639 um2 (59%)
     - 10,543 um2 (59%)

The lane clocks stood at 13.4 to 24.2 ps of skew before the balance and
took 4 buffers (rx3_clk, 24.2 to 22.0 ps, whose second round raised it and
was the last); tx_clk went from 29.2 to 19.7 ps with 31. Their insertion is
134 to 183 ps.

At the top, scan_clk now has a trunk of the partition trunk's shape
(design review R13). Top 8's trunk, stage by stage at SS (placement
parasitics, clock wires at M5's resistance)::

    port_root_1  x 111.5   113.6 ps   (from the pin, through its BUFx4 model)
    port_root_2  x 220.9   169.2 ps
    port_root_3  x 330.3   230.1 ps
    port_west_1  x 247.8   277.9 ps   port_east_1  x 412.8   277.2 ps
    port_west_2  x 165.2   328.3 ps   port_east_2  x 495.3   326.7 ps
    port_tap0_1  x  82.5   381.1 ps   ...          port_tap3_1 x 577.8  379.1 ps
    u_port0..7/core_clk    406.7 to 409.4 ps

The scan trunk's buffers stand beside these at the same places. The trunk
alone, built on top 8's placement in a diagnostic session, gave these pin
arrivals (u_port3, SS): 383.2 ps with a BUFx12f beside the pin (now in the
flow, 04dd0ed); BUFx16f at 110 um 392.1 ps, BUFx24 at 110 or 150 um
420.1 ps, BUFx12f at 80 um 417.1 ps; with the clock wires at M7's
resistance 326.4 ps (M6: 345.7 ps). These set the next budget (design
review R14). The top's
registers: 122.7 ps of skew before the balance, 43.3, 34.5 and 35.1 ps
after its three rounds (905 buffers), the taps balanced to 665.4 to
673.5 ps and ctl_clk's median to 673.9 ps.

3 Partition: shift mode in the repair
=====================================

The flow repairs in one session with scan_en and test_mode free, on the
functional constraints, which give scan_clk no clock. Shift paths had no
hold repair at all. flow/shift_overlay.tcl reads the shift SDC's clock,
uncertainty and port delays into that session (the delays with
-add_delay), declares scan_clk physically exclusive with the functional
clocks and cuts the scan flops' D hold where registers launch and scan_clk
captures. It is read after the setup repair: in the joined session a
lockup latch whose D scan_clk launches gives its functional max-delay path
a borrow from scan_clk's edge (-350.6 ps on port 6, a path of neither
mode), so setup stays functional.

The first version cut the D hold from the scan_clk clock, which also
removed the input ports' shift paths. Port 7's first global route then read
(diagnostic, shift SDC, SS, placement parasitics) shift hold -133.7 ps on
451 endpoints, rx3_data into the lane aligner, after a repair that had seen
none. With the cut from registers only (577977c) the joined session shows
450 violators where the shift SDC shows 451, and the global route was run
again from the same clock tree:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - port 7 at its global route
     - flow (SS and FF, global-route parasitics)
     - diagnostic (SS, placement parasitics)
   * - functional setup
     - +0.2 ps after setup repair (-32.5 before)
     - +22.3 ps
   * - functional hold
     - +2.0 ps (both modes)
     - +16.5 ps
   * - shift hold
     - -102.3 ps before, 684 hold buffers
     - -26.6 ps on 31 endpoints (rx2_data into the aligner)
   * - overflow
     - 0 (M2 55.5%, M3 55.6%, M4 36.3%)
     -

The two parasitic estimates differ by about 28 ps on the shift input paths;
sign-off's extraction of the routed port decides.

4 Top: scan_clk trunk and repair
================================

Top 8's clock tree read setup +0.2 ps and hold +7.9 ps (flow, placement
parasitics, both modes joined). Shift hold before that repair was
-192.7 ps, where top 7 had read -803.8 ps with the shift SDC (input ports
into u_port3 at a scan_clk arrival of 1,320 ps). The repair took 131
buffers and 94 resizes.

At the first global route the flow read setup -234.6 ps and hold -69.9 ps
(top 7: -126.0 and -52.3). Repair with every pin held to 320 ps of slew
inserted 1,011 buffers in 907 nets (top 7: 1,018 in 878), and the setup
repair then reached 0.0 ps.
With every pin held to 320 ps the repair still left one net whole that the
diagnostic read at 86 fF: a BUFx24 beside the request crossbar (x 284 um)
driving six read-address pins of bank 7 at x 513 to 582 um, 940 ps of slew
and 415 ps of wire delay at the pins, setup -63.5 ps. The flow's setup
repair, on the first route's parasitics, had reached 0.0 ps over all paths,
and top 6's sign-off read this class at -74.5 ps after routing, so the
flow's estimate is the optimistic one. Repair now buffers each register-file
input net whose driver stands over 60 um from its pins, beside the pins
(b667458); on top 8's global-route database that took 66 nets and the path
read +61.3 ps, and the worst core_clk path moved to bank 3's read address
(-49.5 ps in the diagnostic, whose clock wires are at the platform's
resistance rather than M5's, so its clock arrivals are pessimistic). On the
partition's placement the same rule took 36 nets, PLACE stayed at +9.0 ps
and check-floorplan passes. Top 8 itself was routed without it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - top 8 at its global route
     - flow (SS and FF, global-route parasitics)
     - diagnostic (SS, placement parasitics)
   * - functional setup
     - -234.6 ps on the first route; 0.0 ps after setup repair on its
       parasitics; -255.5 ps (both modes joined, not split) on the second
       route after hold repair
     - -69.0 ps on 14 endpoints (bank 7's read address)
   * - functional hold
     - -6.4 ps after 392 hold buffers (both modes)
     - -28.2 ps on 10 endpoints (bridge request registers)
   * - shift hold
     - in the figure above
     - -21.9 ps on 41 endpoints (AXI inputs into the slave)
   * - overflow
     - 0 after 12 extra rounds (M2 23.3%, M3 18.3%, M4 22.3%)
     -

5 ECO stage
===========

The ECO stage's sessions (timing of route.odb at SS and FF, each alone;
repair; route of the changed nets with every other net held; timing of
eco.odb; comparison) ran as flow.mk runs them on a copy of port 5's routed
database, at three threads:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - figure
     - route.odb
     - eco.odb
   * - setup SS
     - +18.7 ps
     - +18.7 ps
   * - hold SS
     - -2.0 ps (1 endpoint)
     - +6.7 ps
   * - hold FF
     - -2.7 ps (14 endpoints)
     - +3.7 ps
   * - setup FF
     - +367.3 ps
     - +367.4 ps
   * - router markers
     - 2,007
     - 2,007 (2,002 standing, 5 where nets were routed again)

226 hold buffers (241 cells), 482 nets routed again (241 new, 241 unwired
by the resizer), 50,845 nets held; repair 187 s, detailed route 2,862 s.
The comparison passed, and ECO_LEVELS now names tsi_port (709f507). The
top's ECO has not been tried.

6 Partition: detailed route and finish
======================================

Port 7's first detailed pass (the router's first call, eight threads, next
to top 8's router at six) took 1 h 47 min and left 23,861 markers; port 6's
first pass had counted the same at each tenth up to 60% (5,451 at 30%,
10,981 and 11,236 at 60%). By kind and layer (the router's report; the
second column counts those with a supply net)::

      5397      0  Lef58EolKeepOut M2
      3254    679  Metal Spacing M3
      2440      0  Recheck M2
      2236    647  Metal Spacing M2
      1809      0  Recheck M3
      1254    141  Metal Spacing M4
      1126      0  Short M2
       899    112  Short M3
       887     89  Lef58EolKeepOut M4
       687      0  Recheck M4
       678    155  Short M4
       673      0  Lef58SpacingEndOfLine M2

By layer: M2 11,872, M3 6,681, M4 3,680, M5 502, vias 987. A second call
of the router could not end within the session and was stopped; the first
call's database was finished. The finish stage (fill, extraction, SS and
FF in one session) read setup +24.3 ps and hold -7.1 ps. The layout
picture is runs/tsi_port7_route.png.

7 Partition sign-off
====================

``signoff run signoff/tsi_port.toml --only`` on port 7 (lock, size, equiv,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, goals), with build/tsi_port pointing at port 7. Left out this
round: the function group (bench, coverage and mutants, which CI runs on
every landing), gatesim and rtl (an hour each at port 5), and drc and lvs,
which port 7's 23,861 markers decide already. Verdict SIGNOFF FAIL: ir and
clocks failed only because nothing fails under their pending rows any more
(the rows are removed); routing, slack and electrical are open.

.. list-table::
   :header-rows: 1
   :widths: 18 42 30

   * - check
     - port 7
     - port 5 (earlier sign-off)
   * - ir
     - pass: VDD 0.762%, VSS 0.782% (at most 1%), worst at
       clkbuf_leaf_435_clk; 79.8 mW in the workload
     - 1.63% and 1.48%
   * - clocks
     - pass: core_clk mean arrival 278.9 ps at SS, port skew 19.6 ps
       (at most 50), clock slew 38.7 ps at TT (at most 60); scan_clk
       mean 385.8 ps at SS, port skew 33.8 ps
     - 16 pins over 60 ps at TT
   * - slack
     - open: setup +24.3 ps (SS); hold +17.0 ps (SS), +7.7 ps (TT),
       -3.6 ps at FF on 2 endpoints, in both modes (tx buffer 0's write
       address into its register file); shift setup +4.51 ns
     - hold -5.7 ps; shift hold -71.4 ps on 180 endpoints
   * - electrical
     - open: 93 (SS), 64 (TT), 83 (FF) pins over 320 ps, worst 381 ps at
       FF on the scan enable at clock-gate clones' SE pins
     - 33 to 70 pins, worst 341 ps
   * - routing
     - open: 4 of 36 items, 12,232 violations as sign-off counts them
     - 2,007 router markers
   * - crossings, structure, equiv, sdc, constrained, exceptions, grid,
       macros, placement, power, corners, parasitics, goals, size, lock
     - pass (utilisation 59.0%, 47,093 placed cells, 345 mm of wire)
     -

The shift-mode hold of the partition, -71.4 ps on 180 endpoints at port 5,
is met: the flow's repair now sees shift mode (section 3). The clock-gate
clones took the scan enable to 1,141 more SE pins after placement's repair
had buffered its net, and the global-route repair at the bare limit left
the slews that extraction reads over it; repair now aims at 80% of the
limit.

8 Partition: ECO stage on the routed database
=============================================

The ECO stage (now with a slew repair at 320 ps first and the shift overlay
for its hold repair) ran on a copy of port 7's routed database, as flow.mk
runs it, at four threads. Its own timing sessions of route.odb read the
same figures as sign-off (setup +24.3 ps at SS, hold +17.0 ps at SS and
-3.6 ps at FF on 2 endpoints):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - figure
     - route.odb
     - eco.odb
   * - setup SS
     - +24.3 ps
     - +24.4 ps
   * - hold SS
     - +17.0 ps
     - +18.1 ps
   * - hold FF
     - -3.6 ps (2 endpoints)
     - +4.0 ps
   * - setup FF
     - +375.8 ps
     - +368.8 ps
   * - router markers
     - 23,861
     - 23,713

81 hold buffers and 5 slew buffers (86 cells), 171 nets routed again;
repair 238 s, route 1,319 s; the comparison passed. The slew repair found 4
violations only: on the routed database it has no estimate of its own
(EST-0027) and falls back to wire-load models, so the 64 to 93 pins that
sign-off reads over the limit stay. The finished ECO database was not
signed off this round (build/tsi_port stayed on port 7's routed database,
which the top's sign-off read at the same time).

9 Top: detailed route and finish
================================

Top 8's first detailed pass took 2 h 34 min at six threads, beside port
7's router, and left 30,870 markers (top 6: 23,183 at eight threads)::

      7689      0  Lef58EolKeepOut M2
      3942    812  Metal Spacing M2
      3084    871  Metal Spacing M3
      2722      1  Short M2
      2122      0  Recheck M2
      1459      0  Recheck M3
      1352      0  Lef58SpacingEndOfLine M2
      1350    106  Short M3
       637    390  Short M6

By layer: M2 17,827, M3 7,293, M4 2,758, M6 892, M5 670. The finish stage
(SS and FF in one session, against port 6's early views) read setup
-179.7 ps and hold -20.4 ps.
The layout picture is runs/tsi_top8_route.png (the partitions drawn as
their outlines).

10 Top sign-off
===============

``signoff run signoff/tsi_top.toml --only`` on top 8 (structure,
crossings, placement, macros, grid, routing, antenna, power, ir, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
goals), with build/tsi_port on port 7 (routed, before its ECO) and
build/tsi_top on top 8. Results as they stood when this record was
written:

.. list-table::
   :header-rows: 1
   :widths: 18 72

   * - check
     - top 8
   * - crossings
     - pass but for the pending row: the eight cfg_rdata[31] crossings of
       top 6 are gone (the row is removed)
   * - structure, placement, grid, corners, parasitics, power
     - pass
   * - macros
     - fail: top 8 was built against port 6's early LEF and is compared
       with port 7's final one (14 obstruction sets differ); listed
   * - slack
     - open: setup -291.9 ps at SS on 126 endpoints, worst cfg_wdata[19]
       into u_port7, of which 490 ps lie on one stretch of the bus (a
       BUFx6f driving 96 fF, 1,063 ps of slew at the next buffer); output
       setup -36.6 ps (scan_out[3]); hold -18.2 ps at FF on 26 endpoints
       (bank 2's register-file write data); shift hold -75.8 ps at SS on 70
       endpoints (AXI inputs into the slave)
   * - electrical
     - open: 92 pins over 320 ps at SS, 12 at TT, 13 at FF
   * - ir
     - pass: VDD 1.40% (9.77 mV), VSS 1.31% (9.18 mV) against the top's
       1.5% share, fed at the 1,195 and 1,150 bump points of
       power.sources (top 5: 9.34% and 9.71%); the row is removed
   * - routing, clocks, sdc, constrained, exceptions, goals
     - still running when this record was written

The configuration bus's unrepeated stretch is the same class as the
register-file nets of section 4: repair at the global route took its slew
from an estimate, and the extracted wire reads far over it.

11 Top 9, not judged
====================

Top 9 (top 7's placement, port 7's clock-tree views, the trunk's pin stage
and the register-file input buffering) reached its global route on this
machine: clock tree setup -0.8 ps and hold -10.3 ps; at the global route 65
register-file input nets buffered, functional setup +0.1 ps after the setup
repair, and -273.7 ps setup and -25.7 ps hold with both modes joined after
the hold repair. It was not routed or read further in this round.
