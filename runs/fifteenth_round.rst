.. ============================================================================
.. fifteenth_round.rst: closure round twelve, top 24 routed and signed off
.. against port 15
.. ============================================================================

==========================================================
Closure, twelfth round: top 24 against port 15's views
==========================================================

This round routes top 24 (run record "Closure, eleventh round", section 5),
repairs it against port 15's final views, and signs it off. It also mends
the top's bench, which the CI run of 24e87c3 failed, and the region that
test recurrence gives an uneven client. Port 15 is unchanged: its database,
GDS (SHA-256 9a32c5e0...) and sign-off folder are those of the eleventh
round.

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - CI of 24e87c3
     - ``make ci`` on a clean checkout (5,516 s)
     - section 2
   * - recurrence
     - Verilator, tsi_top bench, ``+test=recurrence`` with ``+seed=1`` to
       ``9``: the bench of dacde57, the same with 68 words for the model's
       client 30, and the bench of 3a1d1c3
     - section 3
   * - port function run
     - ``signoff run signoff/tsi_port.toml -j 3 --only
       lock,design,bench,coverage,mutants`` on a copy of the tree at
       3a1d1c3
     - section 3
   * - top 24, detailed route
     - ``make build/early/tsi_top/route.odb LEVEL=tsi_top
       BUILD_ROOT=build/early THREADS=12`` (the partition's early views
       held out of date with ``-o``)
     - section 4
   * - top 24, ECO and finish
     - the top's stages from route.odb in ``build/tsi_top``, on port 15's
       final views (``make gds LEVEL=tsi_top THREADS=12``, the routed and
       earlier databases copied in), then ECO rounds 2 and 3
     - section 4
   * - top 24, sign-off
     - ``signoff run signoff/tsi_top.toml -j 12 --record``
     - section 5
   * - own checks
     - ``make own-checks THREADS=3`` on port 15's and top 24's sign-off
       folders and databases
     - section 6

2 The top's bench: twelve runs
==============================

The CI run of 24e87c3 failed in ``make function-top``: the top's design
check allows a bench of twelve runs at most, and live_start had made it
thirteen (``fail bench/runs: 13 runs (at most 12)``); every other part of
that run passed, the bench with 58 of 58 items and the mutants with 2 of 2.
The top's bench now runs live_start after the interface test, with a reset
between them, in one run named interface_live_start (dacde57), as the run
axi already runs the regions tests. The partition's bench keeps live_start
as a run of its own. interface_live_start passed at RTL with seed 1 in
146 s (Verilator), and ``signoff run --only lock,design`` on the top passed
(14 of 14 items).

3 Test recurrence: the region of an uneven client
=================================================

Test recurrence failed with ``+seed=2`` and ``+seed=9`` (README open items
of the eleventh round): port 7's client 19, the reference model's client
30, with 16 sub-slots at mask 0x5555_5D15 and Cnom 7,609 = P - 7, lost 15
words about 42 us in. Its sub-slots do not lie evenly apart, and the bench
gave it the spread column's R(16) = 43 words, where specification section
6.2 gives 68 for any placement.

===============================  ===========  ===========
Bench                            seeds 2, 9   seeds 1 to 9
===============================  ===========  ===========
dacde57 (43 words)               fail, fail   (1 passes)
dacde57, 68 words for client 30  pass, pass   all pass
3a1d1c3                          pass, pass   all pass
===============================  ===========  ===========

Each fail is one bench error (the lost words). With the region of section
6.2 the design passes, so the fault was the test's input. The bench of
3a1d1c3 gives every client of the test the region of its placement: the
spread column where its n sub-slots lie 32 / n apart, the other column
otherwise (function region_words_at); in this test that changes the model's
clients 30 (43 to 68 words) and 31 (3 sub-slots, 18 to 27) and the test's
own recurring clients, none of which is spread evenly. The partition's
function run on 3a1d1c3 passed lock (not applicable in the copy), design,
bench (21 of 21, 718 s at three jobs), coverage (4 of 4) and mutants (2 of
2, 5,189 s) with the same survivors as the CI run of 24e87c3.

4 Top 24: detailed route, ECO rounds and finish
===============================================

The detailed route of top 24 on port 15's early views (the partition's LEF
is byte for byte its final LEF) ended at 0 markers after seven passes
(18,255, 3,324, 2,374, 58, 7, 7, 0) in 49 minutes at twelve threads.

The stages after it run in ``build/tsi_top`` on port 15's final views, with
the databases of synthesis to the detailed route copied from top 24's own
folder. Timed on those views, the routed database read setup -138.1 ps at
SS (53 endpoints) and hold -35.1 ps at SS and -37.8 ps at FF (228
endpoints at FF). The ECO stage's first round, with every net routed again
on its guides:

