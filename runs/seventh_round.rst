.. ============================================================================
.. seventh_round.rst: closure round four, the clock rule on the leaf nets
.. ============================================================================

==================================================================
Closure, fourth round: the routing rule of the clock leaf nets
==================================================================

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - port 9, detailed route
     - tsi_port, port 9's global route (build of 45d6732), flow/detail.tcl
       in one call, passes 0 to 10 (``DETAIL_END_ITER=10``), 14 threads
     - section 4; stopped in pass 2
   * - window routes
     - the 12 x 10 um window 60 40 72 50 of port 5's and port 9's global
       routes, routed alone (scripts/route_window.tcl) at one thread,
       passes 0 to 2, with the same reserves; port 9's also with the
       clock rule taken off its leaf nets
     - section 3
   * - port 10
     - tsi_port, port 9's clock tree with the leaf nets on the default rule
       (flow/clock_leaf_rule.tcl, f45e546), global route and detailed
       route of f45e546, 14 threads
     - section 5
   * - top 11
     - tsi_top, flow of 6a47a8d from synthesis to the global route, built
       on port 9's clock-tree views with the abstract of section 2, two
       threads
     - section 6
   * - top 12
     - top 11's clock tree with the leaf nets on the default rule, global
       route of f45e546, one thread
     - section 6

2 The partition's abstract is the same at every stage
=====================================================

write_abstract_lef with ``-bloat_occupied_layers`` draws each occupied
layer's obstruction from the database's shapes. Port 7's final abstract
obstructed M1 to M6 and the Vt layers from 1.039 to 154.505 um, where its
clock-tree abstract gave 1.08 to 154.008 um (the rows' ends); flow/finish.tcl
also cuts each M6 supply strap into 14 abutting pieces (for the top's drop
analysis), which only the final database has. A top built on the early
views therefore failed sign-off's macros check against the final LEF (top 8).

flow/partition_lef.tcl (b50ea4e, 6a47a8d) writes the abstract and then sets
each occupied layer's obstruction to the whole outline (0 0 155.088 119.88)
and joins each strap's pieces and cuts them again at the database-unit
points that flow/finish.tcl uses. The floorplan-stage abstract of port 9,
port 9's clock-tree abstract and port 7's final abstract, each passed through
it, are the same file byte for byte, and the strap pieces equal the final
database's. The top loses the 1 um strips at the partitions' east and west
edges for its own M1 to M6 wires: top 11's global router reports about 3%
less M2 to M7 capacity than top 10's, and ended without overflow.

3 Where the partition's routing time went
=========================================

Port 5's detailed route took 51 and 88 minutes for its first two passes at
eight threads and left 15,408 and 2,007 markers; port 7 and port 9 took
65 minutes and about two hours at 14 threads and left 24,147 and 4,553
(section 4). The same window of each global route, routed alone with the
same reserves at one thread, shows that the database, not the router's
settings, made the difference:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 16

   * - window 60 40 72 50
     - pass 0
     - pass 1
     - pass 2
     - CPU, passes 0 to 2
   * - port 5 (355 cells kept: 349 and 387 nets)
     - 57
     - 1
     - 0
     - 2 min 23 s
   * - port 9 (355 cells, 372 nets)
     - 239
     - 37
     - 34
     - 18 min 36 s
   * - port 9, rule off the 31 leaf nets
     - 68
     - 10
     - 4
     - 2 min 41 s

Both windows hold the same supply wires (376 vias, M1 to M6) and the same
number of cells; port 9's holds 28 clock gates (ICGx5), port 5's none. The
tree builder gives its nets a non-default rule of double spacing on M2 to M6
(CTS_NDR_*: M2 and M3 18 nm wide at 36 nm, M4 and M5 24 at 48, M6 32 at 64).
In port 5 the 790 nets under that rule were all inner nets of the tree, and
the builder's own leaf buffers drove the registers on the default rule. Since
f3fdac4 a clock gate drives its registers directly (flow/cts.tcl,
gate_remove_buffer) and its net keeps the rule down to their pins: port 9 had
2,906 nets under the rule, 1,446 of them driving 7,310 register clock pins
among the scan flip-flops' own M2 (runs/sixth_round.rst, section 3, found
the markers at those cells). Taking the rule off the window's leaf nets
brought both the markers and the time back to port 5's. (Port 9's window
was routed twice, once with a debug snapshot directory set that wrote
nothing: the same markers, 17 min 1 s; the table gives the plain run.)

flow/clock_leaf_rule.tcl (f45e546) takes the rule off every net that drives
a register's clock pin at the end of the clock-tree stage; the inner nets
keep it. On port 9's clock tree it cleared 1,446 nets into 7,311 register
pins (the count includes the lockup latches), and on top 11's 863 nets into
6,233 pins.

4 Port 9's detailed route
=========================

One call at 14 threads, with top 11's build beside it at two threads:

