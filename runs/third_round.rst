.. ============================================================================
.. third_round.rst: the top against the final partition views
.. ============================================================================

================================================================
First full pass, third round: top 6 and the top's whole sign-off
================================================================

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - top 5, second sign-off run
     - ``signoff run signoff/tsi_top.toml -j 7 --record`` on top 5 (commit
       5ed8fd8 flow, early partition views) with the GDS merged again by
       the corrected scripts/gds_merge.py, and port 5's final views
     - section 7
   * - port 5, second sign-off run
     - ``signoff run signoff/tsi_port.toml -j 7 --record`` on port 5,
       unchanged, after the pending rows that nothing failed under were
       removed
     - SIGNOFF OPEN (section 7)
   * - top 6
     - tsi_top, commit 3fc2308 flow, against port 5's final views (LEF,
       Liberty at SS, TT and FF): synthesis to finish and GDS on eight
       threads, one detailed pass
     - sections 2 to 6

Port 5 is unchanged from the second round (run record "First full pass, second round: GDS and sign-off").

2 Configuration bus
===================

Top 5's worst setup paths after finish, at SS with the partition views
(-418.0 ps), and in flat timing (-604.9 ps), run from the bridge's
cfg_addr and cfg_wdata registers at the west end into the partitions'
input registers. The flat report of the worst one::

     3  141.7   45.7   82.6  912.7 v place21606/Y (BUFx6f_ASAP7_75t_L)
     1    4.3  109.7 1246.5 2159.2 v u_port7/input4275/Y (BUFx2_ASAP7_75t_L)

One BUFx6f at (104.4, 125.3) um drove the pins of u_port5, u_port6 and
u_port7 over about 475 um with no repeater: 141.7 fF and 1.25 ns of wire
at SS. Slew and capacitance stayed inside their limits, so repair_design
left the net alone. The setup repair on the first global route's
parasitics removed 102 buffers and reached -49.5 ps on them; after the
second route the slack was -469.9 ps.

repair_design now takes -max_wire_length from the level's
repair_max_wire_um: 150 um at the top, about 40 ps of wire on M4 and M5 at
SS; the partition sets none. At top 6's placement it found 1,205 long
wires and inserted 7,482 buffers in 2,582 nets; placement slack went from
-2.9 ps (top 5) to +6.8 ps.

3 Clock taps, SRAM clock pins and ctl_clk
=========================================

Top 5's register clock arrivals at SS, from its final database and SPEF,
by tap and by the kind of branch (plain registers behind the tap's padding
buffer, or gated registers behind a clock gate):

===  =====================  =====================  ===================
Tap  gated (median, range)  plain (median, range)  SRAM clock pins
===  =====================  =====================  ===================
0    672 (664 to 688)       689 (661 to 771)       739 (705 to 794)
1    763 (710 to 846)       819 (804 to 862)       861 (835 to 941)
2    689 (651 to 784)       753 (738 to 773)       782 (755 to 851)
3    639 (632 to 667)       614 (605 to 626)       613
===  =====================  =====================  ===================

The tree builder gives each tap a tree of its own depth (tap 1 holds 3,595
gated and 654 plain registers), the plain padding buffer became a sink of
the tap's tree with a second tree below it, and each SRAM clock pin was
hung alone on a register leaf, shortest pairs first, which reached leaves
up to 266 um away. The request crossbar's registers on tap 1 (816 ps) then
launched into bank 6's register file on tap 2 (657 ps): -130.0 ps.

flow/clock_trunk.tcl now, once the tree is built and its nets repaired:

- gives each SRAM clock pin a buffer of its own beside it, of the same cell
  as the nearest register leaf's driver, fed from that driver's input net
  (one buffer for both pins of a macro came 50 ps late: a clock pin of the
  register file loads 25 fF);
- moves each tap's plain padding buffer off the tap's tree onto the tap net
  and adds stages in front of it until the plain registers' median meets
  the gated registers';
- adds stages between each earlier tap's buffer and its tree until every
  tap's median meets the latest tap's;
