.. ============================================================================
.. thirteenth_round.rst: closure round ten, the Cm loop and the input budget
.. ============================================================================

=========================================================================
Closure, tenth round: the Cm loop's start and regions, and the input budget
=========================================================================

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - trace and region-size run
     - a private trace of last_wp - rp at every access of one client in
       the bench, replayed through the region-size run's rules; then
       ``python3 model/region_size.py --check`` on the mended run
     - section 2
   * - bench
     - ``signoff run --only design,bench`` on both levels, on the RTL of
       a25c11e and on the model commit 6945ddc
     - section 2
   * - trial p14t
     - the flow of d4af21f on the RTL of 67d6a36 (the shift budget alone),
       synthesis to views, six threads
     - section 3
   * - port 14
     - the flow of fb25962 from synthesis to views, six threads
     - section 4
   * - top 20, timing
     - top 20's eco.odb timed at SS and FF against port 13's, the trial's
       and port 14's views
     - section 5
   * - top 21
     - ``make eco-round LEVEL=tsi_top`` on top 20's eco.odb against port
       14's views, eight threads
     - section 5
   * - port 14, first sign-off
     - ``signoff run signoff/tsi_port.toml -j 7 --record`` on port 14,
       bench of fb25962 (before the regions tests)
     - section 6
   * - top 21, flat timing
     - ``signoff run signoff/tsi_top.toml --only`` the timing checks on top
       21 (own folder), then ``make flat-timing`` on it with port 14's
       sign-off folder
     - section 7
   * - top 22
     - ``make eco-round LEVEL=tsi_top`` with ``ECO_HOLD_LOADS`` on top 21's
       eco.odb, four threads, then finish, GDS and views
     - section 7
   * - sign-off
     - ``signoff run signoff/tsi_port.toml -j 7 --record`` on port 14 and
       ``signoff run signoff/tsi_top.toml -j 7 --record`` on top 22, both on
       the bench of 534fb7d, side by side; then ``make own-checks``
     - section 8

2 The Cm loop and the regions (issue 27)
========================================

A trace of last_wp - rp at every access of one client, replayed through the
region-size run's rules, showed three faults. The run took a return to be
used 7 cycles after its request and counted the age of last_wp 3 cycles
short, while the mapper's step stage uses it 9 cycles or more after the
request. With both mended, all 122,662 traced accesses of a client of 32
sub-slots matched, and the largest age at a read is 2, 3, 4, 7, 14 and 27
words for n = 1 to 32, above the lap margin of (P >> 10) + (P >> 11) + 2
for n of 2 and more. The record slot's fill is taken on a pointer from
before the egress row gap, so the fill at the accesses after the gap rises
above it by the words written in the gap (3 to 5 words at n = 2 and 4).
A start ran the loop from wherever the fill was, and the loop (gain 1/2,
one MF late) overshot by a quarter of the starting error; a recentring left
the Cm in use in place, so one lap led to the next.

Trace lines, egress port 3, a client of 2 sub-slots in a region of 13, on
the RTL of 67d6a36 (record fill ``J``, highest fill at the accesses ``max``,
per MF):

::

  port 3 client 6 n= 2 size=13 lim=11  J:2 2 5 7 9 9 4 3 5 7 4
                                       max:3 4 7 9 11 11 12 6 8 10 12   LAP
  port 4 client 4 n= 4 size=17 lim=14  J:1 2 7 10 5 4 7 9 5 5 8
                                       max:4 5 10 13 15 8 11 13 15 9 12  LAP

The mapper (a25c11e) takes the lap margin M = (P >> 9) + 2, regulates to a
set point of (size - M) / 2, takes the Cm in use off the loop's error so
that it settles without overshoot, and holds a client until its previous
access found the fill at the set point (specification, sections 3.3 and
3.4). The region-size run mended the same way (6945ddc) gives the table
below; 32 clients of one sub-slot still need 352 of the bank's 384 words.