* pass 0: 1 h 05 min, 24,147 markers (port 7's one pass: 23,861), peak
  19.0 GB;
* pass 1: 1 h 57 min, 4,553 markers (port 8: 4,237 in 2 h 25 min at ten
  threads);
* pass 2: 4,403 markers at 40% after 39 minutes; stopped there for the
  finding of section 3, since the run could not end within the session.

Sampled every ten seconds for 15 minutes of pass 1, the router kept 13.5
cores busy on average; earlier in that pass it ran on one or two threads
for more than a minute at a time, waiting for single clips.

5 Port 10
=========

Port 9's clock-tree database with the rule taken off the leaf nets, then the
flow's global route and detailed route at 14 threads:

* global route and repair: 5 min 36 s, no overflow, 73 slew violations
  repaired with 73 buffers, functional setup +0.8 ps after repair, hold
  +3.7 ps with the shift overlay (port 9: +0.3 and +3.5 ps);
* detailed route, one call: pass 0 9 min 31 s and 11,515 markers; pass 1
  12 min 13 s, 1,349; pass 2 5 min 59 s, 663; pass 3 2 min 5 s, 5; the
  next passes 4, 4 and 0; 30 min 58 s for the call, peak 19.6 GB, no
  antenna violation. The partition's first route without a marker (port 9:
  3 h 41 min for two and a half passes).
* ECO stage (flow/eco.tcl sessions, 14 threads): route.odb read setup
  +25.4 ps and hold +17.7 ps at SS, hold -1.6 ps on 3 endpoints at FF;
  repair put in 90 hold buffers (hold +4.0 ps with the shift overlay, no
  endpoint left under the margin) and routed 181 nets again with the rest
  held: 122, 19 and 7 markers in its first three passes and 1 in each of
  the 22 after. It was stopped there for the session's time (the stage's
  route runs to pass 63, route_detail_iterations), so the finish stage took
  route.odb (FINISH_INPUT=route), and the hold miss at FF stands.
* finish from route.odb: setup +25.4 ps, hold -2.9 ps (both corners in one
  session, 12.0 ps total). The final abstract equals port 9's clock-tree
  abstract byte for byte (section 2), so top 11 and top 12 hold port 10.

6 Top 11 and top 12
===================

Top 11 is the whole flow of 6a47a8d from synthesis, built on port 9's
clock-tree views (build/v13/early on this machine) with the abstract of
section 2, at two threads beside the partition's router: placement setup
-0.3 ps; clock tree: trunk taps balanced to 619.1 to 627.1 ps (spread
8.1 ps, 28 stages added), core_clk and ctl_clk skew over the top's 7,780
sinks 112.8 ps before the balance and 34.3 ps after three rounds (832
buffers), setup +0.6 ps, hold -16.2 ps; global route: no overflow after the
router's extra rounds, functional setup +0.2 ps after repair, hold -9.4 ps
with the shift overlay after repair. Top 12 is top 11's clock tree with the
rule taken off its 863 leaf nets, routed globally at one thread.

7 Port 10's sign-off checks
===========================

``signoff run signoff/tsi_port.toml -j 14 --only lock,structure,placement,
grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,
constrained,exceptions,ir,drc,lvs`` on port 10's final database (finish from
route.odb, build/tsi_port pointing at it):

.. list-table::
   :header-rows: 1
   :widths: 16 14 52

   * - check
     - verdict
     - figures
   * - routing
     - pass
     - 6 of 7 items; the seventh asks to remove the pending row
       tsi_port:routing, which is removed
   * - drc
     - pass
     - on 39 of the die's 192 windows (sign-off's own sample); 3 of 4
       items, the fourth the pending row, removed
   * - lvs
     - pass
     - 7 of 8 items, the eighth the pending row, removed (the kit has no
       LVS deck: sign-off traces the GDS's metal and vias to the cells'
       pins)
   * - electrical
     - pass
     - 13 of 14 items, the fourteenth the pending row, removed
   * - slack
     - open
     - 40 of 42 items; hold at FF -1.6 ps in both modes on 3 endpoints
       (u_rx_path.g_lane[0].u_align.wr_data[5] into its buffer's register
       file, 3.0 ps in all); setup, hold at SS and TT met
   * - clocks
     - pass
     - 25 items; clock slew 44.2 ps at TT (at most 60; port 7, with the
       rule on the leaves: 38.7 ps), core_clk port skew 18.1 ps at SS (at
       most 50)
   * - ir
     - pass
     - VDD 0.761% (5.33 mV) and VSS 0.785% (5.49 mV) at a leaf clock
       buffer, at most 1.0% (port 7: 0.762% and 0.782%)
   * - sdc, constrained, exceptions
     - pass
     - 28, 19 and 3 items
   * - placement, structure, grid, parasitics, corners, lock
     - pass
     - 4, 7, 7, 3, 11 and 2 items
   * - antenna
     - not applicable
     - the kit has no antenna rules

The run ended SIGNOFF FAIL on routing, drc, lvs and electrical only for
their pending rows, which the run asked to remove and which are removed,
and OPEN on slack. The function group (bench, coverage, mutants, gatesim, rtl, equiv) and the
power, size, crossings, macros and goals checks were not part of this run;
the whole run of the level has not been made on port 10.

8 Open
======

* Partition: hold at FF (-1.6 ps on 3 endpoints). The ECO stage's held
  route has to end clean within the session: bound its passes, or route the
  marker's nets again, and compare as before; then the level's whole run.
* Top: top 12 is the next detailed route, against port 10's views, whose
  abstract it already holds. Its joined hold after repair (-44.6 ps against
  top 11's -9.4 ps, both reporting unrouted pins of new hold buffers) is
  not yet read.
* Design review R17 to R19 (clock slew at the top with default-spaced
  leaves, crosstalk, the rule's clearing criterion).
