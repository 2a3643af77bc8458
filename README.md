# Bergerac-TSI

Bergerac-TSI is the fine-grain ODUflex switch of an 800G OTN line-card chip, implemented in ASAP7 at a
1.0 GHz core clock. Eight OTU4 ports, each a hardened partition (`tsi_port`, placed eight times), terminate
four 27.95 Gb/s lanes per direction, deskew and descramble the line, and demap up to 32 GMP clients into
their own bank. The top (`tsi_top`) holds the eight banks of 384 words and a 128-bit 8x8 crossbar through
which every egress port maps clients from any bank back onto its own lanes.

![tsi_port 15 after finish, the present RTL, signed off](runs/tsi_port15_route.png)

![tsi_top 22 after finish, the RTL of fb25962 on port 14's views (not of the present RTL)](runs/tsi_top22_route.png)

**Status: the partition of the present RTL is signed off (port 15, SIGNOFF PASS); the top is not: top 24,
routed and repaired on port 15's views, ended SIGNOFF FAIL on routing, drc and electrical (run record
"Closure, twelfth round").** The last SIGNOFF PASS of the top is of the RTL of d774725 (top 19 on port
11). Seven faults of the RTL were repaired since, each with a test of the project's testbench that failed
before the repair and passes after it: the mapper sent words that the writer had already overwritten,
because it judged a lap by a write pointer older than its margin (test lap); the pace trim hunted over its
whole range with every clock nominal (test trim_settle; the trim is now set from the interval's lowest tx
fill); client words went out on stuff positions after egress_enable returned to 1 inside an MF (test
egress_reenable); an ingress disable counted a loss of frame (test ingress_disable); a tx buffer's fill left
0 to 64 at a tx reset (test tx_reset_fill); regions of R(n) lapped after a client's start and in steady
state at the allowed rates, because the region-size run did not match the mapper's fill at an access and the
Cm loop overshot after a start or a recentring (tests switch_start and steady_regions; the mapper now starts
a client at the set point (size - M) / 2, takes the Cm in use off the loop's error, and uses the lap margin
M = (P >> 9) + 2, and R(n) of specification section 6.2 is derived again); and a client whose source already
wrote when it started kept its read pointer at any fill up to size - M and lapped within an MF (test
live_start; the start now keeps the pointer only where the fill has just risen to the set point, and
recentres it otherwise, 508f9b0). The first five tests run in the bench run transients, switch_start and
steady_regions in the run axi, live_start in a run of its own in the partition's bench and after the interface test in the top's run interface_live_start (the top's bench may hold twelve runs; the top's function run in the CI of 24e87c3 failed the design check with thirteen).

The present RTL's layouts (run record "Closure, eleventh round"; the earlier databases of port 14 and tops
20 to 23 did not survive on the build machine, so both levels are laid out again from the flow):

- **Port 15** is `make final LEVEL=tsi_port THREADS=8` at 508f9b0, 63 minutes from synthesis to views:
  40,967 cells, detailed route 0 markers in 21 minutes, ECO stage 114 hold buffers with every net routed
  again (0 markers), finish setup +7.9 ps at SS and hold +2.4 ps. Its whole sign-off, `signoff run
  signoff/tsi_port.toml -j 8 --record`, ended **SIGNOFF PASS** with 28 checks: setup +7.9 ps, hold +3.3 ps,
  IR drop 0.606%, mutants 26 of 30 and 17 of 20, gatesim with every bench run at gate level.
- **Top 24** is the top's flow from synthesis (28,473 cells), placed and routed on port 15's early views
  (detailed route 0 markers in 49 minutes at twelve threads), then repaired on port 15's final views: ECO
  round 1 (803 hold buffers, every net routed again) left setup -17.2 ps; round 2 (ECO_HOLD_MARGIN_PS=2,
  ECO_DELAY_CELLS_HOLD_ONLY=1, held route) and round 3 (the nets of round 2's 2 markers routed again) ended
  at 0 router markers; finish setup +8.6 ps, hold +3.0 ps. Its whole sign-off, `signoff run
  signoff/tsi_top.toml -j 12 --record`, ended **SIGNOFF FAIL**: 26 checks passed, and routing (13
  corner-spacing faults on M2 and M3 beside the held routes, which the router does not count), drc (M2.S.6
  and M3.S.6 at the same places) and electrical (31 pins over the 0.32 ns slew limit at SS) failed. Top 25 routed the 18 nets of those faults
  again with every other net held: 9 faults stay in the same corner by bank 0, and the same 31 slew pins
  (`signoff --only routing,drc,electrical`, run record section 7).

The clock trees are built as structures at both levels, with clock gates cloned to leaf level and each
node padded by measured arrival after every legalisation, the clock leaf nets on the default routing rule
(f45e546), the top's critical nets on upper layers by resistance after repair (13c8fec), and shift mode
joined to the functional one for hold repair. The RTL is frozen at commit 6e5afc1 (specification, section
11.5); the changes since, each with its reason and test, are the bridge's answer bit 31 (8088f14), the
partitions' scan chain order (f3fdac4) and the seven repairs above (merges 40f0a95, 7e39538, 8a3aa00,
77e3337, d5c8ebb and fb25962, and 508f9b0).