::

  figure                          route          eco
  setup SS wns_ps                -138.1        -17.2
  setup SS endpoints                 53            2
  hold SS wns_ps                  -35.1         17.7
  hold FF wns_ps                  -37.8          5.6
  hold FF endpoints                 228            0
  router markers                      0            0

The repair inserted 803 hold buffers and 19 buffers for slew and resized
120 cells; the route took 2,635 s. Two endpoints stayed short of setup,
worst bank_data[111] at -17.2 ps: the slew repair had driven a 24.8 fF
read-data wire of bank 0 with a delay cell (wire40899, HB1xp67, 194 ps of
slew at SS), since the stage frees the delay cells for the hold repair
before the slew repair runs. Hold at FF on that endpoint was +327 ps.

A second round as ``make eco-round`` runs it (held route, setup margin
5 ps) added 120 hold buffers for the hold margin of 10 ps, a second
HB1xp67 on the same wire (wire41720), and left 9 shorts on M2 and setup
-45.0 ps; the stage's comparison failed it, and it was not kept. The stage
now takes ECO_HOLD_MARGIN_PS and ECO_DELAY_CELLS_HOLD_ONLY=1 (493aeb1),
which keeps the delay cells out of the slew and setup repair. The second
round with a hold margin of 2 ps and the delay cells for hold only:

::

  figure                          round 1        round 2        round 3
  setup SS wns_ps                 -17.2            8.6            8.6
  hold SS wns_ps                   17.7           17.7           17.7
  hold FF wns_ps                    5.6            5.7            5.7
  router markers                      0              2              0

