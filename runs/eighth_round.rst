.. ============================================================================
.. eighth_round.rst: closure round five, the partition's ECO and the top's clock nets
.. ============================================================================

=========================================================================
Closure, fifth round: the partition's ECO and the top's clock sink slew
=========================================================================

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - port 11
     - tsi_port, port 10's routed database (flow of f45e546), ECO stage of
       5c35a59 (hold margin 8 ps, route of every net on its guides),
       finish, GDS and views, 14 threads
     - sections 2 and 3
   * - port 11 sign-off
     - ``signoff run signoff/tsi_port.toml -j 13 --record``, the whole
       run, on port 11's final database
     - section 3
   * - coupling bound
     - scripts/coupling_bound.tcl on port 11's final database and
       extraction, SS and FF, coupling factors 0, 1 and 2
     - section 4
   * - top 12 diagnostics
     - top 12's global route (fourth round) timed at FF with global-route
       parasitics, and the slew at every clock net's sinks at SS, at its
       clock tree and its global route
     - section 5
   * - top 13
     - tsi_top, top 11's placement, clock tree of 58868fa (sink-slew
       repair), global route and detailed route, on port 10's final views
     - section 6
   * - top 14, top 15
     - top 11's placement on port 11's final views, clock tree and global
       route of ee3133e (revised sink-slew repair) and of e160a72 (scan
       taps at the scan_clk pins, leaf rule of a7082be), two threads
     - section 8

2 Port 11: the ECO stage's route of every net
=============================================

