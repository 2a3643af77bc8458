# Bergerac-TSI

Bergerac-TSI is the fine-grain ODUflex switch of an 800G OTN line-card chip, implemented in ASAP7 at a
1.0 GHz core clock. Eight OTU4 ports, each a hardened partition (`tsi_port`, placed eight times), terminate
four 27.95 Gb/s lanes per direction, deskew and descramble the line, and demap up to 32 GMP clients into
their own bank. The top (`tsi_top`) holds the eight banks of 384 words and a 128-bit 8x8 crossbar through
which every egress port maps clients from any bank back onto its own lanes.

![tsi_top 22 after finish, the present RTL on port 14's views](runs/tsi_top22_route.png)

![tsi_port 14 after finish, the present RTL](runs/tsi_port14_route.png)

**Status: neither level of the present RTL is signed off.** The last SIGNOFF PASS of both levels is of
the RTL of d774725 (port 11 and top 19). Six faults of the RTL were repaired since, each with a test of
the project's testbench that failed before the repair and passes after it: the mapper sent words that the
writer had already overwritten, because it judged a lap by a write pointer older than its margin (test lap);
the pace trim hunted over its whole range with every clock nominal (test trim_settle; the trim is now set
from the interval's lowest tx fill); client words went out on stuff positions after egress_enable returned
to 1 inside an MF (test egress_reenable); an ingress disable counted a loss of frame (test
ingress_disable); a tx buffer's fill left 0 to 64 at a tx reset (test tx_reset_fill); and regions of R(n)
lapped after a client's start and in steady state at the allowed rates, because the region-size run did
not match the mapper's fill at an access and the Cm loop overshot after a start or a recentring (tests
switch_start and steady_regions; the mapper now starts a client at the set point (size - M) / 2, takes the
Cm in use off the loop's error, and uses the lap margin M = (P >> 9) + 2, and R(n) of specification
section 6.2 is derived again). The first five tests run in the bench run transients, the last two in the
run axi.

The present RTL is laid out once at both levels (run record "Closure, tenth round"):

- **Port 14** is the flow of fb25962 from synthesis (40,904 cells), with the partition's shift-mode hold
  budget at the inputs that the top's registers drive raised to the functional 50 ps (d4af21f, design
  review R26): detailed route 0 markers, ECO stage 134 hold buffers, finish setup +21.9 ps at SS and hold
  +4.1 ps. Its whole sign-off runs: the first (bench before the regions tests) passed 27 checks and failed
  sdc, whose port budget for shift mode said 0 ns at those inputs (now 0.05 ns, 091f8ac); the second
  passed 27 checks and failed gatesim, whose gate-level run transients from three of its four starts had no
  verdict within the 20-minute time-out at a machine load of about 14 (seed 1 took 1,160 s); the tool's
  time-outs are now doubled (patience = 2, b819787), and the third whole run was not complete when this
  was written.