- adds stages to the ctl_clk chain until its registers' median meets the
  taps' (ctl_clk is core_clk divided by two, and its paths into core_clk
  registers are timed; in top 6's first tree, built before this step,
  the ctl_clk registers came about 280 ps ahead of the core_clk ones).

In top 6 the step reported (placement parasitics, before legalisation)::

  TRUNK medians after the tree (ps): tap0 935.5 (plain 942.2 gated 931.1), tap1 1010.1 (plain 1070.9 gated 996.1), tap2 965.7 (plain 1027.4 gated 942.2), tap3 914.8 (plain 918.9 gated 914.3), ctl 775.7
  TRUNK balanced: tap0 999.0 (plain 996.7 gated 1000.2), tap1 1012.7 (plain 1012.0 gated 1015.2), tap2 1007.0 (plain 1003.5 gated 1011.4), tap3 1000.4 (plain 1002.7 gated 1000.0), ctl 1009.8; tap spread 13.7 ps, 44 stages added

After the stage's closing legalisation the same measure on cts.odb gives
every latency about 250 ps lower, and not evenly: registers 703 to 823 ps
(tap medians 745 to 762 ps), SRAM clock pins 758 to 836 ps, ctl_clk
registers 705 to 721 ps, about 40 ps ahead of core_clk, and the partition
pins 400 ps. The balance measures before the stage's closing
legalisation, which moves the stacked new stages and the tree's buffers;
whether that alone makes the difference is not checked, and measuring
after a legalisation is the next step. The stage's own figures: setup -3.7 ps and
hold +1.9 ps after repair (top 5: -25.7 and -26.2 ps).

4 Global route
==============

============================  ============  ============
Step                          top 5         top 6
============================  ============  ============
first global route, setup     -154.2 ps     -164.7 ps
first global route, hold      -70.6 ps      -52.3 ps
after repair and a new route  -469.9 ps     -97.9 ps
  setup
after repair, hold            -20.8 ps      -55.9 ps
overflow                      0             0
============================  ============  ============

Repair on top 6's first route found 606 long wires (774 buffers), brought
setup to +1.3 ps on those parasitics and inserted 110 hold buffers; the
second route gave the figures in the table. Its worst paths at SS, read
from grt.odb with global-route parasitics:

- u_port3/scan_out[1] to u_port4/scan_in[1], -97.9 ps: the RTL chains the
  partitions 0 to 7, so the hop from port 3 (north-east) to port 4
  (south-west) crosses the die, and the flow times scan paths at core_clk.
  A chain order of 0, 1, 2, 3, 7, 6, 5, 4 would keep every hop between
  neighbours; it is an RTL change.
- bank 3's register files' ren_in, -96.7 ps.
- cfg\_ and eg\_ pins of u_port3 and u_port7 at the east end, -78 to -20 ps.

Its worst hold path at FF, -55.9 ps, runs from u_port3's cfg_rdata into
u_cfg_bridge.g_answer[3].word_q[25]: the capture register's clock arrives
from its gated tree's leaf buffer (clkbuf_2_2__f_u_cfg_bridge.g_answer[3].gclk,
46.3 fF) after 89.8 ps of wire, with a slew of 269.7 ps.

5 Detailed route and finish
===========================

One detailed pass on eight threads took 69 minutes (router cpu time 8 h
27 min) and left 23,183 markers (top 5: 23,109). Finish (fill, extraction, both corners):

=======================  ==============  ==============
Figure                   top 5           top 6
=======================  ==============  ==============
setup WNS, SS            -418.0 ps       -74.5 ps
setup TNS, SS            -4,082.3 ps     -700.6 ps
hold WNS, FF             -33.2 ps        -62.9 ps
hold TNS, FF                             -1,656.2 ps
detailed-route markers   23,109          23,183
=======================  ==============  ==============

Top 6's worst setup path runs from the request crossbar's request_valid[0]
into bank 3's register files (-74.5 ps); the configuration bus no longer
limits. Its worst hold paths are the bridge's answer registers of port 3
(-62.9 ps, the gated leaf of section 4) and ctl_clk registers of the
bridge into core_clk registers (-46.1 ps), since ctl_clk ends about 40 ps
ahead of core_clk (section 3).