## Targets and results

Each figure names the run that made it (see `runs/runs.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port and direction | >= 870 words per 1000 cycles | 873.5 | bench workload (signoff bench, tsi_top) |
| Bench run time | about 40 s | the partition's bench check took 1,051 s of wall clock in port 15's whole run (twelve runs, live_start among them, eight jobs); 665 s (tsi_port, eleven runs) and 672 s (tsi_top, twelve runs) before the regions and live_start tests | port 15's whole run (eleventh round); port 12's whole run (ninth round); `signoff --only bench` on tsi_top, bench of 8fde7cf (eighth round) |
| Words lost in the sustained run (100 ns skew, +-20 ppm) | 0 | 0 | bench workload |
| Mutants caught (tsi_port draw) | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | signoff mutants in port 15's whole run (eleventh round) |
| Line and branch coverage | >= 90% at both levels | tsi_port 99.8% and 99.7%; tsi_top 99.9% and 99.8% | signoff coverage in port 12's whole run (ninth round) and in the top's function run on the bench of 8fde7cf (eighth round) |
| Mutants caught (tsi_top draw) | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants in the top's function run on the bench of 8fde7cf (eighth round) |
| tsi_port size | about 24,000 cells (limit 48,000 x 1.5) | 40,967 at CLIENTS = 32 (40,904 on port 14, 40,510 at d774725) | port 15 synthesis (eleventh round); port 14; port at d774725 |
| tsi_top own size | about 17,000 cells (limit 34,000 x 1.5) | 28,473 | top 20 synthesis (eighth round) |
| SLVT share | <= 32% of cells | 7.4% (tsi_port), 8.2% (tsi_top) at synthesis; 2.11% (tsi_port) and 0.96% (tsi_top) of the finished cells | CI run of 7ad5dd8, synthesis; `make slvt-share` on port 5 and top 5 |
| No control output unknown after reset (four-state) | none | 0 of 401 samples in 100 ns after a 50 ns reset | `make four-state` (Icarus, tsi_top) |
| Partition utilization | 52% | 51.9% at the floorplan (scan flops in), 53% placed, 60.0% finished | CI run of 7ad5dd8, placement; sign-off run of port 5 |
| core_clk WNS at placement, SS, 5% OCV, ideal clocks | >= -50 ps | +9.4 ps (tsi_port), -1.3 ps (tsi_top) | CI run of 7ad5dd8 (tsi_port), tsi_top 2 placement |
| Middle band routing (design review R10) | no overflow | 0 with a band of 120 um (25,482 at 80 um) | tsi_top global route, runs/top_placement.rst section 8; top 3 of runs/first_pass.rst |
| core_clk insertion delay and skew | <= 600 ps, <= 100 ps | through the hierarchy 691.4 ps and 109.3 ps at SS, 446.7 ps and 77.1 ps at FF (port 11 and top 19: both over at SS, met at FF; port 11 and top 13 read 723.5 ps and 94.7 ps, port 5 and top 6 875.4 ps and 193.2 ps at SS); port 7 alone after routing: core_clk mean arrival 278.9 ps at SS from its pin, port skew 19.6 ps (sign-off clocks); at the clock-tree stage port 7's registers read 296 to 330 ps (33.5 ps), and top 8's registers 713 to 748 ps with the partition pins at 407 to 409 ps, so the hierarchy misses 600 ps (design review R14: the trunk alone needs about 330 ps even on M7) | `make clock-tree` on the sign-off folders of port 11 and top 19 (seventh round), port 11 and top 13 (sixth round) and port 5 and top 6; sign-off clocks of port 7; BALANCE and TRUNK lines of port 7's and top 8's clock-tree logs (commit 8d2829c) |
| rx_clk and tx_clk insertion delay and skew | <= 350 ps, <= 80 ps | 40 clocks, worst 161.7 ps from the partition pin and 23.5 ps skew at SS, 97.0 and 14.4 ps at FF (port 11 with top 19) | `make clock-tree` on the sign-off folders of port 11 and top 19 (seventh round) |
| Gray pointer buses (128), flat timing | <= 800 ps, <= 150 ps spread | 128 buses in all eight instances; worst 140.0 ps to the first stage and 51.8 ps spread at SS, 71.2 and 27.1 ps at FF (port 11 with top 19, the same with top 13; port 5 with top 6: 140.4 and 63.2 ps at SS) | `make gray-bus` on the sign-off folders of port 11 and top 19 (seventh round) and top 13 (sixth round), and on port 5 with top 5 and with top 6 (the check's delay now excludes the launch clock's latency: run record "First full pass, third round: top 6 and the top's whole sign-off", section 8) |
| Static IR drop per rail | <= 2.5% (1.0% partition, 1.5% top) | tsi_port 0.784% in sign-off's ir check (port 11; port 7 0.762% VDD and 0.782% VSS; port 5: 1.63%); tsi_top 1.295% VDD and 1.310% VSS in sign-off's ir check (top 19, whole run; top 13: 1.38% and 1.15%, grid of f3fdac4 with the split partition pins of 3e1e4fa; top 8 1.40% and 1.31%; top 5: 9.34% and 9.71%); the two added up 0.677% VDD and 0.643% VSS in the own check (port 11 0.525% and top 19 0.962% at TT, input activity 0.2; top 13 1.143%, top 6: 6.68%) | sign-off ir on port 11 (whole run, ECO stage of 5c35a59), top 19 (whole run, ECO stage of d0de41a) and top 13 (partial run, flow of 58868fa); `make ir-drop` on port 11's and top 19's final databases (seventh round) and top 13's (sixth round); `make ir-breakdown` and runs/ir_breakdown.rst (grid variants on copies of port 5 and top 6) |
| Top channels | <= 12 um | 10 um between partitions, 5 um to the edge | tsi_top floorplan |
| Crossbar hop, bank register to egress column (R11) | met at SS | +281.3 ps worst slack | tsi_top placement |
| core_clk after routing: setup at SS, hold at FF | >= 0 | tsi_port +7.9 ps and +3.3 ps (port 15 in its sign-off slack check; finish +7.9 ps and +2.4 ps); the top of the present RTL is not routed (top 24 after global route: -60.7 ps and -16.4 ps joined); on the RTL of fb25962, top 22 on port 14's views +1.8 ps and +4.3 ps at finish, flat with port 14 +13.6 ps at SS and +0.7 ps at FF | sign-off slack of port 15 (eleventh round); top 24's route log; top 22 (tenth round, section 7) |
| Detailed routing, DRC, LVS | no marker, deck and LVS clean | port 15: 0 router markers, sign-off routing, drc (39 of 192 windows sampled) and lvs pass; no top of the present RTL is routed (top 22, RTL of fb25962: routing failed on 2 corner-spacing faults on M3 beside held metal) | port 15 whole run (eleventh round); top 22 whole run (tenth round) |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (port 15, the present RTL) | `signoff run signoff/tsi_port.toml -j 8 --record` on port 15 (eleventh round) |
| Top sign-off | SIGNOFF PASS | not signed off: top 24 SIGNOFF FAIL (routing, drc, electrical; 26 checks passed); top 19 at d774725: SIGNOFF PASS, 29 checks | top 24's whole run (twelfth round) |

Figures that rest on the register files' typical-only timing view are estimates.

## Layout

| Level | Outline | Macros | Picture |
|---|---|---|---|
| tsi_port | 155.088 x 119.880 um die (core 152.928 x 117.720 um at 51.9%) | 10 fakeregfile_64x64 | `runs/tsi_port_place.png`, routed `runs/tsi_port_route.png` (port 5) and `runs/tsi_port7_route.png` (port 7, one detailed pass), at the clock tree `runs/tsi_port6_cts.png` (port 6), finished `runs/tsi_port14_route.png` (port 14) and `runs/tsi_port15_route.png` (port 15, the present RTL, signed off) |
| tsi_top | 660.528 x 369.900 um die, band 120 um | 48 fakeregfile_128x64, 8 tsi_port | `runs/tsi_top_place.png`, routed `runs/tsi_top_route.png` (top 5), `runs/tsi_top6_route.png` (top 6), `runs/tsi_top8_route.png` (top 8, one detailed pass), `runs/tsi_top13_route.png` (top 13), `runs/tsi_top16_route.png` (top 16, routed without a marker) and `runs/tsi_top19_route.png` (top 19, signed off) and `runs/tsi_top22_route.png` (top 22, RTL of fb25962) |

### How the present layouts were made

Runs repeat exactly at a fixed thread count.

- Port 15: `make final LEVEL=tsi_port THREADS=8` at 508f9b0 (the flow's own ECO stage included).
- Top 24 (through the global route only): `make synth LEVEL=tsi_top`, then in a build folder of its own,
  `make abstract-views LEVEL=tsi_port` (placement views into `build/early/tsi_port`), `make place
  LEVEL=tsi_top BUILD_ROOT=build/early THREADS=5` on a copy of the top's `synth.v`, `make cts-views
  LEVEL=tsi_port` (clock-tree views into the same folder), and `make -o build/early/tsi_port/tsi_port.lef
  build/early/tsi_top/grt.odb LEVEL=tsi_top BUILD_ROOT=build/early THREADS=5` (the partition's LEF is the
  same at every stage, so the top's floorplan is kept).

The ECO rounds that made the earlier tops 21 to 23 (`make eco-round` with ECO_ROUTE_MARKER_NETS,
ECO_HOLD_LOADS and ECO_ROUTE_NETS) stay in the flow, off by default and outside CI; they ran at 7d1bf74
(run record "Closure, tenth round", sections 5 and 7). `make signoff` from a clean checkout builds both
levels' whole flows, the top on port 15's final views; that run has not been made.

## Tools

The project needs the installed tools of this machine: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Python 3, KLayout's Python module, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`, used where it lies). Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration, its parts one after the other: model tests, `signoff --only lock,design,bench,coverage,mutants` on both levels, tsi_port through placement with the floorplan and scan check, `signoff --early` on both levels |
| `make synth floorplan pdn place cts route finish LEVEL=...` | the flow, one saved database a stage, in `build/LEVEL/` (route writes `grt.odb` and `route.odb`) |
| `make gds views LEVEL=tsi_port` | hand-off views: `final.gds`, `final.def`, `final.v`, `final.spef`, `tsi_port.lef` and a Liberty view for each of SS, TT and FF, each written in its own session |
| `make abstract LEVEL=tsi_port` | early partition view from placement, with budgeted clock latency |
| `make abstract-views LEVEL=tsi_port` | early LEF and Liberty at SS, TT and FF (one session each) into `build/early`, to build the top while the partition routes |
| `make groute LEVEL=tsi_top` | the top through global route, to judge the band |
| `make cts-views LEVEL=tsi_port` | early LEF and Liberty at SS, TT and FF of the built clock tree (one session each) into `build/early` |
| `make eco LEVEL=...` | timing repair on the routed database before finish (`flow/eco.tcl`), compared at SS and FF against the routed one; `ECO_LEVELS` names both levels, whose stage (setup and hold repair, then every net routed again on its guides) made port 11 (run record "Closure, fifth round", section 2) and top 19 ("Closure, seventh round", section 2) |
| `make eco-round LEVEL=tsi_top` | a further ECO round on `eco.odb` in its own folder (`ECO_ROUND_DIR`, from `ECO_ROUND_DB` and `ECO_ROUND_MARKERS`), with no setup margin and the changed nets routed while every other net is held; `ECO_ROUTE_ONLY=1` with `ECO_ROUTE_MARKER_NETS=1` or `ECO_ROUTE_NETS` routes named nets again, `ECO_HOLD_LOADS` gives named load pins a delay cell each; the result replaces `eco.odb`, then `make -o build/tsi_top/eco.odb -W build/tsi_top/eco.odb final LEVEL=tsi_top` |
| `make handoff`, `make reports` | hand-off folders of both levels with a manifest and read-backs, and the flat timing, crossing, Gray bus, clock and IR report set (`build/handoff`); each has a `-case` target |
| `make scan-select`, `make ir-breakdown` | proof that every scan flop loads its scan input with scan_en high; IR drop by layer at both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks; fails on any miss not in `signoff/pending` |
| `make own-checks` | flat timing, Gray pointer buses, clock trees through the hierarchy, IR drop with the levels' shares, channels, scan-enable select, four-state reset, SLVT share and the scan shift on the final netlists, each judged item by item against `signoff/pending` (see `doc/own_checks.rst`) |
| `make coverage-port`, `make coverage-top` | line and branch coverage alone |
| `make check-floorplan LEVEL=...` | placed database against floorplan and scan targets |
| `make scan-sim LEVEL=...` | scan shift through every chain of the placed netlist (`SCAN_STAGE=final` for the finished one, as `make signoff` runs it) |
| `make input-slew BUILD_ROOT=...` | slew at the partitions' data inputs in the routed top, written to `flow/settings/tsi_port_input_slew.tcl` for the partition's views (design review R28) |
| `make four-state`, `make slvt-share` | four-state reset simulation of tsi_top in Icarus, SLVT share of a placed database |
| `make model-test`, `make region-size` | reference model self-test and the region-size derivation |

