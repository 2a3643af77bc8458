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

The own IR check of both levels (``make ir-drop`` on port 11's and top
13's final databases, TT, input activity 0.2) passes: the partition
0.525% VDD and 0.520% VSS against its 1.0% share (48.10 mW), the top
1.143% and 0.709% against 1.5% (131.00 mW, 72 sites of each rail on a
40 um pitch), and the two added up 0.677% at u_port0's pins (VDD) and
0.643% at u_port7's (VSS) against 2.5%. Top 6 had read 5.70% at the top
and 6.68% added up; the pending row ir_drop_levels is removed.

4 The partition's input hold cells
==================================

Top 13 was built on port 10's views and timed against port 11's: its
global route read setup +0.1 ps, its sign-off -135.3 ps. The views differ
at the configuration inputs: the setup arc of cfg_addr[10] against core_clk
is -129.5 ps (rise) in port 10's SS view and -30.0 ps in port 11's, the
hold arc 160.6 and 67.2 ps. Port 11's final netlist and extraction, timed
alone at FF (OpenSTA, one corner, each mode's SDC):

* functional: cfg_addr[10] into cfg_addr_q[10] holds +111.1 ps, through
  hold7765 and hold5654 (both HB4xp67_ASAP7_75t_R, 39.2 and 42.7 ps) and
  input4273;
* shift: the same path holds +43.5 ps. The input's minimum delay is 0 ps
  against scan_clk's mean arrival (216.7 ps at FF, the reference register
  at 194.2 ps), and cfg_addr_q[10] is clocked at 247.0 ps, so without the
  two cells hold would read about -38 ps.

hold5654 comes from the partition's global-route repair (it is in port
10), hold7765 from port 11's ECO stage. At SS the two take 155.4 and
125.2 ps, 280.6 ps of the top's path in flat timing. The HB4xp67 cells
serve the fast corner's need at three to four times that delay at the slow
one, and the configuration bus from the top pays it. In port 11's
final netlist 42 of the 46 configuration inputs (cfg_req, cfg_we,
cfg_addr[11:0], cfg_wdata[31:0]) drive an HB4xp67 cell at the pin, 9 of
them a chain of two, among the partition's 2,913 HB4xp67 cells. This is design review
R26 (open): the partition is signed off as it stands, and the top meets the
arcs by its own route (section 5).

5 Top 15's global route again
=============================

Top 15 (fifth round) repaired setup to 0.0 ps on its first global route,
put in 311 hold buffers, legalised and routed again from scratch
(route_repair 2, since an incremental route stopped with GRT-0228 at the
top). On the new route functional setup read -167.6 ps (TNS -4,059.7 ps)
at SS and hold -10.5 ps at FF, in a diagnostic session with the
functional SDC alone and the global route's parasitics: 112 of the worst
200 endpoints miss, the configuration bus into u_port3 and u_port7 and
the request crossbar's read addresses into banks 3, 4 and 7. The worst,
cfg_wdata[3] into u_port3 (launch 712.6 ps, capture 347.7 ps at the pin),
spends 685 ps from the register's output to the pin on an inverter and
eight buffers; two of the stages take about 150 ps each, of which about
90 ps is wire.

Layers of that path's nets, from the global route's guides (um of guide
box along the route):

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 10 10 10

   * - route
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - top 15, default assignment
     - 226
     - 247
     - 231
     - 147
     - 102
     - 0
   * - top 16, 10% critical, resistance-aware
     - 71
     - 111
     - 255
     - 111
     - 227
     - 0

M2 to M4 carry 0.046, 0.036 and 0.020 kOhm per um in the platform's
extraction rules against 0.012 on M6, so the default assignment left the
long horizontal runs on the slow layers (M7 is vertical and 4.7% used).
The same repaired netlist, routed again in one call with
``-critical_nets_percentage 10 -resistance_aware`` (22 min 28 s at four
threads, no overflow, 1,332,682 um of wire against 1,396,188 um), reads:

* functional setup -32.9 ps at SS, TNS -350.3 ps, 30 endpoints under 0
  (u_egress_timing.step_less_den[18] at -32.9 ps, cfg_wdata[23] into
  u_port3 at -19.0 ps, register-file read addresses of banks 0 and 3 at
  -14 to -1 ps);
