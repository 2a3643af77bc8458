.. ============================================================================
.. first_pass.rst: clock trees, routing and sign-off of both levels
.. ============================================================================

===========================================
First full pass: clock trees to sign-off
===========================================

1 Runs
======

Every run starts from the placed database of the committed flow and uses
the stages cts, route (global route, repair, antennas), detail and finish.
Repair sees SS and FF together. Figures are the tools' own lines unless
said otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20

   * - Run
     - Content
     - Outcome
   * - port 1
     - tsi_port, stock tree, SRAM clock pins on the nearest register leaf,
       hold margin 10 ps
     - stopped in detailed route (not reproducible from the flow)
   * - port 2
     - port 1 with early gated branches delayed to the free tree
     - stopped in the second detailed-route pass
   * - port 3
     - port 2 with a hold margin of 4 ps
     - detailed route not finished (section 5)
   * - top 1
     - tsi_top, band of 120 um, stock tree with the partitions' insertion
       delay
     - stopped after the tree
   * - top 2
     - top 1 with the insertion delay left out
     - stopped in repair at global route (GRT-0228)
   * - top 3
     - top 1 with the core_clk and ctl_clk trunks, no repair at global
       route
     - detailed route not finished (section 5)

2 Clock tree of tsi_port
========================

The stock tree treats each of the partition's 384 clock gates as a macro
sink and balances the branches behind them against the free registers only
coarsely. At SS the registers' core_clk latencies spread from 331 to
447 ps: the branches behind the descrambler's word gate came earliest
(333 ps mean) and the free registers latest (395 ps mean).

The balance step (flow/clock_balance.tcl) puts one BUFx2 ahead of each
gate whose registers are more than 6 ps early, and repeats until none is.
It took four rounds and 546 buffers in port 3. The spread is given in the
table below, read on port 1's tree before repair, without and with the step
applied in a separate session (placement parasitics, clock wires at M5's
resistance).

=======================  ============  ============
core_clk at SS           Stock tree    Balanced
=======================  ============  ============
earliest register        331 ps        384 ps
latest register          447 ps        447 ps
=======================  ============  ============

Of the balanced tree's 9,759 register pins, 9,609 lie between 380 and
410 ps. The latest pins are two SRAM clock pins and three lockup latches on
two overloaded leaves. The lane and tx clocks were not changed (134 to
186 ps at SS, at most 31 ps apart within one clock).

3 Routing of tsi_port
=====================

Port 2 took 7,766 hold buffers after the tree. Of their loads 6,480 are
scan inputs: the direct Q to SI links of the chains miss the 10 ps hold
margin by a few ps each. The buffers crowded M2, and the first
detailed-route pass ended with 19,773 markers after 61 minutes, most of
them on M2 (5,028 end-of-line keep-out, 1,599 shorts, 3,266 rechecks). The
second pass stood at 11,040 markers after 66 minutes and was stopped.

The hold margin covers the few ps by which hold inside a partition reads
worse in flat timing than alone. At 4 ps the tree step took 4,173 hold
buffers (port 3), but the first detailed-route pass still ended with
19,267 markers, so the crowding of M2 does not come from the hold buffers
alone. The pin density of the placed rows (60% utilization after the tree)
and the layer adjustment of 0.25 on M2 are the next suspects. Port 3 is
routed with two passes (route_detail_iterations = 1, counted from 0) so
that the rest of the flow and sign-off can run on it; its markers are part
of this pass's result.

4 Clock tree of tsi_top
=======================

With the partitions' insertion delay counted, the stock tree delayed the
top's registers by two chains of 15 delay buffers to about 1 ns, while
ctl_clk stayed at 110 to 238 ps. Setup read -761.9 ps and hold -733.1 ps
after the tree. Leaving the insertion delay out still gave a core_clk tree
of about 750 ps across the die against 110 to 238 ps for ctl_clk, with
setup -309.2 ps and hold -289.0 ps.

The trunks of the plan (flow/clock_trunk.tcl) gave, after the tree and its
repair::

    TRUNK spine 184.14 um taps 82.7 247.7 412.8 577.8 buffers 41 tap nets 297 macro pins 0
    TRUNK 96 SRAM clock pins hung on 96 of 181 leaves
    CTS setup wns_ps -199.1 tns_ps -434.9
    CTS hold wns_ps -59.2 tns_ps -59.2

The worst setup path is a bank's write data into its macro. Its macro
clock pin hangs on a leaf 159 ps of wire away, so hold repair put eleven
delay cells (1.2 ns) in the data path, which then misses setup. The hang
picks one leaf for each pin, and the nearest free leaf is not always near.

5 Global and detailed route
===========================

Both levels routed globally without overflow. The figures are given in the
table below (SS and FF together, global-route parasitics).

==========  =========  =============  =============  ==========================
Run         Overflow   Setup (ps)     Hold (ps)      Detailed route
==========  =========  =============  =============  ==========================
port 3      0          +1.3           +3.2           pass 0: 19,267 markers;
                                                     pass 1: 14,143 at 30%
top 3       0          -271.9         -78.0          pass 0: 19,648 markers at
                                                     80%
==========  =========  =============  =============  ==========================

Port 3's figures are after repair at global route; top 3 had no repair
there, because incremental global routing during the repair of top 2
stopped with GRT-0228 (an edge usage of 65531 against a limit of 3300).

Neither detailed route had finished when this record was written: port 3's
first pass took about 55 minutes and its second ran at about 100 minutes,
and top 3's first pass ran past an hour. So no level has a routed
database, GDS or whole sign-off run yet, and the README's figures that need
them are still open. The pin density of M2 is the
cause to work on before the next pass, together with the SRAM clock pins
at the top.

6 Static IR drop
================

The own IR check (scripts/ir_drop.tcl, TT, input activity 0.2, bump sites
on a 40 um pitch) was run on the databases that exist. Its lines::

    PASS tsi_port_VDD: worst 6.92 mV, 0.989% of 0.700 V, share 1.0%
    PASS tsi_port_VSS: worst 6.28 mV, 0.898% of 0.700 V, share 1.0%
    FAIL tsi_top_VDD: analysis stopped: PSM-0069
    FAIL tsi_top_VSS: worst 36.25 mV, 5.178% of 0.700 V, share 1.5%

The partition was read after its tree (port 3) and the top at placement
(top 3). The first top run also stopped on VSS, because the platform gives
M8 and M9 no resistance (PSM-0021); the check now sets the extraction
rules' values. VDD stopped on three taps and an end cap in the row below
the keep-out: the keep-out's obstruction cut that row's rail east of
x = 620 um. Rows that abut the keep-out now stop at it as well; with that
floorplan every supply shape and tap of the top is connected after tap
insertion (check_power_grid), where the old one left the three cells
unconnected. The top's VSS drop is over its share by a factor of 3.5 and
was not analysed further.
