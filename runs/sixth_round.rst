.. ============================================================================
.. sixth_round.rst: closure round three, the detailed route's markers
.. ============================================================================

=================================================================
Closure, third round: where the router's markers come from
=================================================================

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - diagnostics
     - port 7's routed database (23,861 markers after one pass) read
       outside the flow: markers by net, cell and local density; a
       detailed-route call on the routed database
     - sections 2 and 3
   * - port 8
     - tsi_port, port 7's global route (build of 8d2829c to b667458),
       detailed route of 28512c3 in one call, passes 0 to 2
       (``DETAIL_END_ITER=2``), ten threads
     - section 7
   * - top 10
     - tsi_top, top 9's clock tree, global route of 45d6732, three threads
     - section 6
   * - window routes
     - a 40 x 30 um window of port 7's global route (everything outside
       it removed), routed alone, with and without more padding at the
       scan flip-flops and clock gates
     - section 9
   * - port 9
     - tsi_port, port 7's placement, clock tree and global route of
       45d6732, four threads
     - section 10
   * - ECO on port 5
     - the ECO stage with the markers' nets routed again, on a copy of
       port 5's routed database (2,007 markers), four threads
     - section 5

2 The router starts again on every call
=======================================

flow/detail.tcl ran the router in calls, writing the database after each,
so that a later call would go on from the wires of the one before. A call
on port 7's routed database (a diagnostic session, six threads) read the
guides, assigned tracks for all 459,140 wires again and began pass 0 anew;
it was stopped there. A second call therefore repairs nothing that the
first left, and port 7's second call in the last round had started from
nothing. The router now runs in one call (28512c3) and writes the database
when it ends; ``DETAIL_END_ITER`` bounds the passes of a run that has to end
within the time at hand.

What one call leaves is repaired by the ECO stage, which holds every other
net as fixed metal and routes only the nets that it names (section 5).

3 Markers of port 7's first pass
================================

Port 7's single pass left 23,861 markers (runs/fifth_round.rst, section 6).
Each marker's centre was matched to the cell under it (scripts/
markers_by_cell.tcl on port 7's route.odb):

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14

   * - under the marker
     - markers
     - cells
     - per cell
   * - SDFHx1 (scan flip-flop)
     - 8,090
     - 11,497
     - 0.70
   * - ICGx5 (clock gate)
     - 1,726
     - 1,525
     - 1.13
   * - OA22x2
     - 724
     - 1,821
     - 0.40
   * - AO21x1
     - 1,167
     - 6,839
     - 0.17
   * - every other cell
     - 5,599
     - 37,949
     - 0.15
   * - between cells (the padding sites)
     - 7,828
     -
     -
   * - within 3 um of a register file
     - 618
     -
     -

The scan flip-flop carries its own M2: SDFHx1's view (the platform's LEF)
has 3.93 um of M2 in pins and obstructions over its 1.35 um width, about
three of the row's M2 tracks across the whole cell, where DFFHQNx1 has
1.16 um over 1.08 um. A row of scan flip-flops is a wall on M2, and each of
their D, SI and CLK pins is an M2 shape that a via from M3 has to land on.
The clock gate's per-cell rate is the highest; its GCLK and CLK pins are on
M2 too. The 2,997 nets that drive a register's or a gate's clock pin
(6% of 49,655 nets) are in 10,064 markers (42%), 57% of those on M3 and M4.
89% of their DEF segments lie on M1 to M3: the clock's layer range (M4 to
M6) applies to the tree's inner nets only, and is not the cause.

By local density (5 um bins of cell area over free area, port 7's routed
database) the markers per bin rise from about 30 at 45 to 55% to 44 to 47
at 60 to 65% and 64 at 70 to 75%; the bins over 60% are where the clock
tree's gates, padding and hold buffers landed (after placement 2 bins
stood at 75% or more, after the tree 25). Even the sparse bins carry about 30
markers each, so density alone is not the cause either: the flip-flops'
own M2 is.

4 Top: the configuration bus's long stretch
===========================================