=====  ===========  ============  ===========  ============
n      M before     R(n) before   M now        R(n) now
=====  ===========  ============  ===========  ============
1      2            11            2            11
2      2            13            3            14
4      3            17            5            18
8      6            27            9            26
16     12           49            16           43
32     23           89            31           80
=====  ===========  ============  ===========  ============

Mixes of 1 to 16 sub-slots at Cnom = P - 4 with the far end half a word
above (four seeds, 58 to 73 clients each) lapped in 2 to 23 clients from
MF 2 on with the RTL of 67d6a36 and in none with a25c11e. The existing
bench passed on both levels with the new table (tsi_top 12 runs, 427 s;
tsi_port 11 runs, 479 s, the longest run transients at 194 s).
``region_size.py --check`` passed in 1,561 s and its quick run in 11.5 s.

3 The partition's input budget in shift mode
============================================

Top 20, repaired against port 12's views, missed setup by 90.9 ps at SS
against port 13's (run record "Closure, ninth round", section 5), on the
configuration bus. The arcs there follow the HB cells that the
partition's repair places at its inputs for shift-mode hold at a minimum
input delay of 0 ps (design review R26), and each layout places them anew.
The inputs that the top's registers drive now keep the functional hold
budget of 50 ps in shift mode too, since scan_clk takes the same trees at
both levels as core_clk (d4af21f). The trial p14t is the flow of d4af21f
on the RTL of 67d6a36:

=========================================  ==========  ==========
Figure                                     port 13     trial p14t
=========================================  ==========  ==========
HB cells among the 236 loads of rr_*,      195         12
eg_* and cfg_* (clock tree)
Hold buffers of the clock-tree stage       1,842       1,662
Worst cfg_* setup arc at SS (ps)           +62.8       -30.8
Mean cfg_* setup arc at SS (ps)            -33.2       -91.6
Worst cfg_* hold arc at FF (ps)            109.7       149.0
ECO stage hold buffers                     906         488
=========================================  ==========  ==========