6 ECO stage
===========

flow/eco.tcl repairs setup and hold on the routed database with its
extracted parasitics, legalises only new and resized cells, removes the
wires of nets whose pins changed or whose cells moved, and routes them
again. It ran once, on a copy of top 6's route.odb::

  ECO before setup wns_ps -74.5 tns_ps -700.6
  ECO before hold wns_ps -62.9 tns_ps -1656.2
  [INFO RSZ-0051] Resized 44 instances: 12 up, 0 up match, 0 down, 32 VT
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 3 hold buffers.
  ECO cells new or moved 498, nets routed again 0, new nets 464

Hold repair added only 3 buffers and reported that it could not repair
all hold checks within the margin; why it held back on the misses of
section 5 is not yet read from its paths. The search for nets to route
again removed no wire although cells had moved, so its database would have
left those nets on their old wires. The run was stopped before
its detailed route and its result not used; no level has the stage
enabled (ECO_LEVELS in flow/flow.mk is empty) until both are mended.

7 Whole sign-off run of top 5
=============================

``signoff run signoff/tsi_top.toml -j 7 --record`` ran whole on top 5 in
about 3 h 10 min (its DRC line came at 11,376 s), in both modes, with the GDS merged again by the
corrected script and the partition's final views. Its DRC took most of the
time: the deck ran on 496 of the die's 2,479 windows (the run's own
sample); its mutants line came at 9,497 s. The lines:

===========  ===========================
Check        tsi_top (top 5, second run)
===========  ===========================
rebuilt      N/A
lock         PASS 2 of 2 items passed
frozen       N/A
antenna      N/A
size         PASS 2 of 2 items passed
placement    PASS 4 of 4 items passed
structure    OPEN 6 of 7 items passed
crossings    OPEN 1 of 2 items passed
design       PASS 14 of 14 items passed
equiv        PASS 6 of 6 items passed
grid         PASS 7 of 7 items passed
parasitics   PASS 3 of 3 items passed
electrical   OPEN 7 of 13 items passed
bench        PASS 55 of 55 items passed
corners      PASS 11 of 11 items passed
slack        OPEN 31 of 42 items passed
coverage     PASS 4 of 4 items passed
power        PASS 44 of 44 items passed
macros       OPEN 10 of 11 items passed
lvs          OPEN 6 of 7 items passed
ir           OPEN 0 of 2 items passed
rtl          PASS 6 of 6 items passed
gatesim      PASS 20 of 20 items passed
exceptions   PASS 3 of 3 items passed
clocks       OPEN 9 of 13 items passed
constrained  OPEN 13 of 19 items passed
sdc          PASS 64 of 64 items passed
routing      OPEN 3 of 39 items passed
mutants      PASS 2 of 2 items passed
drc          OPEN 3 of 21 items passed
levels       OPEN 0 of 1 items passed
goals        PASS 2 of 2 items passed
faults       N/A
record       FAIL 0 of 1 items passed
verdict      SIGNOFF FAIL
===========  ===========================

The only FAIL is the record check, which failed on the pending row
tsi_top:record: this run wrote its figures to runs/signoff.csv, so nothing
failed under the row any more, and the row is now removed. With that row
gone every failing item of the run is on the pending list (SIGNOFF OPEN).
The first run's FAIL lines (section 5 of the run record "First full pass, second round: GDS and sign-off") pass here
(placement, grid, parasitics, corners, equiv, power, gatesim, rtl), and
with the corrected GDS the lvs check no longer finds misplaced partitions.
The failing items:

- structure: s_axi_araddr[1:0] and s_axi_awaddr[1:0] unread, no allow
  entry.
- crossings: 819 crossings with no crossing entry.
- electrical: 262 pins over the 320 ps slew limit at SS, worst 594 ps
  (place21332/A).