- **Top 22** is top 20's routed and ECO'd database (top RTL unchanged since 200e3d9; flow of 8a3aa00)
  after three ECO rounds against port 14's views (`make eco-round`): 56 hold buffers with the changed
  nets routed and every other net held, then the 3 nets of its 2 router markers, then a delay cell at each
  of the two partition inputs (u_port1/rr_valid, u_port0/rr_data[30]) whose paths flat timing read at
  -1.9 ps of hold at FF while the views read them met (ECO_HOLD_LOADS, 12907fe). Finish: setup +1.8 ps
  at SS and hold +4.3 ps. Its whole sign-off run (against port 14's views) passed every check that ended
  before this was written but routing: 2 corner-spacing faults on M3 beside held metal, which the router
  does not count. A fourth round that routes those 4 nets again with every other net held
  (ECO_ROUTE_NETS) is top 23: 0 router markers, setup +1.8 ps at SS and hold +4.3 ps at finish, GDS merged
  with no error; its sign-off has not run (the routing check alone took over two hours in top 22's run).
- Flat timing of top 22 with port 14 (own check, port 14's second sign-off folder and top 22's): setup
  +13.6 ps at SS and hold +0.7 ps at FF in the functional mode, shift +167.2 ps and +5.9 ps; the
  configuration bus, which missed by 37.1 ps on top 19 with port 11 (R26), meets.

The clock trees are built as structures at both levels, with clock gates cloned to leaf level and each
node padded by measured arrival after every legalisation, the clock leaf nets on the default routing rule
(f45e546), the top's critical nets on upper layers by resistance after repair (13c8fec), and shift mode
joined to the functional one for hold repair. The RTL is frozen at commit 6e5afc1 (specification, section
11.5); the changes since, each with its reason and test, are the bridge's answer bit 31 (8088f14), the
partitions' scan chain order (f3fdac4) and the six repairs above (merges 40f0a95, 7e39538, 8a3aa00,
77e3337, d5c8ebb and fb25962).

## Targets and results

Each figure names the run that made it (see `runs/runs.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port and direction | >= 870 words per 1000 cycles | 873.5 | bench workload (signoff bench, tsi_top) |
| Bench run time | about 40 s | 665 s (tsi_port, eleven runs, at a machine load of about 15) and 672 s (tsi_top, twelve runs), with the run transients of the five repair tests; 424 s and 441 s before it | port 12's whole run on the bench of f2f04b2 (ninth round); `signoff --only bench` on tsi_top, bench of 8fde7cf (eighth round); 64f1a44 |
| Words lost in the sustained run (100 ns skew, +-20 ppm) | 0 | 0 | bench workload |
| Mutants caught (tsi_port draw) | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 (the test-mode capture check of f2f04b2 catches the lane mux's scan clock; 25 of 30 without it) | signoff mutants in port 12's whole run (ninth round) |
| Line and branch coverage | >= 90% at both levels | tsi_port 99.8% and 99.7%; tsi_top 99.9% and 99.8% | signoff coverage in port 12's whole run (ninth round) and in the top's function run on the bench of 8fde7cf (eighth round) |
| Mutants caught (tsi_top draw) | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants in the top's function run on the bench of 8fde7cf (eighth round) |
| tsi_port size | about 24,000 cells (limit 48,000 x 1.5) | 40,904 at CLIENTS = 32 (40,809 on port 12, 40,510 at d774725) | port 14 synthesis (tenth round); port 12; port at d774725 |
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
| core_clk after routing: setup at SS, hold at FF | >= 0 | tsi_port +21.9 ps and +5.9 ps (port 14 in its sign-off slack check; finish +21.9 ps and +4.1 ps); tsi_top +1.8 ps and +4.3 ps at finish on port 14's views (top 22; its sign-off slack check passes, 42 of 42 items); flat timing of top 22 with port 14: setup +13.6 ps at SS, hold +13.2 ps at SS and +0.7 ps at FF (functional), shift +13.9 ps and +5.9 ps (top 21: hold -1.9 ps at FF on two rr_* inputs) | sign-off slack of port 14 (second whole run) and top 22 (whole run); `make flat-timing` on both sign-off folders (tenth round, section 7) |
| Detailed routing, DRC, LVS | no marker, deck and LVS clean | 0 router markers at both levels; port 14: sign-off routing, drc (39 of 192 windows sampled) and lvs pass; top 22: lvs passes, routing fails on 2 corner-spacing faults on M3 beside held metal of the ECO rounds (top 23 routes their 4 nets again; not yet checked) | port 14 second whole run; top 22 whole run (tenth round) |
| Partition sign-off | SIGNOFF PASS | not signed off: port 14's first whole run failed sdc (the shift budget), its second gatesim (time-out of run transients at a load of about 14), 27 checks passing in each; a third whole run with patience = 2 not complete (port 11 at d774725: SIGNOFF PASS, 28 checks) | `signoff run signoff/tsi_port.toml -j 7 --record` on port 14 (tenth round) |
| Top sign-off | SIGNOFF PASS | not signed off: top 22 fails routing (2 faults), and levels cannot pass while the partition's run is not PASS (top 19 at d774725: SIGNOFF PASS, 29 checks) | `signoff run signoff/tsi_top.toml -j 7 --record` on top 22 (tenth round) |

Figures that rest on the register files' typical-only timing view are estimates.

## Layout

| Level | Outline | Macros | Picture |
|---|---|---|---|
| tsi_port | 155.088 x 119.880 um die (core 152.928 x 117.720 um at 51.9%) | 10 fakeregfile_64x64 | `runs/tsi_port_place.png`, routed `runs/tsi_port_route.png` (port 5) and `runs/tsi_port7_route.png` (port 7, one detailed pass), at the clock tree `runs/tsi_port6_cts.png` (port 6), finished `runs/tsi_port14_route.png` (port 14, the present RTL) |
| tsi_top | 660.528 x 369.900 um die, band 120 um | 48 fakeregfile_128x64, 8 tsi_port | `runs/tsi_top_place.png`, routed `runs/tsi_top_route.png` (top 5), `runs/tsi_top6_route.png` (top 6), `runs/tsi_top8_route.png` (top 8, one detailed pass), `runs/tsi_top13_route.png` (top 13), `runs/tsi_top16_route.png` (top 16, routed without a marker) and `runs/tsi_top19_route.png` (top 19, signed off) and `runs/tsi_top22_route.png` (top 22, the present RTL) |

### How the present layouts were made

Runs repeat exactly at a fixed thread count. Every step below is the project's flow or `make eco-round`;
no ECO script or metal patch of an earlier layout stands outside the flow, and none is needed by these.

- Port 14: `make final LEVEL=tsi_port THREADS=6` at fb25962. The flow's later commits change only the ECO
  rounds (12907fe and later), whose additions are off by default, so this commit builds the same.
- Top 20: the flow of 8a3aa00 through the detailed route, eight threads, on the partition's clock-tree views
  of d774725 with e3c2459 (run record "Closure, eighth round"), then the ECO stage's sessions against port
  12's views with the input slews and its route of every net ("Closure, ninth round", section 5).
- Top 21: `make eco-round LEVEL=tsi_top` on top 20's eco.odb against port 14's views, then
  `make eco-round LEVEL=tsi_top ECO_ROUTE_ONLY=1 ECO_ROUTE_MARKER_NETS=1 ECO_ROUND_DIR=build/tsi_top/eco_round2
  ECO_ROUND_DB=build/tsi_top/eco_round/eco_failed.odb ECO_ROUND_MARKERS=build/tsi_top/eco_round/eco_markers.rpt`
  ("Closure, tenth round", section 5).
- Top 22: `ECO_HOLD_LOADS="u_port1/rr_valid u_port0/rr_data[30]" make eco-round LEVEL=tsi_top
  ECO_ROUND_DIR=build/tsi_top/eco_round3 ECO_ROUND_MARKERS=build/tsi_top/eco_round2/eco_markers.rpt`, then
  `make -o build/tsi_top/eco.odb -W build/tsi_top/eco.odb final LEVEL=tsi_top` (section 7).
- Top 23: `ECO_ROUTE_ONLY=1 ECO_ROUTE_NETS='_01816_ net41197 g_bank[4].u_bank.g_pair[0].u_right.rdata[43] net41216'
  make eco-round LEVEL=tsi_top ECO_ROUND_DIR=build/tsi_top/eco_round4 ECO_ROUND_MARKERS=build/tsi_top/eco_round3/eco_markers.rpt`.

`make signoff` from a clean checkout builds the top's whole flow on port 14's final views instead of this
chain; that run has not been made.

## Tools

The project needs the installed tools of this machine: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Python 3, KLayout's Python module, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`, used where it lies). Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration, its parts side by side: model tests, `signoff --only lock,design,bench,coverage,mutants` on both levels, tsi_port through placement with the floorplan and scan check, `signoff --early` on both levels |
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

Every miss is listed in `signoff/pending` with its figure. The main ones are:

- core_clk through the hierarchy: 691.4 ps insertion and 109.3 ps skew at SS over the top and all eight
  partitions (port 11 with top 19, own check; 446.7 and 77.1 ps at FF, which pass): both miss at SS, the
  insertion its 600 ps and the skew its 100 ps, since the top's registers stand at 642.1 to 691.4 ps and the
  partitions' from 582.1 ps (port 11 with top 13: 723.5 and 94.7 ps). The trunk reaches the partition pins at
  about 340 to 350 ps at SS and the partition's tree adds about 270 ps; even at M7's resistance the trunk alone
  needs about 330 ps, so the next budget puts the trunk on M7 and asks about 270 ps of the partition (design
  review R14).
- Detailed routing: the partition is routed (port 10: 0 markers after seven passes in 31 minutes at 14
  threads; port 11 after its ECO: 0 markers in 32 minutes; sign-off's routing, drc and lvs pass). The cause of the earlier runs' markers and time was the
  tree builder's double-spacing rule on the 1,446 nets by which clock gates drive their registers (a window
  of port 9 at one thread: 239, 37, 34 markers in 18.6 minutes with it, 68, 10, 4 in 2.7 minutes without;
  port 5, whose leaves were the builder's own buffers: 57, 1, 0). With the change the top routed too: top
  13 ended at 0 markers after seven passes in 2 h 36 min at 10 threads (top 8: 30,870 after one pass), and
  its routing and LVS checks pass in sign-off; top 16 routed the same way in 1 h 52 min at 12 threads, and
  its drc passes (496 of 2,479 windows sampled, 0 violations judged). The leaf nets' effect on clock slew and crosstalk
  is reviewed in the design review (R17, R18).
- Partition timing (port 11): met, hold +5.6 ps at FF after the ECO stage's 899 hold cells. Nothing
  analyses crosstalk; with every coupling capacitance removed the same database reads hold -13.9 ps at FF
  on 82 register-file pins (scripts/coupling_bound.tcl, design review R18).
- Top timing (top 19, signed off against port 11's views): setup +4.5 ps at SS and hold +8.2 ps at FF in
  both modes, after the flow's ECO stage (setup repair to a 15 ps margin, 1,341 hold buffers, every net
  routed again). Flat timing of top 19 with port 11 (own check) misses setup at SS by 37.1 ps (TNS -633.1 ps):
  the configuration bus into u_port7 and u_port3, whose inputs hold one or two HB4xp67 cells of 125 to 177 ps
  each at SS for the partition's shift-mode input hold (design review R26); on the views the worst path reads
  +4.5 ps, so the flat timing reads these at least 41.6 ps worse: the partition's views characterise their data
  inputs at no input transition with scalar arcs, and the hold cells are slow behind the top's long nets (design
  review R28; a diagnostic view at 80 ps of input transition reads the arc 25 to 29 ps stricter). Flat hold is met in both modes at both corners (functional +6.9 ps at
  SS and +4.3 ps at FF, shift +10.9 ps and +5.6 ps), and so is setup at FF and in shift mode.
- Shift mode at the top: scan_clk has a trunk (R13) whose taps stand at the partitions' scan_clk pins (R25);
  shift hold is met in sign-off (top 19) and in flat timing (+10.9 ps at SS, +5.6 ps at FF).
- IR drop passes sign-off at both levels on the new grids: port 11 0.784% (port 7 0.762% and 0.782%), top 19 1.295% and
  1.310% against the 1.5% share (top 13: 1.38% and 1.15%); the own check of the two added up reads 0.677% and 0.643%
  (port 11 with top 19, at most 2.5%).
- Crossings at the top pass on top 8: the eight from cfg_rdata[31] are gone with the bridge change.
- The macros check passes at the top on top 13, which was built on port 10's final abstract and signed off
  with port 11's (the same file).
- The top's ECO stage runs in the flow since d0de41a (top 19); the held route that tops 17 and 18b used
  outside it left markers and corner-spacing faults beside the held metal; it stays in the stage
  (eco_route_scope held), and neither level uses it.
- The bench runs take 424 s and 441 s against the aim of 40 s; rewriting the clock gates as enables in a
  copy of the RTL gave 122 s, which would be an RTL change against the architecture's clock gating.
- Four mutants of each draw survive, at both levels, with no margin to the bar; the survivors are listed
  with their reasons in the sign-off reports.
- tsi_port is 40,540 cells against a plan of about 24,000, even at the smallest client count in range;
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