Top 20's eco.odb against the trial's views read setup +6.7 ps at SS (against
-90.9 ps with port 13's) and hold -12.6 ps at FF on 15 endpoints, rr_data
from the top's registers into u_port5 and u_port0, whose hold arcs the
budget raised.

4 Port 14
=========

Port 14 is the flow of fb25962 (the mapper of issue 27 and the budget of
section 3) from synthesis, six threads, 2 h 31 min to its views: 40,904
cells at synthesis, placement -5.5 ps, 1,654 hold buffers at the clock
tree, global route setup -1.3 ps and hold +2.7 ps after repair, detailed
route 0 markers after five passes (11,803, 1,193, 484, 9, 0) in 58 min.
The ECO stage (134 hold buffers by the resizer's count, 2,114 nets routed
again, 0 markers in 51 min):

::

  figure                          route          eco
  setup SS wns_ps                  21.4         21.9
  hold SS wns_ps                   13.3         22.0
  hold FF wns_ps                   -0.4          5.9

Finish read setup +21.9 ps and hold +4.1 ps in the joined session. At
finish 133 of the 236 loads of rr_*, eg_* and cfg_* are HB cells (11 at
the clock tree; port 13: 195 at both), the later repairs having added
them for the functional budget, and the configuration inputs' setup arcs at
SS are -153.6 ps on average and at most -39.6 ps (port 13: -33.2 and
+62.8 ps). Its LEF
equals the frozen outline's (the early views of top 20) byte for byte.

5 Top 20 against port 14: the second ECO round
==============================================

Top 20's eco.odb against port 14's views read setup +1.8 ps at SS and hold
-4.6 ps at FF on 5 endpoints. A route of every net again, as in the first
round, takes about 2 h 40 min at eight threads. ``make eco-round``
(a5aaa4e) runs the stage's sessions again on a copy of eco.odb, with no
setup margin and the changed nets routed with every other net held: 56
hold buffers and one cell resized, 113 nets routed again.
Its held route left 2 shorts on M2 at a read-data net of bank 4
(rdata[7]); a second round (``ECO_ROUTE_ONLY=1 ECO_ROUTE_MARKER_NETS=1``,
build folder eco_round2) routed the 3 nets of those markers again and
ended at 0 markers:

::

  figure                          round 1        round 2
  setup SS wns_ps                   1.8            1.8
  hold SS wns_ps                   17.8           17.8
  hold FF wns_ps                   10.0           10.0
  router markers                      2              0

The second round's database is top 21's eco.odb. Its finish, in the
joined session, read setup +1.8 ps and hold +4.3 ps; the GDS merge holds
241 cells and reported no error.

6 Port 14's first sign-off: the partition's shift budget
========================================================

The whole run of port 14 on the bench of fb25962 passed 27 checks and
failed sdc: the partition's own port budget for shift mode still gave every
input a minimum of 0 ns, against the 50 ps that d4af21f writes at rr_*,
eg_* and cfg_* (193 ports). The budget now gives those inputs 0.05 ns, as
the functional mode does, and 0 ns to scan_in* and rx*_data*; the top's
slack check times these paths through the partition's views in shift
mode. ``signoff run --only lock,sdc,exceptions,constrained`` then passed
(28 of 28 items in sdc). The same check had failed the CI run of the last
commit of the ninth round, in its early run of the placed partition.

7 Top 21 flat, and top 22
=========================

Top 21's timing checks in sign-off (slack, corners, clocks, sdc,
constrained, electrical, macros, parasitics) passed against port 14's
views. Flat timing of top 21 with port 14 (``make flat-timing`` with
FLAT_TOP_OUT on that run's folder):

===========  ==========  ==========
Mode, check  SS (ps)     FF (ps)
===========  ==========  ==========
func setup   +13.6       +227.3
func hold    +13.2       -1.9
shift setup  +167.2      +389.7
shift hold   +13.9       +5.9
===========  ==========  ==========

The configuration bus, which read -37.1 ps flat on top 19 with port 11
(design review R26), now meets setup at SS with 13.6 ps. Functional hold at
FF misses on two endpoints (TNS -3.3 ps): rr_valid[1] into u_port1's
rr_valid_q (-1.9 ps) and rr_data[30] into u_port0's rr_data_q[30]. The
top's launch flop is clocked at 381.8 ps and the partition's capture flop at
439.2 ps; on the views both paths are met above the ECO's hold margin of
10 ps, so the views read them at least 12 ps better than flat timing does.
An ECO round (12907fe, ``ECO_HOLD_LOADS="u_port1/rr_valid
u_port0/rr_data[30]"``) gave each of the two pins an HB1xp67 beside its
net's driver and routed 4 nets with every other net held, 0 markers, in
8 minutes; setup at SS stayed +1.8 ps and hold at FF +10.0 ps on the
views. That database is top 22; its finish read setup +1.8 ps and hold
+4.3 ps in the joined session, and its GDS merge 241 cells with no error.

8 Sign-off
==========

Top 22's whole run (``signoff run signoff/tsi_top.toml -j 7 --record``
against port 14's views) passed lock, size, structure, design, placement,
crossings, equiv, grid, bench, coverage, parasitics, electrical, slack,
corners, lvs, power, macros, rtl, ir, exceptions, clocks, sdc, constrained
and gatesim, and failed routing: two Corner_Spacing faults on M3 beside
metal that the ECO rounds had held, which the router does not count. Its
routing check took 2 h 17 min. Top 23 routes those four nets again. The
clock-tree own check on port 14's second sign-off folder and top 22's
(``make clock-tree``) read core_clk through the hierarchy at 689.1 ps of
insertion at SS (over 600 ps) with 60.5 ps of skew (met; top 19 with port
11 read 109.3 ps), and the lane clocks at worst 170.1 ps of insertion and
24.8 ps of skew (met). The third whole run of port 14 (patience = 2), top
23's sign-off and the other own checks did not end within the round, and
their databases did not survive on the build machine: the next round (run
record "Closure, eleventh round") lays both levels out again from the
flow.