- slack: setup -315.2 ps at SS (cfg_addr[2] into u_port7, 78 endpoints),
  -199.2 ps at TT and -135.5 ps at FF; hold -30.2 ps at FF (129 endpoints)
  and -5.5 ps at TT; in the shift mode hold -310.4 ps at SS from the lane
  data inputs into the partitions (1,848 endpoints) and output hold
  -173.8 ps at FF on the slip outputs.
- macros: the early partition LEF that top 5 was built with differs from
  the final one in 12 obstruction layers.
- lvs: 1,352 shorts where the router left markers.
- ir: 9.34% on VDD and 9.71% on VSS at u_port5 against 1.5%.
- clocks: one core_clk port register (u_request_crossbar.stage_select[13])
  80 ps from the mean at SS, limit 50 ps; 71 clock pins over 60 ps of slew
  at TT, worst 147 ps (u_cfg_bridge.g_answer[3].word_q[27]).
- constrained: in the func mode scan_clk has no input delay and the
  partitions' scan_clk pins no clock; in the shift mode the functional
  clock inputs have no input delay and the partitions' functional clock
  pins no clock; the eight answer registers of cfg_rdata[31], which the
  partition drives constant, are unconstrained.
- routing: the router's markers in 35 rules (6,396 end-of-line keep-out
  on M2, 2,028 shorts on M2), and 2,646 shorts.
- drc: 1,769 faults in 18 rules in the sampled windows, most of them M4
  bends and spacing (466 and 416).
- levels: the partition's whole run is not a pass.

The partition's whole run was made again, unchanged data, with
``--record`` and the pending list as corrected after its first run: SIGNOFF
OPEN, 18 checks passed, and structure, crossings, electrical, slack, lvs,
clocks, routing, ir and drc open on their pending rows, with the same
figures as its first run (setup +18.7 ps and hold -2.0 ps at SS in the
func mode, hold -84.5 ps in the shift mode, IR drop 1.63%, 57 DRC faults,
1,338 router markers as sign-off reads them, mutants 86.7% and 85.0% of
control, coverage 100%). Its record check wrote the partition's first row
of figures to runs/signoff.csv. The top's levels check reads that run's
verdict and needs a pass.

A change of the top's SDC followed from the constrained items: in the func
mode scan_clk is held low by case analysis (it reaches only the test clock
muxes), and in the shift mode the functional clocks are (every clock mux
then passes scan_clk). ``signoff run signoff/tsi_top.toml --only
constrained,sdc,exceptions --out build/signoff/top6sdc -j 4`` on top 6 with
it: constrained 17 of 19 items passed (was 13 of 19), sdc 64 of 64 and
exceptions 3 of 3; the two items left are the eight answer registers of the
constant cfg_rdata[31], in each mode. The slack check was not run again
with the change.

8 Gray bus check
================

The own Gray bus check (scripts/gray_bus.tcl) read 864.1 ps at SS on port 5
and top 5 and failed. The timer's arrival at a path's last point holds the
launch clock's latency even under set_max_delay -ignore_clock_latency: for
u_port5's tx lane 2, bit 0, that arrival was 819.9 ps, while the bound's
own path report for the same bit counts 90.4 ps from the launch register's
clock pin. The check now takes the arrival less the launch register's clock
arrival as the delay, and the arrival itself for the spread. On port 5 and
top 5, and again on port 5 and top 6, all 128 buses pass: worst 140.4 ps
and 63.2 ps of spread at SS, 71.6 ps and 30.6 ps at FF. The slow-bit case
still fails on its spread (319.5 ps).

9 Top 6: partial sign-off run and own checks
============================================

``signoff run signoff/tsi_top.toml --only
slack,clocks,macros,constrained,electrical,lvs --out build/signoff/top6 -j
4`` on top 6 (SIGNOFF PARTIAL):

- slack: setup -74.5 ps at SS (38 endpoints, request crossbar into bank 3),
  TT and FF pass; hold -52.0 ps at SS, -62.3 ps at TT and -70.0 ps at FF
  (116 endpoints), all led by u_port3's cfg_rdata into the bridge's answer
  registers; shift mode hold -221.8 ps (partition outputs into the top's
  bank registers) and output hold -212.1 ps on the slip outputs.