Top 8's worst setup path at sign-off (-291.9 ps at SS, cfg_wdata[19] into
u_port7) spends 490 ps on one net: place21533 (BUFx6f, x 139.5 um) drives
u_port5's pin and place21530 (BUFx3, x 405.8 um), both at y 125.6 um in the
band, over 536 um of wire (M5 187, M6 164, M4 94, M7 66 um) and 96 fF. The
flow's repair holds wires to 150 um at the top. Two more buffers of the same
chain, place21531 and place21532, stand in top 8's clock-tree database and
are gone from its global-route database: the setup repair at the global
route removed 95 buffers (RSZ-0059), these among them, on an estimate that
read the path as met. Setup repair after placement now keeps the buffers
that repair put in (``-skip_buffer_removal``, flow/load.tcl), at both
levels and in the ECO stage.

5 ECO stage with the markers' nets
==================================

The ECO stage can also route again every signal net in a marker of the
routed database, against the held nets around it (setting
``eco_route_marker_nets``, flow/eco.tcl); a later call of the router cannot
do that (section 2). On a copy of port 5's routed database (2,007 markers),
at four threads beside port 8's router:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - step
     - figure
   * - hold buffers of the repair (shift mode joined)
     - 515
   * - signal nets in markers, unwired
     - 1,022
   * - nets routed in all (new, changed, in markers)
     - 2,054
   * - first pass of the held route
     - 36 min, 7,311 markers on the routed nets
   * - second pass
     - 43 min, 2,384 markers on the routed nets

It was stopped in its third pass, at 21 GB, when the machine had 4 GB left
beside port 8's router (19 GB). Each pass of the held route covers the whole
die, so a repair of a few thousand nets costs about as much as a pass of the
whole route. Not yet shown to end below the routed database's count, the
option is off.

6 Top 10 at its global route
============================