Round 2 resized 9 cells, inserted 5 buffers and no hold buffer, and routed
25 nets again with every other net held; it left 2 shorts on M2 (nets
_08774_ and net41714, net21305 and net23067), so its comparison failed on
the marker count. Round 3 (``ECO_ROUTE_ONLY=1 ECO_ROUTE_MARKER_NETS=1``
from round 2's database) routed those 4 nets again in 116 s to 0 markers.
Its database is top 24's eco.odb. The finish read setup +8.6 ps and hold
+3.0 ps in the joined session, and the GDS merge held 231 cells with no
error. runs/tsi_top24_route.png is the finished layout
(scripts/layout_picture.py on the sign-off run's DEF).

The commands of rounds 2 and 3, after the first round's ``make gds``:

::

  R=build/tsi_top/eco_round
  cp build/tsi_top/eco.odb $R/route.odb; cp build/tsi_top/eco_markers.rpt $R/route_drc.rpt
  make -o $R/route.odb $R/eco.odb LEVEL=tsi_top THREADS=12 BUILD_DIR=$R \
    ECO_ROUTE_SCOPE=held ECO_SETUP_MARGIN_PS=5 ECO_HOLD_MARGIN_PS=2 ECO_DELAY_CELLS_HOLD_ONLY=1
  R3=build/tsi_top/eco_round3
  cp $R/eco_failed.odb $R3/route.odb; cp $R/eco_markers.rpt $R3/route_drc.rpt
  make -o $R3/route.odb $R3/eco.odb LEVEL=tsi_top THREADS=12 BUILD_DIR=$R3 \
    ECO_ROUTE_SCOPE=held ECO_SETUP_MARGIN_PS=5 ECO_HOLD_MARGIN_PS=2 ECO_DELAY_CELLS_HOLD_ONLY=1 \
    ECO_ROUTE_ONLY=1 ECO_ROUTE_MARKER_NETS=1
  cp $R3/eco.odb build/tsi_top/eco.odb
  make gds LEVEL=tsi_top THREADS=12

(with ``-o`` on the partition's views and on route.odb, whose files are
older than the copies).

5 Top 24's sign-off
===================

``signoff run signoff/tsi_top.toml -j 12 --record`` against port 15's final
views and sign-off folder ended **SIGNOFF FAIL**: 26 checks passed (among
them slack, corners, clocks, sdc, constrained, exceptions, lvs, ir, power,
levels, bench, coverage, mutants and gatesim), and three failed:

- routing: 13 Corner_Spacing faults, 5 on M2 and 8 on M3, most of them
  between bank 0's register-file read-data nets and net41714 near (54 to
  57, 206 to 217) um, one net of round 2's held route that round 3 routed
  again; the router counted none of them (the same kind as top 22's two).
  The check took 3,961 s.
- drc: the deck's M2.S.6 and M3.S.6 (corner-to-corner spacing, 5 each) at
  the same places, on 496 of 2,479 windows.
- electrical: 31 pins over the slew limit of 0.32 ns at SS, worst
  u_request_crossbar.request_addr[29]'s D at 0.414 ns, and 24 at TT and FF,
  worst the clock-gate clones' SE pins of banks 0 and 1 at 0.39 to 0.40 ns.
  Top 19's whole run had passed this check; which of this round's stages
  left these pins over was not read.

Figures of the run: setup +8.6 ps, hold +5.7 ps, 52,028 timed endpoints,
power 1,019.6 mW, wire 1,201,500 um. runs/signoff.csv holds them
(``--record``). runs/fifteenth_round_excerpts.txt holds the failing items.

6 Own checks on port 15 with top 24
===================================

``make own-checks THREADS=3``, while the sign-off ran:

=====================================  =======================================
Check                                  Result
=====================================  =======================================
flat timing, func and shift, SS, FF    func setup at SS -3.9 ps (one endpoint,
                                       cfg_wdata[24] into u_port7 through the
                                       partition's hold cell hold7990,
                                       HB4xp67 at 205 ps); hold +17.7 ps at SS
                                       and +1.4 ps at FF; shift met
Gray buses, SS and FF                  128 buses; 137.3 ps and 53.7 ps spread
                                       at SS; 66.9 and 26.5 ps at FF
clock trees                            core_clk 689.7 ps insertion and
                                       106.4 ps skew at SS (both over), 434.5
                                       and 64.6 ps at FF; lane clocks worst
                                       168.3 ps and 24.4 ps at SS (met)
IR drop at TT                          tsi_port 3.044% VDD, 2.933% VSS at one
                                       spot near (139.5, 27.3) um (share
                                       1.0%); tsi_top 1.038% and 0.835%
                                       (share 1.5%, met)
channels, scan select, four-state,     pass
SLVT share
scan shift on the final netlists       both levels exit 1 after the chain
                                       count, with no message read yet
=====================================  =======================================

Each miss is in signoff/pending. The partition's IR spot is new: port 11
read 0.525% in the same check, and sign-off's ir check on port 15 read
0.606%; the grid there (M5 straps 5.4 um apart with their vias down to the
rails) looked regular in the database; the cause was not found.

7 Top 25: the faults' nets routed again
=======================================

Top 25 is top 24 with a fourth ECO round that routes the 18 nets of the
13 corner-spacing faults again with every other net held
(``ECO_ROUTE_ONLY=1 ECO_ROUTE_NETS="..."``, the nets listed in the sign-off
run's routing/violations.txt, same margins as round 3): 18 nets in 196 s,
0 router markers, every slack unchanged; finish setup +8.6 ps, hold
+3.0 ps, GDS 231 cells with no error. ``signoff run signoff/tsi_top.toml
-j 12 --only routing,drc,electrical --out build/signoff/top25_check``:

- electrical: the same 31 pins at SS and 24 at TT and FF as top 24. At
  SS, 21 of them are the SE pins of the banks' output clock-gate clones
  (u_out_gate.u_icg_clone*), 3 request_addr and 1 request_client register
  inputs of the request crossbar, 2 of the bridge's answer words and 2
  bank_data registers. The ECO stage's slew repair found only 17 pins over
  in round 2 and logged that it had no estimated parasitics and used wire
  load models, so it does not see the routed slews; that is the likely
  reason these pins stay over, not yet confirmed.
- routing: 9 corner-spacing faults (3 on M2, 6 on M3; top 24 had 13),
  all within (53 to 57, 206 to 217) um beside bank 0's register-file
  read-data nets, 6 of them with net41714 again (a net of round 2's slew
  repair), the others between read-data nets and nets that were not
  routed again. The check took 1,927 s. The drc check had not ended when
  this section was written.

A held route in that crowded corner moves the faults rather than removing
them. The next round should route every net again after its repair (the
top's own setting, eco_route_scope all), with the slew repair run on
parasitics it can see, so that neither held metal nor unseen slews remain.

8 What stays open
=================

- Top 24 and top 25 are not signed off: the corner-spacing faults of the
  held ECO routes (top 25 still has 9; next: one ECO round that routes
  every net again after the repair) and the 31 slew pins (next: the ECO
  stage's slew repair on parasitics that it can see).
- Flat setup -3.9 ps on the configuration bus into u_port7; the IR spot of
  port 15; the scan shift runs; core_clk insertion (R14) and skew at SS.
- Issues 23, 27 and 32 stay open until both levels pass on the present RTL.