- macros: every item passes; the run failed the check only on the pending
  row written for top 5's early LEF, which is now removed.
- electrical: 138 pins over the 320 ps slew limit at SS, worst 409 ps
  (top 5: 262 pins, 594 ps).
- lvs: 1,317 shorts where the router left markers (top 5: 1,352).
- clocks: port skew now passes (top 5: one core_clk port register 80 ps
  from the mean); 51 clock pins over 60 ps of slew at TT, worst 229.5 ps
  at u_cfg_bridge.g_answer[3].word_q[27] (top 5: 71 pins, 147 ps).
- constrained: the same six items as top 5 (section 7).

The own checks on port 5 and top 6, with both levels' netlists and the
flow's own extraction of each (finish stage), run as ``make flat-timing
gray-bus clock-tree ir-drop`` with FLAT_TOP_OUT and FLAT_PORT_OUT pointing
at those files:

=========================  ==============================  ==============================
Check                      port 5 and top 5                port 5 and top 6
=========================  ==============================  ==============================
flat setup, func, SS       -604.9 ps                       -74.5 ps
flat hold, func, SS        -2.0 ps                         -62.1 ps
flat setup, func, FF       -384.3 ps                       +203.6 ps
flat hold, func, FF        -30.2 ps                        -74.0 ps
flat hold, shift, SS / FF  -290 ps                         -246.3 ps / -210.4 ps
core_clk, SS               920.0 ps, 336.1 ps skew         875.4 ps, 193.2 ps skew
core_clk, FF               627.9 ps, 249.6 ps skew         591.2 ps, 152.5 ps skew
lane and tx clocks, SS     182.6 ps, 34.8 ps skew          182.6 ps, 34.8 ps skew
Gray buses, SS             140.4 ps, 63.2 ps spread        140.4 ps, 63.2 ps spread
IR drop of the top         5.72% VDD, 5.68% VSS            5.70% VDD, 5.69% VSS
=========================  ==============================  ==============================

The port 5 and top 5 column is the second round's (run record "First full pass, second round: GDS and sign-off",
section 6), except for the Gray buses, measured again with the corrected
check. The top's IR check found bump sites for 63 of the 144 sites of each
rail on its 40 um pitch.

10 Shift mode
=============

Neither level repairs hold in the shift mode, and both sign-off runs show
it. The 282 missing endpoints of port 5's second run at FF (shift mode)
fall into classes:

- functional D pins of scan flops: the partition's registered inputs
  (rr_data_q and the other core-side input registers, 195 of them) and the
  first stages of the Gray and flag synchronizers (68), where the launch
  and capture registers sit on different clock trees that all carry
  scan_clk in this mode;
- scan inputs (SI) of 10 flops in the ingress demapper, the deskew FIFO,
  the calendar and bw_valid;
- six write-data pins of the lane register files and the three slip
  outputs.

At the top (top 5 and top 6) the worst are the lane data inputs into the
partitions (-310 ps) and the partitions' outputs into the top's bank
registers (-222 ps), both on functional D pins. In the shift mode scan_en
is 1, so every scan flop takes SI and its D pin is not sampled; those
checks are false in that mode, but an exception for them needs its proof
(every such endpoint a scan flop whose scan enable is 1 under the shift
constraints) written and seen to fail once, which is not done. The SI
misses are real and need hold repair with scan_clk on every tree, which
the flow's repair (functional constraints, scan_en left free) does not
see. None of this is done in this round.

11 Open
=======

- Top setup into bank 3's register files (-74.5 ps) and hold on the
  bridge's answer registers of port 3 (a gated leaf with 270 ps of clock
  slew) and on ctl_clk
  registers into core_clk ones; the tap balance to be measured after a
  legalisation.
- The scan chain order of the partitions (RTL), which makes the hop from
  port 3 to port 4 cross the die.
- The ECO stage: hold repair within setup margins and the search for nets
  to route again.
- Detailed-route markers at both levels; more passes cost about 40 to 60
  minutes each at the top.
- Shift-mode hold (section 10), the top's IR drop, crossings and allow
  entries, the partition's clock spread.