Top 10 is top 9's clock tree (top 7's placement, port 7's clock-tree views,
the trunk's pin stage and the register-file input buffering) with the
global route of 45d6732: setup repair keeps its buffers, and repair aims at
80% of the slew limit. Three threads, beside port 8's router. The flow's own
figures (global-route parasitics, SS and FF): 63 register-file input nets
buffered, functional setup +0.1 ps after the setup repair, and -144.1 ps
setup and -24.0 ps hold with both modes joined after the hold repair (top 9:
-273.7 and -25.7 ps; the joined setup includes the lockup latches' borrow
from scan_clk, a path of neither mode). In a diagnostic session a mode (the
sign-off SDC, SS, placement parasitics, clock wires at M5's resistance):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - figure
     - top 10
     - top 8 at its global route
   * - functional setup
     - -29.2 ps on 20 endpoints
     - -69.0 ps on 14
   * - functional hold
     - +14.0 ps
     - -28.2 ps on 10
   * - shift hold
     - +30.0 ps
     - -21.9 ps on 41

The worst setup path runs from the request crossbar's bank-select register
(u_request_crossbar.request_bank[13], clock at 700.8 ps) to bank 7's read
address (the register file's clock at 604.3 ps): the register files' clock
pins stand about 96 ps before the registers that launch into them. The
balance pads a register file's clock pin only through the leaf buffer that
drives it (flow/clock_balance.tcl), and these leaves were left early. The
limit on core_clk skew counts register-file clock pins too, so the next top
tree has to bring them to the registers' window. Top 10 was not routed in this round.

7 Port 8: two passes in one call
================================

Port 8 is port 7's global route, routed again in one call of the router at
ten threads, with nothing else of that size on the machine for its first
pass::

    pass 0   1 h 29 min   23,861 markers   (14 h 10 min of processor time)
    pass 1   2 h 25 min    4,237 markers   (peak 20.3 GB)

Pass 0 reached the same count as port 7's at eight threads. Pass 2 had
reached 10% after 12 minutes when the run was stopped: at that rate it would
have ended after the time left for this round, and the router writes its
database only when the call ends, so port 8 left no database. Port 7's
routed database (one pass) stays the partition's. Two passes take about
four hours at ten threads, against 2 h 19 min for port 5 at eight; a route
to a clean result needs the machine for most of a session from its start.

8 Top 8's sign-off, the rest
============================

The checks of top 8 that were still running when the last round's record
was written ran again (``signoff run --only
routing,clocks,sdc,constrained,exceptions,goals``, with build/tsi_port on
port 7's routed database; a first start was stopped for memory beside port
8's router and the ECO copy):

.. list-table::
   :header-rows: 1
   :widths: 18 72

   * - check
     - top 8
   * - clocks
     - pass: clock slew 58.4 ps at TT (at most 60; top 6: 51 pins over,
       worst 229 ps), port skew 29.2 ps, core_clk mean arrival at the
       top's registers 686.5 ps at SS, scan_clk 761.3 ps; the row
       tsi_top:clocks is removed
   * - constrained
     - pass: the eight answer registers of cfg_rdata[31] are gone with the
       bridge change; the row tsi_top:constrained is removed
   * - sdc, exceptions
     - pass
   * - routing
     - open: 19,398 violations, 36 of 39 items (7,653 M2 end-of-line
       keep-out, 2,310 M2 shorts, 1,341 M2 end-of-line spacing, 1,103 M3
       end-of-line keep-out)
   * - goals
     - not judged: its figures come from checks left out of this run

The verdict was SIGNOFF FAIL (clocks and constrained failed only on their
pending rows, now removed; routing open).

9 Window routes
===============

A window of 40 x 30 um of port 7's global route (x 50 to 90 um, y 30 to
60 um: 3,692 cells, 798 of them scan flip-flops, no register file; 2,506 of
port 7's 23,861 markers lay in it) was cut out (scripts/route_window.tcl),
everything outside it removed, routed globally again and then routed in
detail alone, with the flow's layers and reserves. The window carries no
through traffic, so its counts sit below the whole route's:

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18

   * - pass
     - markers
     - minutes (8 threads)
     - with two sites of padding at SDFH and ICG cells (4 threads)
   * - 0 (optimisation)
     - 1,748
     - 6.3
     - 1,643
   * - 1 (optimisation)
     - 300
     - 5.1
     - 242
   * - 2 (optimisation)
     - 174
     - 9.4
     - 214
   * - 3 (optimisation)
     - 4
     - 6.4
     - 0
   * - 4 and 5 (guide tiles)
     - 1 and 1
     - 0.9 and 0.0
     - (ended clean)

The router does converge on this placement: four optimisation passes take
the window from 1,748 markers to 4, and the passes after them cost under a
minute. More padding at the scan flip-flops and clock gates lowered the
first two passes' counts by 6% and 19%, raised the third's by 23%, and
ended clean after the fourth; in one window that is no more than a hint
for the placement, and it was not taken into the flow. Scaled by the markers (the whole
route has about 14 times the window's), the four optimisation passes of the
whole partition take about six hours of an eight-thread machine share;
port 8's first pass, 1 h 29 min at ten threads, fits that scale, its second
(2 h 25 min) ran beside the ECO copy and the top's sign-off. A route of
the partition to a clean result therefore needs the machine to itself from
the start of a session, at 14 threads.

10 Port 9 at its global route
=============================

Port 9 is port 7's placement through the clock tree and global route of
45d6732 (setup repair keeps buffers, repair aims at 80% of the slew limit),
four threads. Its clock tree repeats port 7's to the figure (1,178 balance
buffers, setup -349.2 ps in the joined session's lockup-latch borrow, hold
+3.8 ps). At the global route the slew repair found 71 violations (port 7:
28) and inserted 71 buffers in 49 nets; 34 register-file input nets were
buffered beside their pins; functional setup +0.3 ps after repair (port 7:
+0.2 ps), hold +3.5 ps with both modes joined (port 7: +2.0 ps), no
overflow, 446,561 um of global wire, 47,152 cells. It is the partition's
next detailed route.