Port 10's ECO (fourth round) put in 90 hold buffers, then routed the 181
changed nets with every other net held as fixed metal; that route stood at
one marker for 22 passes and was stopped. The same database's own route had
ended at 0 markers in 31 minutes at 14 threads from the global route's
guides. The stage now has a setting eco_route_scope: ``held`` (as before)
or ``all``, where every signal net loses its wires, keeps its guides (those
of the changed nets come from the repair's incremental global route), and
the level's own route runs again; tsi_port uses ``all`` (5c35a59). The
partition's ECO hold margin is 8 ps (eco_hold_margin_ps), since a new
route moves slack by a few ps and hold inside a partition reads 4 to 6 ps
worse in flat timing than alone.

On port 10's route.odb, 14 threads:

* timing of route.odb (the fourth round's sessions, same database): setup
  +25.4 ps and hold +17.7 ps at SS, hold -1.6 ps on 3 endpoints at FF;
* repair, 242 s: 902 hold endpoints under the margin, 131 insertions (899
  cells, +0.9% area), hold +8.0 ps with the shift overlay, no endpoint left
  under the margin;
* route of every net (47,339 nets unwired), 1,939 s: 1,286, 600, 3, 1, 1
  and 0 markers in its passes, no antenna violation;
* timing of eco.odb: setup +22.6 ps and hold +22.8 ps at SS, hold +5.6 ps
  at FF, no endpoint under 0; the comparison passed;
* finish: setup +22.6 ps, hold +4.9 ps (both corners in one session).

The layout picture is runs/tsi_port11_route.png.

3 Port 11's sign-off
====================

``signoff run signoff/tsi_port.toml -j 13 --record`` on port 11's final
database (build/tsi_port pointing at it), the level's first whole run since
the second round, took 60 minutes and ended **SIGNOFF PASS**: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. The pending row tsi_port:slack was removed before the run, since
the partial runs of port 11's checks showed slack passing. The figures are
in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 22 40 26

   * - figure
     - port 11
     - port 10 (fourth round) or earlier
   * - setup slack, SS (func)
     - +22.6 ps
     - +25.4 ps
   * - hold slack, FF (func and shift)
     - +5.6 ps
     - -1.6 ps on 3 endpoints
   * - hold slack, TT and SS (func)
     - +12.8 ps, +22.8 ps
     - met
   * - clock slew at TT
     - 38.6 ps (at most 60)
     - 44.2 ps
   * - core_clk mean arrival and port skew (SS)
     - 273.8 ps, 19.7 ps (at most 50)
     - 18.1 ps port skew
   * - scan_clk port skew (shift, SS)
     - 47.9 ps (at most 500)
     - 
   * - static IR drop
     - 0.784% (5.49 mV), at most 1.0%
     - 0.785%
   * - power (workload, TT)
     - 79.8 mW, of which 58.2 mW in the register files and 10.7 mW in
       the clock
     - 76.2 mW (port 5)
   * - router markers, DRC faults (39 of 192 windows)
     - 0, 0
     - 0, 0
   * - cells placed, utilisation
     - 48,052, 59.5%
     - 60.0% (port 5)
   * - mutants caught, in control
     - 86.7%, 85.0%
     - 26 of 30, 17 of 20
   * - bench runs
     - 429 s in all (ten runs), 873.5 words per 1000 cycles, no word lost
     - 424 s

Hold at FF (+5.6 ps) is the tightest margin, and section 4 shows that it
rests on the coupling capacitance as extracted. The ten bench runs took
429 s, and sign-off notes that over 40 s makes gatesim and mutants slow (the
whole run's mutants check took 15 minutes); the run time stays listed.

4 Crosstalk bound
=================

Nothing in the flow or sign-off computes crosstalk delta delay (design
review R18). scripts/coupling_bound.tcl reads port 11's final database and
its own extraction (final.spef) in one session a corner, with OpenSTA's
coupling factor: each coupling capacitance is grounded times the factor, 1
as sign-off reads it and 0 as if every neighbour switched the same way.
Every net gets the factor at once, clock nets too, so the figures bound
rather than estimate.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 16 16

   * - corner
     - factor
     - setup WNS (ps)
     - hold WNS (ps)
     - hold endpoints under 0
   * - SS
     - 1
     - +22.6
     - +22.8
     - 0
   * - SS
     - 0
     - +55.1
     - +9.3
     - 0
   * - FF
     - 1
     - +367.1
     - +5.6
     - 0
   * - FF
     - 0
     - +375.6
     - -13.9
     - 82

The 82 endpoints at FF with the coupling removed are the register files'
write data and enables (worst u_tx_path.g_lane[1].u_buffer.u_ram.u_macro/
wdata_in[49], whose hold time is 50 ps). A factor of 2 gave factor 1's
slacks to 0.1 ps at both corners, so the reader takes no factor above 1 and
the setup side (a neighbour switching the other way) is not bounded by this
report. Setup at SS gains 32.5 ps with the coupling removed, which is the
size of the coupling's share of the slow paths.

5 Top 12's register-file hold
=============================

Top 12 (fourth round) ended its global route with joined hold at -44.6 ps,
where its hold repair had read +4.57 ps. Timed at FF with global-route
parasitics, the functional mode alone reads -44.6 ps, on bank 3's register
files: g_bank[3].u_bank.g_pair[0].u_right.u_macro/wen_in, launched at
401.5 ps (clock network) against a capture clock of 509.9 ps at wclk, with
the macro's 50 ps hold time. The capture clock's last two stages are
clkbuf_2_3__f_core_tap2_1_net_plain0_net (BUFx16f, 23 loads, 67.8 fF,
14.7 ps at its output) and sram_clk_39 (BUFx8): the wire to sram_clk_39/A
adds 73 ps and leaves 220 ps of slew there, so the BUFx8 takes 114 ps at
FF. The net's driver stands 35 um south of its sinks, which are spread over
70 um (six register-file clock buffers and the balance's padding).

The tree stage upsized a clock buffer by the slew at its own output. Read at
the sinks instead (slew at every input pin of every clock net, SS):

.. list-table::
   :header-rows: 1
   :widths: 30 16 40

   * - database, parasitics
     - nets over 60 ps
     - worst
   * - top 12 clock tree, placement
     - 42
     - scan_tap0_1_net 199.9 ps (trunk); clknet_2_1_0_core_tap0_1_net_plain0_net
       150.9 ps at sram_clk_0/A
   * - top 12 global route, global route
     - 48
     - clknet_2_3__leaf_core_tap2_1_net_plain0_net 226.5 ps at sram_clk_39/A

flow/clock_sink_slew.tcl (58868fa) mends, before the balance, every clock
net of the top whose worst sink slew at SS with placement parasitics is
over 60 ps (cts_sink_slew_bar_ps): sinks spread over more than 24 um or more
than 16 are split into groups behind a buffer each (once a net); a driver
more than a fifth of the span from its sinks' centre is moved there;
otherwise the driver is upsized. The trunk's nets and the partition
branches are held (dont_touch) and only counted. On top 12's clock tree, in
a diagnostic session (three passes): 16 nets split, 10 drivers moved, 3
upsized, 6 free nets left over 60 ps.

6 Top 13
========

Top 11's placement (build of 6a47a8d) with port 10's final views, clock
tree of 58868fa, two threads:

* clock tree: trunk taps 628.9 to 635.5 ps (6.6 ps spread, 25 stages);
  sink slew 52 nets over 60 ps before the repair (26 held), 27 nets split,
  9 drivers moved, 4 upsized in four passes; after the balance and hold
  repair one free net over the bar (62.2 ps at clock_slew_59/A) and the 26
  held ones (scan_clk taps 197 to 198 ps at the partitions' scan_clk pins,
  core_clk partition branches 80 to 82 ps); core_clk and ctl_clk over the
  top's 7,780 sinks 669.3 to 695.8 ps (26.5 ps skew, four rounds, 626
  buffers); setup +1.4 ps, hold +5.4 ps (top 11: +0.6 and -16.2 ps);
* global route: before repair setup -214.0 ps, joined hold -68.0 ps;
  after repair (1,102 buffers for slew, 149 hold buffers to +10.0 ps) and
  the incremental route functional setup +0.1 ps and joined hold -41.7 ps,
  the worst 8 endpoints bank 2's register-file write data and addresses.

The worst path, at FF with global-route parasitics: the launching register
g_bank[2].u_bank.g_pair[0].u_left.wdata[34] is clocked at 383.9 ps, the
capture pin g_bank[2].u_bank.g_pair[2].u_left.u_macro/wclk at 500.3 ps, and
the capture path runs clkbuf_2_1__f_core_tap2_1_net_plain0_net (BUFx24, 10
loads) over a long wire to clock_slew_131 (a split buffer with one load,
87.9 ps) and sram_clk_33; with 35.9 ps of reconvergence credit and the
macro's 50 ps hold time the slack is -41.65 ps. The split had put a buffer
at the far end of the wire instead of shortening it (section 7).

The detailed route (flow/detail.tcl, one call, 10 threads, two threads of
top 14 and top 15 beside it) is the top's first without a marker: 20,747,
3,206, 2,263, 43, 3, 3 and 0 markers in passes 0 to 6 (top 8: 30,870 after
its first pass), 2 h 36 min, peak 22.3 GB. The finish stage, on port 11's
final views, read setup -135.3 ps and hold -40.9 ps (both corners in one
session). The setup misses are the configuration bus into the partitions:
cfg_addr[10] leaves its register at 695.1 ps (clock network, SS), passes a
hold buffer of 109.6 ps and six repeaters, and reaches u_port3/cfg_addr[10]
at 1,432.1 ps, against a capture edge of 1,339.9 ps at the partition's
core_clk pin and a setup time of -13.2 ps from the partition's view. The
top's registers launch about 80 ps after the partitions' registers capture
(R14 and F6 of the review: the top is balanced to its own latest register,
692.6 ps, not to the partitions' arrival). The hold misses are bank 2's
register-file write pins, as at the global route.

7 A review of the sink-slew repair
==================================

The change of 58868fa was read against the specification, the plan and the
project's documents while top 13 routed. Its findings are R21 to R25 of the
design review:

* R21: the register files hang on their tap's plain tree, the registers that
  write them behind the bank's clock-gate clones, so the two paths part at
  the tap and the reconvergence credit covers little of them (open);
* R22: a split before a move added stages, seven clock paths with two split
  buffers, a buffer for a group of one, tap 0's plain registers 39 ps behind
  its gated ones; the repair now moves, then upsizes, then splits leaf nets
  only (ee3133e);
* R23: the trunk's FIRM cells could be moved; now held (ee3133e);
* R24: the bar is read on placement parasitics only; the worse edge is read
  now, a report at the global route is still to come;
* R25: the scan_clk taps stood at the core_clk pins' x (e160a72 moves them).

R19 of the fourth round is fixed beside them (a7082be): the leaf rule is
taken off only nets whose every load is a clock pin, which on port 9's and
top 11's trees clears the same 1,446 and 863 nets as before.

8 Top 14 and top 15
===================

Both start from top 11's placement with port 11's final views. The table
compares their clock trees and global routes with top 13's.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18

   * - figure
     - top 13 (58868fa)
     - top 14 (ee3133e)
     - top 15 (e160a72)
   * - sink repair: moved, upsized, split
     - 9, 4, 27
     - 30, 13, 7
     - 30, 13, 7
   * - nets over 60 ps after the balance (held)
     - 27 (26)
     - 27 (26)
     - 21 (20)
   * - taps after the trunk balance (ps)
     - 628.9 to 635.5
     - 635.7 to 646.1
     - 635.7 to 646.1
   * - top registers after the balance (ps), skew
     - 669.3 to 695.8, 26.5
     - 679.5 to 711.0, 31.5
     - 679.3 to 711.5, 32.2
   * - scan_clk at the partition pins (ps)
     - 414.0
     - 413.9
     - 335.1
   * - clock-tree setup, joined hold (ps)
     - +1.4, +5.4
     - -2.5, +6.6
     - -1.7, +8.4
   * - global route before repair: setup, joined hold (ps)
     - -214.0, -68.0
     - -221.0, -25.2
     - -225.8, -48.8
   * - after repair: functional setup, joined hold (ps)
     - +0.1, -41.7
     - +0.1, -8.7 (785 hold buffers)
     - 0.0, -10.5 (311 hold buffers)

9 Top 13's sign-off checks
===========================

``signoff run signoff/tsi_top.toml -j 12 --only lock,structure,placement,
grid,routing,parasitics,corners,slack,clocks,electrical,sdc,constrained,
exceptions,ir,lvs,macros,levels,crossings,size`` on top 13's final database
with port 11's final views and GDS (drc and the function group left out, as
the top's deck run is most of a whole run). The table gives the verdicts
that the run had reached when this record was written.

.. list-table::
   :header-rows: 1
   :widths: 16 14 52

   * - check
     - verdict
     - figures
   * - lvs
     - pass
     - 7 of 8 items; the eighth asks to remove the pending row
       tsi_top:lvs, which is removed (top 6: 1,317 shorts)
   * - macros
     - pass
     - 11 of 12 items; the twelfth asks to remove tsi_top:macros, which is
       removed: the abstract the top was built on and the final one agree
   * - slack
     - open
     - 34 of 42 items: setup -135.3 ps at SS on 128 endpoints (the
       configuration bus into the partitions), output setup -13.4 ps
       (scan_out[0]), hold -40.0 ps at FF on 252 endpoints (bank 2's
       register files), -17.7 ps at TT on 44 and -13.8 ps at SS on 2, the
       same in shift mode
   * - electrical
     - open
     - 9 of 13 items: 8 pins over 320 ps at SS (1 at TT), worst 433.7 ps
       at _26293_/A2 (top 8: 92 pins, worst 1,063 ps)
   * - routing
     - pass
     - 5 of 6 items; the sixth asks to remove the pending row
       tsi_top:routing, which is removed (top 8: 19,398 violations)
   * - ir
     - pass
     - VDD 1.38% (9.68 mV) and VSS 1.15% (8.08 mV) at the bump sites, at
       most 1.5% (top 8: 1.40% and 1.31%)
   * - lock, size, structure, placement, crossings, grid, parasitics,
       corners
     - pass
     - 2, 2, 7, 4, 4, 7, 3 and 11 items

10 Open
=======

* Top: hold at the register files (R21) and setup on the configuration bus
  into the partitions (R14: the top's registers launch after the
  partitions capture). Top 15, with this round's clock-tree fixes, is in
  its detailed route on this machine; its global route reads joined hold
  -10.5 ps after repair. The top's ECO stage is untried.
* Top: sign-off's drc and the function group were not run on top 13; the
  clocks, sdc, constrained, exceptions and levels checks of the partial run
  had not ended when this record was written.
* Crosstalk: the setup side is not bounded (section 4).
* The bench's ten runs take 429 s against the aim of 40 s.