Each own check has a `-case` target that runs it on a bad input and expects it to fail.

## Open items

Every miss of a sign-off or own check is listed in `signoff/pending` with its figure. The main ones are:

- Top 24 (twelfth round) failed sign-off on routing, drc and electrical; the own checks with port 15 miss
  flat setup at SS by 3.9 ps (configuration bus into u_port7), IR drop of the partition at one spot (3.04%,
  cause not found; sign-off's ir check reads 0.606%), and both scan shift runs exit without a count; all
  are in `signoff/pending` and runs/fifteenth_round.rst. Before that round: the top of the present RTL was
  not laid out past the global route (top 24, run record "Closure, eleventh
  round", section 5: no overflow, setup -60.7 ps and joined hold -16.4 ps after repair, on port 15's
  clock-tree views). Its detailed route (about two hours at twelve threads on earlier tops), the ECO stage
  against port 15's final views and the whole sign-off are next; so are the own checks on port 15 with it
  (flat timing, Gray buses, clock trees through the hierarchy, IR drop summed), whose last figures are of
  port 14 with top 22 and of port 11 with top 19.
- core_clk through the hierarchy: 689.1 ps of insertion at SS over the top and all eight partitions (port 14
  with top 22, own check; port 11 with top 19: 691.4 ps), over its 600 ps; the skew, 109.3 ps on port 11 with
  top 19, read 60.5 ps there. Top 24's clock tree puts the top's registers at 668 to 700 ps. The trunk alone
  needs about 330 ps even on M7, so the next budget puts the trunk on M7 and asks about 270 ps of the
  partition (design review R14).
- Flat timing against the views: the partition's views read boundary paths better than flat timing does
  (design review R28; on top 21 with port 14 two rr_* inputs met hold on the views and missed it flat by
  1.9 ps at FF, mended at the top by a delay cell each in top 22). The top's ECO rounds on held metal can
  leave corner-spacing faults that the router does not count (top 22: 2 on M3, found by sign-off's routing
  check).
- Crosstalk is not analysed; with every coupling capacitance removed port 11 read hold -13.9 ps at FF on 82
  register-file pins (scripts/coupling_bound.tcl, design review R18).
- The bench runs take far longer than the aim of 40 s (figure in the targets table); rewriting the clock
  gates as enables in a copy of the RTL gave 122 s, which would be an RTL change against the architecture's
  clock gating. The gate-level runs come near the sign-off tool's time-outs at a high machine load, so the
  partition's configuration doubles them (patience = 2).
- Test recurrence failed with `+seed=2` and `+seed=9` (of seeds 1 to 9, Verilator, tsi_top) up to dacde57:
  port 7's egress client 19 (the reference model's client 30, 16 sub-slots, Cnom 7,609 = P - 7, its line at
  +20 ppm) lost 15 words about 42 us into the run. That client's sub-slots (mask 0x5555_5D15) are not spread
  evenly, and the bench gave it the spread column's R(16) = 43 words where specification section 6.2 gives
  68 for any placement. With 68 for that client alone, seeds 1 to 9 pass (same build, same mapper); the
  fault was the test's region, not the design. The bench now gives each client of the test the region of
  its placement (spread column where its sub-slots lie evenly apart, the other column otherwise, for the
  model's clients and the test's own recurring ones), and recurrence passes with seeds 1 to 9. The bench's
  own runs use seed 1.
- Four mutants of each draw survive at both levels, with no margin to the bar; the survivors are listed
  with their reasons in the sign-off reports.
- tsi_port is about 41,000 cells against a plan of about 24,000, even at the smallest client count in range;
  the per-client tables in flops and their read multiplexers make most of it.
- The detailed router's log file is written in blocks of 4 KB on this machine; read progress from its
  standard output.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`port/`, `top/`, `common/` wrappers, `macros/` own models of the register files) |
| `tb/` | the self-checking top testbench `tsi_tb` |
| `model/` | reference model, region-size derivation, vector generator |
| `tests/cases/` | test inputs that the project writes (model vectors, bad inputs of own checks) |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings by stage |
| `scripts/` | own checks (floorplan, scan shift, flat timing, Gray buses, clock trees, IR drop, channels), GDS merge, layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, design review, integration notes, own checks |
| `runs/` | run table, run records and layout pictures |
