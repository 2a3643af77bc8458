.. ============================================================================
.. runs.rst: table of runs and short records
.. ============================================================================

=================
Bergerac-TSI runs
=================

1 Run table
===========

The table below lists every run that decided something, in order. Timing is
at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty, with
ideal clocks and placement-estimated parasitics, because no clock tree or
routing exists yet. Empty cells were not measured by that run.

=============================  ============  ========  =========  =====  ========  ======  =======================
Run                            Stage         WNS (ps)  TNS (ps)   Hold   Overflow  DRC     Area
=============================  ============  ========  =========  =====  ========  ======  =======================
tsi_port sizing, CLIENTS = 64  synthesis                                                   58,354 cells
tsi_port sizing, CLIENTS = 34  synthesis                                                   41,618 cells
tsi_port sizing, CLIENTS = 32  synthesis                                                   40,540 cells, 6,158 um2
tsi_port placement, no scan    placement     +68.4     0                                   8,568 um2, 52%
tsi_port placement, scan       placement     +16.9     0                                   9,720 um2, 54%
tsi_port placement, CI run     placement     +9.4      0                                   9,485 um2, 53%
tsi_top synthesis              synthesis                                                   28,639 cells
tsi_top 1, no scan             placement     -0.3      -0.3                                77% of the die
tsi_top 1, no scan             global route  -246.4    -6,654.7          13,437
tsi_top 2, scan                placement     -1.3      -1.3
tsi_top 2, scan                global route  -302.1    -14,656.4         25,482
tsi_port 5 (5ed8fd8)           finish        +18.7     0          -5.7   0         2,007   10,724 um2, 60% (tree)
tsi_top 5 (5ed8fd8)            finish        -418.0    -4,082.3   -33.2  0         23,109  170,140 um2 (tree)
tsi_top 6 (3fc2308)            finish        -74.5     -700.6     -62.9  0         23,183  169,984 um2 (tree)
tsi_port 6 (f3fdac4)           placement     +9.0      0                                   9,724 um2, 54%
tsi_port 6 (4d38580)           clock tree    +3.4      0          +3.1                     10,639 um2, 59%
tsi_port 6 (4d38580)           global route  +2.0      0          +3.2   0                 (repaired)
tsi_top 7 (3e1e4fa)            placement     +2.5      0                                   168,793 um2
tsi_top 7 (3e1e4fa)            clock tree    +0.5      0          +8.3                     169,758 um2
tsi_top 7 (3e1e4fa)            global route  -143.6    -4,839.9   -11.6  0                 (repaired)
tsi_port 7 (8d2829c)           clock tree    -349.2    -1,669.9   +3.8                     10,543 um2, 59%
tsi_port 7 (577977c)           global route  +0.2      0          +2.0   0                 (functional setup)
tsi_port 7 (74705b3)           sign-off      +24.3     0          -3.6   0         23,861  8,165 um2 cells, 59.0%
tsi_port 7, ECO (16c40d4)      ECO timing    +24.4     0          +4.0             23,713  86 cells added
tsi_top 8 (8d2829c)            clock tree    +0.2      0          +7.9                     170,699 um2, 71%
tsi_top 8 (8d2829c)            global route  -255.5    -3,602.1   -6.4   0                 (both modes joined)
tsi_top 8 (74705b3)            finish        -179.7    -2,143.7   -20.4            30,870  (one pass)
tsi_port 8 (28512c3)           detail                                              4,237   (pass 1, no database)
tsi_top 10 (45d6732)           global route  -29.2     -270.1     +14.0  0                 (diagnostic, func, SS)
tsi_port 9 (45d6732)           global route  +0.3      0          +3.5   0                 (functional setup)
tsi_port 10 (f45e546)          global route  +0.8      0          +3.7   0                 (functional setup)
tsi_port 10 (f45e546)          detail                                              0       (seven passes, 31 min)
tsi_port 10 (f45e546)          sign-off      +25.4     0          -1.6             0       (partial run)
tsi_top 11 (6a47a8d)           global route  +0.2      0          -9.4   0                 (functional setup; hold joined)
tsi_top 12 (f45e546)           global route  0.0       0          -44.6  0                 (functional setup; hold joined)
tsi_port 11 (5c35a59)          ECO           +22.6     0          +5.6             0       899 cells added
tsi_port 11 (5c35a59)          sign-off      +22.6     0          +5.6             0       8,264 um2 cells, 59.5%; SIGNOFF PASS
tsi_top 13 (58868fa)           clock tree    +1.4      0          +5.4                     (both modes joined)
tsi_top 13 (58868fa)           global route  +0.1      0          -41.7  0                 (functional setup; hold joined)
tsi_top 13 (58868fa)           detail                                              0       (seven passes, 2 h 36 min)
tsi_top 13 (58868fa)           sign-off      -135.3    -4,594     -40.0            0       (partial run, port 11's views)
tsi_top 14 (ee3133e)           global route  +0.1      0          -8.7   0                 (functional setup; hold joined)
tsi_top 15 (e160a72)           global route  0.0       0          -10.5  0                 (functional setup; hold joined)
tsi_top 15 (e160a72)           route again   -167.6    -4,059.7   -10.5  0                 (functional SDC, after the route after repair)
tsi_top 16 (13c8fec)           global route  -32.9     -350.3     -13.1  0                 (top 15's netlist, critical nets by resistance)
tsi_top 16 (13c8fec)           detail                                              0       (seven passes, 1 h 52 min)
tsi_top 16 (13c8fec)           sign-off      -28.2     -274.7     -10.2            0       (partial run, 17 of 19 checks pass)
tsi_top 19 (d0de41a)           ECO           +4.5      0          +8.2             0       1,344 cells added, every net routed again
tsi_top 19 (d0de41a)           sign-off      +4.5      0          +8.2             0       7,453 um2 cells; SIGNOFF PASS
tsi_port 12 (77e3337)          placement     -5.8      -26.4                               40,809 cells (synthesis)
tsi_port 12 (77e3337)          clock tree    -355.7    -1,720.6   +3.5                     1,829 hold buffers (lockup paths)
tsi_port 12 (77e3337)          global route  +0.7      0          +4.0   0                 (functional setup; hold joined)
tsi_port 12 (77e3337)          detail                                              0       (seven passes, about 60 min)
tsi_port 12 (77e3337)          ECO           +24.5     0          +4.9             0       890 hold buffers, every net routed again
tsi_port 12 (77e3337)          finish        +24.5     0          +2.3             0       (joined session)
tsi_top 20 (8a3aa00)           placement     -3.9      -4.9                                28,473 cells (synthesis)
tsi_top 20 (8a3aa00)           clock tree    +0.2      0          +6.6                     (both modes joined)
tsi_top 20 (8a3aa00)           global route  -29.6     -348.5     -15.3  0                 (repaired, routed again)
tsi_port 12 (77e3337)          sign-off      +24.5     0          +4.9             0       SIGNOFF FAIL: die 18,623.7 um2 (outline goal)
tsi_top 20 (8a3aa00)           detail                                              0       (seven passes, 2 h 55 min)
tsi_top 20 (8a3aa00)           route timing  -128.7    -3,083.8   -8.3             0       (port 12's views with input slews)
tsi_top 20 (8a3aa00)           ECO repair    +15.1     0          +10.0                    450 resized, 208 buffers (routed parasitics)
tsi_port 13 (cd9c705)          placement     -1.8      -5.3                                frozen outline, 52.1% at the floorplan
tsi_port 13 (cd9c705)          global route  +1.9      0          +1.1   0                 (functional setup; hold joined)
tsi_port 13 (cd9c705)          detail                                              0       (seven passes, 55 min)
tsi_port 13 (cd9c705)          ECO           +29.1     0          +6.6             0       906 hold buffers, every net routed again
tsi_port 13 (cd9c705)          finish        +29.1     0          +3.1             0       (joined session)
tsi_top 20 (8a3aa00)           ECO route                                           0       (eight passes, 2 h 42 min)
tsi_top 20 (8a3aa00)           ECO timing    -90.9     -663.1     +5.9             0       (port 13's views; configuration bus)
trial p14t (d4af21f)           clock tree                         +3.2                     1,662 hold buffers, 12 HB cells at core inputs
trial p14t (d4af21f)           ECO           +25.8     0          +5.6             0       488 hold buffers, every net routed again
tsi_top 20 (8a3aa00)           ECO timing    +6.7      0          -12.6            0       (trial p14t's views)
tsi_port 14 (fb25962)          placement     -5.5      -24.2                               40,904 cells (synthesis)
tsi_port 14 (fb25962)          clock tree                         +3.0                     1,654 hold buffers (lockup paths)
tsi_port 14 (fb25962)          global route  -1.3      -1.3       +2.7   0                 (functional setup; hold joined)
tsi_port 14 (fb25962)          detail                                              0       (five passes, 58 min)
tsi_port 14 (fb25962)          ECO           +21.9     0          +5.9             0       134 hold buffers, every net routed again
tsi_port 14 (fb25962)          finish        +21.9     0          +4.1             0       (joined session)
tsi_top 20 (8a3aa00)           ECO timing    +1.8      0          -4.6             0       (port 14's views)
tsi_top 21 (8a3aa00)           ECO           +1.8      0          +10.0            0       eco-round: 56 hold buffers, 2 rounds
tsi_top 21 (8a3aa00)           finish        +1.8      0          +4.3             0       (joined session; port 14's views)
tsi_port 14 (fb25962)          sign-off      +21.9     0          +5.9             0       whole runs: sdc, then gatesim fail
tsi_top 22 (8a3aa00)           ECO           +1.8      0          +10.0            0       2 delay cells at flat hold misses
tsi_top 22 (8a3aa00)           finish        +1.8      0          +4.3             0       flat: +13.6 SS setup, +0.7 FF hold
tsi_top 22 (8a3aa00)           sign-off                                            2       slack passes; routing fails (corner spacing)
tsi_top 23 (8a3aa00)           finish        +1.8      0          +4.3             0       4 nets routed again, held route
tsi_port 15 (508f9b0)          placement     -5.9      -10.2                               40,967 cells (synthesis)
tsi_port 15 (508f9b0)          clock tree                         +2.0                     1,970 hold buffers
tsi_port 15 (508f9b0)          global route  -16.3     -111.7     +3.4   0                 (functional setup; hold joined)
tsi_port 15 (508f9b0)          detail                                              0       (seven passes, 21 min, 8 threads)
tsi_port 15 (508f9b0)          ECO           +7.9      0          +3.3             0       114 hold buffers, every net routed again
tsi_port 15 (508f9b0)          finish        +7.9      0          +2.4             0       (joined session)
tsi_port 15 (508f9b0)          sign-off      +7.9      0          +3.3             0       SIGNOFF PASS, 28 checks
tsi_top 24 (508f9b0)           placement     +3.6      0                                   port 15's placement views
tsi_top 24 (508f9b0)           clock tree    +1.3      0          +9.4                     5,860 hold buffers; port 15's tree views
tsi_top 24 (508f9b0)           global route  -60.7     -477.5     -16.4  0                 after repair (functional setup; hold joined)
tsi_top 24 (508f9b0)           detail                                              0       (seven passes, 49 min, 12 threads)
tsi_top 24 (493aeb1)           ECO           -17.2     -22.3      +5.6             0       round 1 on port 15's final views, 803 hold buffers
tsi_top 24 (493aeb1)           ECO           +8.6      0          +5.7             0       rounds 2 and 3, held route
tsi_top 24 (493aeb1)           finish        +8.6      0          +3.0             0       (joined session)
tsi_top 24 (2b69d14)           sign-off      +8.6      0          +5.7             13      SIGNOFF FAIL: routing, drc, electrical
=============================  ============  ========  =========  =====  ========  ======  =======================

Runs 5 are the second round of the first full pass (second_pass.rst), run 6
its third round (run record "First full pass, third round: top 6 and the top's
whole sign-off", against port 5's final views), port 6 and top 7 the first
round of closure (run record "Closure, first round: port 6, top 7 and the
checks"; top 7 against port 6's early views of its clock tree): SS
and FF together with propagated clocks and extracted parasitics, hold in
the Hold column, DRC as the detailed router's markers.

Port 7 and top 8 are the second round of closure (run record "Closure,
second round: port 7, top 8, shift-mode repair"): port 7's clock-tree setup
figure is the joined session's lockup-latch borrow (section 3 there), its
global-route setup the functional one before the shift overlay, and its
sign-off row signoff's slack check (setup at SS, hold at FF); top 8 against
port 6's early views.

Port 8 and top 10 are the third round of closure (run record "Closure,
third round: where the router's markers come from"): port 8 is port 7's
global route routed again in one call, stopped in its third pass; top 10's
figures are a diagnostic session with the functional SDC at SS on
placement parasitics (the flow's own functional setup after repair read
+0.1 ps).

Port 10, top 11 and top 12 are the fourth round of closure (run record
"Closure, fourth round: the routing rule of the clock leaf nets"): port 10
is port 9's clock tree with the clock leaf nets on the default routing
rule, routed and finished from its routed database (the ECO stage was
stopped), with sign-off's slack check in its DRC column's row; top 11 and
top 12 are built on port 9's clock-tree views, top 12 with the leaf rule,
at one and two threads, and neither is routed.

Port 11 and top 13 are the fifth round of closure (run record "Closure,
fifth round: the partition's ECO and the top's clock sink slew"): port 11
is port 10's routed database through the ECO stage of 5c35a59 (hold
repair, every net routed again) and its whole sign-off run; top 13 is top
11's placement with the clock tree of 58868fa on port 10's final views,
routed, finished and signed off in part against port 11's; tops 14 and 15
are the same placement with the clock-tree fixes of ee3133e and e160a72 on
port 11's views.

Tops 15 (its route again) and 16 are the sixth round of closure (run
record "Closure, sixth round: layers for the critical nets, and the
partition's input hold"): top 15's repaired netlist timed with the
functional SDC alone on its second global route, then the same netlist
routed globally again with 10% critical nets and resistance-aware layers
(top 16), routed, finished and signed off in part against port 11.

Top 19 is the seventh round of closure (run record "Closure, seventh
round: the top's ECO in the flow"): top 16's routed database through the
flow's ECO stage at the top (setup repair to a 15 ps margin, hold repair
in both modes, every net routed again on its guides), finished on port
11's views and signed off by a whole run; its ECO row gives the stage's
timing of eco.odb (setup at SS, hold at FF).

Port 12 and top 20 are the eighth round of closure (run record "Closure,
eighth round: the repaired RTL laid out again"): the partition's RTL with
the mapper, deskew and tx buffer repairs, from synthesis through the ECO
stage and finish; the top's RTL with the new pace trim, from synthesis on
early views of a partition clock tree at d774725. The top's row for the
global route is the repaired netlist routed again; its detailed route was
still running when the record was written.

The CI run is the flow of commit 7ad5dd8 in a clean clone, after the
demapper fix of record 2.4. The top runs are recorded in top_placement.rst (core_clk figures; the
overflow is the global router's total, most of it in the middle band).

2 Records
=========

2.1 Sizing of tsi_port
----------------------

The plan sets CLIENTS at the first synthesis to bring tsi_port nearest
24,000 cells. The flow's synthesis (flow/synth.tcl, SS corner, LVT, RVT and
SLVT) gave the counts in the table above. Most of the cells are the
per-client state held in flops (calendar pages, regions, sub-slot counts,
Cm values, write pointers) and their 32:1 or 64:1 read multiplexers. The
smallest value in range, 32, is the nearest and was chosen. At 32 the
partition is still 69% above the planned count, and the outline grows from
the plan's 130 x 100 um to 155.1 x 119.9 um.

2.2 Bank region size at 32 clients
----------------------------------

The reference model's region-size run (python3 model/region_size.py
--check, 121 s) gives R(1) = 9 words at 32 sub-slots, so 32 one-sub-slot
clients need 288 of a bank's 384 words. At 64 sub-slots the same run gives
576 words, which would not fit. A first version of the model placed the
egress slots one cycle early against the pacing loop. The cross-check
against a plain cycle loop (88 cases) found it, and three values of the
64-client table moved by one word.

2.3 tsi_port placement with scan
--------------------------------

Scan flops replace every plain flop before the outline is sized, so the
outline counts their area (11,497 scan flops, 12 reset-synchronizer flops
kept). Four chains of 2,874 to 2,875 flops were stitched after global
placement with ten lockup latches. The tool's own lines::

    SCAN replaced 11497 flops, kept 12 with asynchronous reset
    FLOORPLAN cell_area 6995.9 macro_area 2340.8 core 152.928 x 117.720 um utilisation 51.9%
    SCAN 11497 flops in 4 chains (2874 2875 2874 2874), 10 lockup latches
    PLACE wns_ps 16.9 tns_ps 0.0

Scan costs 52 ps of the setup margin at placement (+68.4 ps without it).
The floorplan check passed 12 of 12 items, and failed on the bypassed-flop
case as intended. The scan shift simulation passed all four chains and
failed chain 0 on the bypassed-flop case.

2.4 First bench runs on the RTL
-------------------------------

The first complete bench on the integrated RTL passed 8 of 10 runs. The
resets run delivered a stale word after a 50 ns rx lane reset::

    77230000000 ERROR port 1 client 16: stale or repeated word 188 after 227

After a loss of frame the bank writer drops the words still in the
demapper's pipeline, but the demapper wrote their pointer steps back to its
context, so the write pointer skipped slots that the egress later read. The
demapper now commits a result under the same condition as the bank write.
The errors run read CNT_CM_CRC as 0 after one corrupted record. The counter
had counted, but the bench's AXI master raised arvalid between clock edges,
so the slave took the read before the master's first sample and the master
sent it again; the first read had cleared the counter. The master now waits
for an edge. After both fixes, signoff's bench check on tsi_top passed
55 of 55 items:

====================  ======  =====
Item                  Before  After
====================  ======  =====
runs passed           8       10
lost words            0       0
line words / kcycle   873.5   873.5
====================  ======  =====

The runs took 325 s together. The aim is 40 s. A profile of the bench
showed most of the time in Verilator's clock triggers for the 3,378 gated
clocks of the configuration tables, so this stays an open item.

2.5 Mutants
-----------

The first mutant run on tsi_port (signoff --only mutants, 25 min at eight
cores) caught 24 of 30 mutants of the draw over all modules, against a bar
of 26, and 14 of 20 in control logic. Among the survivors were a table
entry's write gate, an ICAL entry rewritten a cycle late, the client match
of one Cm register and the reset of the tx buffer error event. The bench
gained a sweep of every table entry of port 0 with unique values, a read-back
of the received Cm of all 32 clients against the far end's value, a tx start
check after a tx reset and an over-fast pace that must raise the tx buffer
error. Hand-made copies of those four mutants then failed, and the next run
caught 26 of 30 and 16 of 20:

=======================  ======  =====
Draw                     Before  After
=======================  ======  =====
all modules (bar 26/30)  24      26
control (bar 14/20)      14      16
=======================  ======  =====

The survivors left are reset-only paths of event pulses and of the deskew
clear, a bit of one Gray pointer synchronizer (it shows only near a full
buffer, beyond the specified skew), the test-mode input of a clock mux, and
the multiframe match of the ingress framer, which no run yet corrupts.

The same bench on tsi_top (55 min at seven cores) caught 19 of 30 of the
top's draw, which takes mutants from every copy of the partition, and
passed the control draw. Most of its survivors sit in table logic of ports
other than port 0, which the register sweep does not reach, so the top's
mutant check stays open.

Port 12's sign-off, top 20's route and ECO stage and port 13 are the ninth
round of closure (run record "Closure, ninth round: the partition's frozen
outline and the top's ECO stage"): port 12's whole run on the bench of
f2f04b2, whose slack row gives setup at SS and hold at FF; top 20's route
timed against port 12's views written again with the top's input slews,
and its ECO repair's figures on the routed parasitics before the new
route; port 13 is port 12's RTL on the outline fixed at RTL freeze.

Port 13's later stages, top 20's ECO timing, trial p14t, port 14 and top
20's second ECO round are the tenth round (run record "Closure, tenth
round: the Cm loop's start and regions, and the input budget"). Trial p14t
is the flow of d4af21f (the partition's shift budget at its core inputs) on
the RTL of 67d6a36; port 14 is the flow of fb25962 with the mapper of
issue 27. The ECO timing rows give setup at SS and hold at FF of top 20's
eco.odb against the named partition views.
Top 22 is top 21 with a delay cell at each of the two partition inputs
whose paths flat timing read short of hold (ECO_HOLD_LOADS), top 23 is top
22 with the 4 nets of its two sign-off routing faults routed again
(ECO_ROUTE_NETS); port 14's sign-off row gives its second whole run's slack.
Port 15 and top 24 are the eleventh round (run record "Closure, eleventh
round: a client started while its source writes, and port 15"): the flow
of 508f9b0 with the mapper of issue 32, laid out again because the earlier
databases did not survive on the build machine; top 24 stops at the global
route.

Top 24's detailed route, ECO rounds, finish and sign-off are the twelfth round (run record "Closure,
twelfth round: top 24 against port 15's views"); its sign-off's DRC column gives the routing check's
corner-spacing faults, which the router did not count.
