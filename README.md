# Bergerac-TSI

Bergerac-TSI is the fine-grain ODUflex switch of an 800G OTN line-card chip, implemented in ASAP7 at a
1.0 GHz core clock. Eight OTU4 ports, each a hardened partition (`tsi_port`, placed eight times), terminate
four 27.95 Gb/s lanes per direction, deskew and descramble the line, and demap up to 32 GMP clients into
their own bank. The top (`tsi_top`) holds the eight banks of 384 words and a 128-bit 8x8 crossbar through
which every egress port maps clients from any bank back onto its own lanes.

![tsi_top after placement](runs/tsi_top_place.png)

The design is **not signed off**. It is at the trial-netlist stage: both levels are synthesized at full size
and placed at SS; no clock tree, routing or GDS exists yet, so most sign-off checks have not run.

## Targets and results

Each figure names the run that made it (see `runs/runs.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, lowest port and direction | >= 870 words per 1000 cycles | 873.5 | bench workload (signoff bench, tsi_top) |
| Words lost in the sustained run (100 ns skew, +-20 ppm) | 0 | 0 | bench workload |
| Mutants caught (tsi_port draw) | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | signoff mutants on tsi_port, after the bench's register sweeps |
| Mutants caught (tsi_top draw) | 26 of 30, 14 of 20 in control | 19 of 30 (missed), control passed | signoff mutants on tsi_top |
| tsi_port size | about 24,000 cells (limit 48,000 x 1.5) | 40,510 at CLIENTS = 32 | CI run of 7ad5dd8, synthesis |
| tsi_top own size | about 17,000 cells (limit 34,000 x 1.5) | 28,639 | CI run of 7ad5dd8, synthesis |
| SLVT share | <= 32% of cells | 7.4% (tsi_port), 8.2% (tsi_top) at synthesis; 2.6% of tsi_port's placed cells | CI run of 7ad5dd8, synthesis; `make slvt-share` |
| No control output unknown after reset (four-state) | none | 0 of 401 samples in 100 ns after a 50 ns reset | `make four-state` (Icarus, tsi_top) |
| Partition utilization | 52% | 51.9% at the floorplan (scan flops in), 53% placed | CI run of 7ad5dd8, placement |
| core_clk WNS at placement, SS, 5% OCV, ideal clocks | >= -50 ps | +9.4 ps (tsi_port), -1.3 ps (tsi_top) | CI run of 7ad5dd8 (tsi_port), tsi_top 2 placement |
| Middle band routing (design review R10) | no overflow | 20,932 overflow in the band (25,482 in all): missed | tsi_top global route |
| core_clk insertion delay and skew | <= 600 ps, <= 100 ps | not measured (no clock tree yet) | |
| rx_clk and tx_clk insertion delay and skew | <= 350 ps, <= 80 ps | not measured | |
| Gray pointer buses (128), flat timing | <= 800 ps, <= 150 ps spread | not measured (constrained by set_max_delay only) | |
| Static IR drop per rail | <= 2.5% (1.0% partition, 1.5% top) | not measured | |
| Top channels | <= 12 um | 10 um between partitions | tsi_top floorplan |
| Crossbar hop, bank register to egress column (R11) | met at SS | +281.3 ps worst slack | tsi_top placement |

Figures that rest on the register files' typical-only timing view are estimates.

## Layout

| Level | Outline | Macros | Picture |
|---|---|---|---|
| tsi_port | 155.1 x 119.9 um die | 10 fakeregfile_64x64 | `runs/tsi_port_place.png` |
| tsi_top | see `runs/top_placement.rst` | 48 fakeregfile_128x64, 8 tsi_port | `runs/tsi_top_place.png` |

## Tools

The project needs the installed tools of this machine: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Python 3, KLayout's Python module, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`, used where it lies). Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: model tests, `signoff --only lock,design,bench,mutants` on both levels, tsi_port through placement with the floorplan and scan check, `signoff --early` on both levels |
| `make synth floorplan pdn place LEVEL=tsi_port` | the flow, one saved database a stage, in `build/LEVEL/` |
| `make abstract LEVEL=tsi_port` | the partition's LEF and timing view for the top |
| `make groute LEVEL=tsi_top` | the top through global route |
| `make check-floorplan LEVEL=...` | placed database against floorplan and scan targets |
| `make scan-sim LEVEL=...` | scan shift through every chain of the placed netlist |
| `make four-state`, `make slvt-share` | four-state reset simulation of tsi_top in Icarus, SLVT share of a placed database |
| `make model-test`, `make region-size` | reference model self-test and the region-size derivation |

`make signoff` (every level to GDS and a full `signoff run`) does not exist yet.

## Open items

Every miss is listed in `signoff/pending` with its figure. The main ones are:

- The bench runs take about 400 s together against the aim of 40 s. Verilator spends most of the time on the
  3,378 gated clocks of the configuration tables (one clock gate per table entry).
- Eight mutants of tsi_port's draw survive; four of them change flops only while a reset is asserted or
  only in test mode. Coverage has not run.
- The middle band overflows at global route (design review R10). The placer gathers the data crossbar in
  the middle of the die, so every bank's word runs to the middle and back out. Regions for each egress
  column beside its partition's pins are the next fix to try.
- The request path from the request crossbar into the bank macros has 4.6 ps of slack at placement and
  misses by 246 ps after global route.
- Clock trees, routing, GDS, sign-off timing, IR drop, DRC and LVS are the next stage of work.
- tsi_port is 40,540 cells against a plan of about 24,000, even at the smallest client count in range;
  the per-client tables in flops and their read multiplexers make most of it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`port/`, `top/`, `common/` wrappers, `macros/` own models of the register files) |
| `tb/` | the self-checking top testbench `tsi_tb` |
| `model/` | reference model, region-size derivation, vector generator |
| `tests/cases/` | test inputs that the project writes (model vectors, bad inputs of own checks) |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings by stage |
| `scripts/` | own checks (floorplan, scan shift, layout picture) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