* hold -13.1 ps at FF (was -10.5 ps).

flow/route.tcl now routes after repair with these options at the top
(route_critical_nets_pct 10, 13c8fec; design review R27). Top 16's global
route is this diagnostic session's database: the flow of 13c8fec would
repair on the first route and route once with the options, where top 16
was routed twice before; the netlist is the same. The clock nets at their
sinks on top 16's global route (the report that flow/route.tcl now writes,
b7939f8, here in a diagnostic session): 4 over 60 ps at SS, 3 of them held
(the ctl_clk mux output at 81.4 ps, scan_pin_net 75.3 ps, top_ctl_clk
62.2 ps) and a plain leaf of tap 2 at 74.6 ps.

6 Top 16: detailed route, finish and sign-off
=============================================

Top 16's detailed route (flow/detail.tcl, 12 threads, one call) ended with
no marker: 22,209, 3,695, 2,718, 35, 3, 3 and 0 in seven passes, 1 h 52 min
(top 13: 20,747 to 0 in 2 h 36 min at 10 threads), at most 21.6 GB. Finish
on port 11's views, GDS merged with port 11's layout. The partial sign-off
(``signoff run signoff/tsi_top.toml -j 6 --only ...``, build/signoff/top16
on this machine):

.. list-table::
   :header-rows: 1
   :widths: 26 34 30

   * - check
     - top 16
     - top 13 (fifth round)
   * - setup, func, SS
     - -28.2 ps on 24 endpoints (cfg_wdata[25] into u_port3), TNS
       -274.7 ps
     - -135.3 ps on 128
   * - hold, FF (func; shift)
     - -10.2 ps on 19 endpoints (bank 3's register-file write data); 109
       in shift mode
     - -40.0 ps on 252
   * - hold, SS
     - -4.9 ps on 2 (conflict_count[27] into the register block)
     - -13.8 ps on 2
   * - slew at SS
     - 9 pins over 320 ps, worst 449.0 ps at _34397_/Y
     - 8 pins, 433.7 ps

Of the 19 checks run, 17 pass: lock, size, structure, placement,
crossings, grid, parasitics, corners, macros, lvs, ir (1.295% VDD at bank
0's first register file, 1.310% VSS at sram_clk_65, at most 1.5%),
routing (0 router markers, 1,213,524 um of wire, 28,048 um of it on M7),
exceptions, clocks (clock slew 56.9 ps at TT, at most 60; core_clk mean
arrival 634.2 ps at SS, scan_clk 735.8 ps), sdc, constrained and levels.
Open: slack and electrical. drc, run on its own on top 16's GDS
(``--only drc -j 6``, build/signoff/top16d, 2 h 16 min at a lower
priority beside the ECO runs), passes its deck on 496 of the die's 2,479
windows: 0 violations judged, 1,349,728 markers in 17 rules that stock
blocks break too (most of them the supply grid's via arrays under the
M7 and M8 straps, V7.M8.AUX.2 and V6.M7.AUX.2); the GDS holds every
wire and cell of the database. It failed only on the stale pending row
tsi_top:drc (top 5's 1,769 faults), which is removed.

7 Top 17: the top's first ECO
=============================

The ECO stage of flow.mk (flow/eco.tcl) on a copy of top 16's routed
database, ten threads (the flow names only tsi_port in ECO_LEVELS, so the
stage was driven by hand, session for session as its recipe runs):

* timing of route.odb, one corner a session on the flow's extraction:
  setup -28.2 ps at SS (24 endpoints), hold -4.9 ps at SS and -10.2 ps at
  FF (19 endpoints);
* repair, 336 s: slew and capacitance first (7 violations, 4 cells
  resized, 3 buffers), setup (29 cells resized in all), then hold with the
  shift overlay: 1,349 endpoints under the 10 ps margin, 1,341 hold
  buffers; setup +0.4 ps and hold +10.0 ps on the routed parasitics; the
  incremental global route of the 2,743 changed nets ended without
  GRT-0228;
* held route (every other net as fixed metal): the first call stopped at
  once with ODB-0372, since the held-net conversion disconnects pins and the
  top's scan_clk net is dont_touch; the conversion now clears dont_touch on
  held nets and cells and sets it again after release (9cea361). The
  second call stood at 15 markers from its fourth pass to its tenth (388,
  63, 46, then 15 seven times, of passes 0 to 63 allowed) and was stopped; the third, bounded to passes
  0 to 5 (ECO_END_ITER, c9d37d9), ended the same way in 47 minutes: 15
  markers (10 shorts, 4 end-of-line keep-outs and 1 spacing fault, 14 on
  M2 and one at a register-file pin on M4) at eight places;
* timing of eco.odb: setup -5.8 ps at SS on 5 endpoints, hold +18.9 ps at
  SS and +8.4 ps at FF; the comparison failed on the router's markers (0
  before, 15 after), every slack being better.

Partial sign-off of top 17 (from a worktree whose build/tsi_top points at
it, build/signoff/top17): electrical passes its 13 items (no pin over 320 ps;
the check failed only on the pending row tsi_top:electrical, which found
nothing to fail), corners and
parasitics pass, slack is open only on setup at SS, -5.8 ps on 5 endpoints
(cfg_addr[10] into u_port3, the path of R26), with hold met at SS, TT and
FF in both modes; lvs fails on 9 shorts, at the places of the router's
markers; routing fails on 10 shorts on M2 and on corner spacing, 16
faults on M2 and 26 on M3, which the held route's marker count had not
shown (the held nets are special wires to the router during that route).

A second round on top 17's eco.odb with the nets of its markers routed
again (ECO_ROUTE_MARKER_NETS, top 18) stopped in its setup repair with
RSZ-0074: the resizer could not build a tree from the global route of
cfg_addr[10]'s net, which the first round's incremental route had
changed.

8 Top 18b: a second ECO round that only routes
==============================================

The stage gained ECO_ROUTE_ONLY (599aa77): no repair, and with ECO_ROUTE_MARKER_NETS the nets in the
routed database's markers lose their wires and are routed again against
every other net held. On top 17's eco.odb and eco_markers.rpt (12 threads):
22 nets in the 15 markers unwired, 6,260 of 60,673 held nets copied near
them; the held route (passes 0 to 5) went 81, 23, 18, 1, 1, 1 and ended in
416 s with one marker standing: an end-of-line keep-out on M4 at bank 0's
register file g_pair[2].u_right, pin wdata_in[57], against its net
net16217. The comparison passed (markers 15 to 1, every slack as before:
setup -5.8 ps at SS on 5 endpoints, hold +18.9 ps at SS and +8.4 ps at
FF). Its partial sign-off (parasitics, slack, electrical and lvs,
build/signoff/top18): lvs passes (no short), electrical passes (failing
only on the pending row, as for top 17), slack is open on setup at SS
alone, -5.8 ps on 5 endpoints. Its routing check was not run; top 17's
shows that the held route can leave corner-spacing faults that the
router's count does not hold.

9 Open after this round
=======================

* The top is not signed off. Its best database is top 18b (top 16's
  route, the ECO stage, and a second round that routed the nets of the
  first round's markers): setup -5.8 ps at SS on 5 endpoints, the
  configuration bus into u_port3 through the partition's input hold cells
  (R26); hold met at every corner; one router marker at a register-file
  pin. The flow does not yet run these rounds at the top (ECO_LEVELS
  names tsi_port, and the first round's comparison fails on its markers);
  the next step is the top's ECO in the flow with its route of every net
  on its guides (eco_route_scope all, about 2 hours at 12 threads by top
  16's route) or with the marker round, and setup on the configuration
  bus, at the partition (R26) or at the top.
* The top's whole run (function group, gatesim, mutants, power, drc on
  a final database) has not been made; drc ran on top 16 (section 6).
* core_clk insertion through the hierarchy, 723.5 ps at SS against 600 ps
  (R14).
* Bench run time (429 s and 441 s against 40 s), crosstalk's setup side
  (R18), and issue 11's release, which needs both levels signed off.
