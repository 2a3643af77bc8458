# Bergerac-TSI

Bergerac-TSI is the fine-grain ODUflex switch of an 800G OTN line-card chip, implemented in ASAP7 at a
1.0 GHz core clock. Eight OTU4 ports, each a hardened partition (`tsi_port`, placed eight times), terminate
four 27.95 Gb/s lanes per direction, deskew and descramble the line, and demap up to 32 GMP clients into
their own bank. The top (`tsi_top`) holds the eight banks of 384 words and a 128-bit 8x8 crossbar through
which every egress port maps clients from any bank back onto its own lanes.

![tsi_top after routing (top 6)](runs/tsi_top6_route.png)

The design is **not signed off**. It is in its first full pass (run records "First full pass, second round:
GDS and sign-off" and "First full pass, third round: top 6 and the top's whole sign-off"). Both levels were
built to a routed database and GDS, and `signoff run` ran whole on each, in both modes (func and shift):
tsi_port (port 5) SIGNOFF OPEN, every failing item on the pending list, in a run made with `--record`; tsi_top (top 5) SIGNOFF FAIL only on its pending row for the record
check, which its own `--record` run made stale and which is now removed, so that every other failing item
is on the pending list. tsi_port routed with 2,007 detailed-route markers after two passes and met setup
(+18.7 ps) with hold at -5.7 ps after finish. The top was then rebuilt against the partition's final views
(top 6) with repeaters on long nets and a balanced clock trunk: setup after finish went from -418.0 ps to
-74.5 ps and hold at FF from -33.2 ps to -62.9 ps, with 23,183 markers after one detailed pass; its
partial sign-off run (slack, clocks, macros, constrained, electrical, lvs) and the own checks were run on
it, its whole run not yet. Every miss stands in `signoff/pending` with its figure. The RTL is frozen at
commit 6e5afc1 (specification, section 11.5); later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

Each figure names the run that made it (see `runs/runs.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port and direction | >= 870 words per 1000 cycles | 873.5 | bench workload (signoff bench, tsi_top) |
| Words lost in the sustained run (100 ns skew, +-20 ppm) | 0 | 0 | bench workload |
| Mutants caught (tsi_port draw) | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | signoff mutants on tsi_port |
| Line and branch coverage | >= 90% at both levels | 100% and 100% (tsi_port 1,020 lines, 379 branches; tsi_top 1,433 and 522) | signoff coverage, both levels |
| Mutants caught (tsi_top draw) | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants on tsi_top, after the sweep of every port's tables |
| tsi_port size | about 24,000 cells (limit 48,000 x 1.5) | 40,510 at CLIENTS = 32 | CI run of 7ad5dd8, synthesis |
| tsi_top own size | about 17,000 cells (limit 34,000 x 1.5) | 28,639 | CI run of 7ad5dd8, synthesis |
| SLVT share | <= 32% of cells | 7.4% (tsi_port), 8.2% (tsi_top) at synthesis; 2.11% (tsi_port) and 0.96% (tsi_top) of the finished cells | CI run of 7ad5dd8, synthesis; `make slvt-share` on port 5 and top 5 |
| No control output unknown after reset (four-state) | none | 0 of 401 samples in 100 ns after a 50 ns reset | `make four-state` (Icarus, tsi_top) |
| Partition utilization | 52% | 51.9% at the floorplan (scan flops in), 53% placed, 60.0% finished | CI run of 7ad5dd8, placement; sign-off run of port 5 |
| core_clk WNS at placement, SS, 5% OCV, ideal clocks | >= -50 ps | +9.4 ps (tsi_port), -1.3 ps (tsi_top) | CI run of 7ad5dd8 (tsi_port), tsi_top 2 placement |
| Middle band routing (design review R10) | no overflow | 0 with a band of 120 um (25,482 at 80 um) | tsi_top global route, runs/top_placement.rst section 8; top 3 of runs/first_pass.rst |
| core_clk insertion delay and skew | <= 600 ps, <= 100 ps | through the hierarchy 875.4 ps and 193.2 ps at SS, 591.2 ps and 152.5 ps at FF (port 5 and top 6; 920.0 and 336.1 ps at SS with top 5); tsi_port alone 195 to 496 ps at SS after the tree | `make clock-tree` on port 5 and top 6; port 5's clock-tree report |
| rx_clk and tx_clk insertion delay and skew | <= 350 ps, <= 80 ps | 40 clocks, worst 182.6 ps from the partition pin, 34.8 ps skew, at SS | `make clock-tree` on port 5 and top 6 |
| Gray pointer buses (128), flat timing | <= 800 ps, <= 150 ps spread | 128 buses; worst 140.4 ps to the first stage and 63.2 ps spread at SS, 71.6 and 30.6 ps at FF | `make gray-bus` on port 5 with top 5 and with top 6 (the check's delay now excludes the launch clock's latency: run record "First full pass, third round: top 6 and the top's whole sign-off", section 8) |
| Static IR drop per rail | <= 2.5% (1.0% partition, 1.5% top) | tsi_port 0.99% VDD, 0.90% VSS (own check, activity 0.2) and 1.63% in the sign-off run's workload; tsi_top 5.70% VDD, 5.69% VSS (own check, top 6), 9.34% and 9.71% in the sign-off run's workload (top 5) | `make ir-drop` on port 5 and top 6; sign-off ir on port 5 and top 5 |
| Top channels | <= 12 um | 10 um between partitions, 5 um to the edge | tsi_top floorplan |
| Crossbar hop, bank register to egress column (R11) | met at SS | +281.3 ps worst slack | tsi_top placement |
| core_clk after routing: setup at SS, hold at FF | >= 0 | tsi_port +18.7 ps and -5.7 ps (port 5); tsi_top -74.5 ps and -62.9 ps (top 6; top 5: -418.0 ps and -33.2 ps) | finish stage of port 5, top 5 and top 6, partition views |

Figures that rest on the register files' typical-only timing view are estimates.

## Layout

| Level | Outline | Macros | Picture |
|---|---|---|---|
| tsi_port | 155.088 x 119.880 um die (core 152.928 x 117.720 um at 51.9%) | 10 fakeregfile_64x64 | `runs/tsi_port_place.png`, routed `runs/tsi_port_route.png` |
| tsi_top | 660.528 x 369.900 um die, band 120 um | 48 fakeregfile_128x64, 8 tsi_port | `runs/tsi_top_place.png`, routed `runs/tsi_top_route.png` (top 5) and `runs/tsi_top6_route.png` (top 6) |

## Tools

The project needs the installed tools of this machine: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Python 3, KLayout's Python module, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`, used where it lies). Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: model tests, `signoff --only lock,design,bench,coverage,mutants` on both levels, tsi_port through placement with the floorplan and scan check, `signoff --early` on both levels |
| `make synth floorplan pdn place cts route finish LEVEL=...` | the flow, one saved database a stage, in `build/LEVEL/` (route writes `grt.odb` and `route.odb`) |
| `make gds views LEVEL=tsi_port` | hand-off views: `final.gds`, `final.def`, `final.v`, `final.spef`, `tsi_port.lef` and a Liberty view for each of SS, TT and FF, each written in its own session |
| `make abstract LEVEL=tsi_port` | early partition view from placement, with budgeted clock latency |
| `make abstract-views LEVEL=tsi_port` | early LEF and Liberty at SS, TT and FF (one session each) into `build/early`, to build the top while the partition routes |
| `make groute LEVEL=tsi_top` | the top through global route, to judge the band |
| `make eco LEVEL=tsi_top` | timing repair on the routed database before finish (`flow/eco.tcl`); no level enables it yet (`ECO_LEVELS`), see Open items |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks; fails on any miss not in `signoff/pending` |
| `make own-checks` | flat timing, Gray pointer buses, clock trees through the hierarchy, IR drop with the levels' shares, channels (see `doc/own_checks.rst`) |
| `make coverage-port`, `make coverage-top` | line and branch coverage alone |
| `make check-floorplan LEVEL=...` | placed database against floorplan and scan targets |
| `make scan-sim LEVEL=...` | scan shift through every chain of the placed netlist |
| `make four-state`, `make slvt-share` | four-state reset simulation of tsi_top in Icarus, SLVT share of a placed database |
| `make model-test`, `make region-size` | reference model self-test and the region-size derivation |

Each own check has a `-case` target that runs it on a bad input and expects it to fail.

## Open items

Every miss is listed in `signoff/pending` with its figure. The main ones are:

- Detailed routing: tsi_port keeps 2,007 markers after two passes (about 90 minutes of router time on
  eight threads), tsi_top 23,183 after its one pass (top 6), mostly end-of-line keep-out and shorts on
  M2. The first pass stops there, so routing, DRC and LVS carry these markers.
- tsi_top (top 6) misses setup by 74.5 ps at SS from the request crossbar into bank 3's register files,
  and hold by up to 70 ps at FF on the bridge's answer registers of port 3, whose gated clock leaf arrives
  with 270 ps of slew, and on ctl_clk registers into core_clk ones (ctl_clk ends about 40 ps early: the
  trunk's balance measures before its legalisation moves the new stages). The scan chain's hop from
  port 3 to port 4 crosses the die (the RTL chains the partitions 0 to 7).
- The ECO stage (flow/eco.tcl) ran once and was not used: its hold repair added 3 buffers and its search
  for nets to route again removed no wire; no level enables it.
- Shift mode: hold is not repaired at either level. Most misses end on functional D pins of scan flops,
  which scan_en deselects in that mode (lane and partition data inputs, synchronizer first stages), some
  on scan inputs (SI) and on the register files' write pins; each class needs its own treatment.
- core_clk through the hierarchy: 875.4 ps insertion and 193.2 ps skew at SS (port 5 and top 6); the
  tsi_port registers alone spread from 195 to 496 ps after the tree.
- IR drop at the top: 5.70% (own check, top 6) and 9.34% in the sign-off workload (top 5) against the
  1.5% share; the worst point lies at u_port5's supply pins.
- 142 (tsi_port) and 819 (tsi_top) clock-domain crossings have no `[[crossing]]` entry yet, and a few
  configuration bits are unread or constant with no `[[allow]]` entry.
- The detailed router's log file is written in blocks of 4 KB on this machine; read progress from its
  standard output.
- The bench runs take 466 s (tsi_top) and 473 s (tsi_port) together against the aim of 40 s. Verilator
  spends most of the time on the 3,378 gated clocks of the configuration tables.
- Four mutants of each draw survive, at both levels, with no margin to the bar; the survivors are listed
  with their reasons in the sign-off reports.
- tsi_port is 40,540 cells against a plan of about 24,000, even at the smallest client count in range;
  the per-client tables in flops and their read multiplexers make most of it.
- The own IR check estimates power at an input activity of 0.2, not from the workload.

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
