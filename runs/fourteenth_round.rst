.. ============================================================================
.. fourteenth_round.rst: closure round eleven, a client started while its
.. source writes, port 15 and top 24
.. ============================================================================

==============================================================================
Closure, eleventh round: a client started while its source writes, and port 15
==============================================================================

The databases of port 14 and tops 20 to 23 did not survive on the build
machine, so this round lays the present RTL out again from the flow. All
runs are on the RTL and flow of 508f9b0 unless a row says otherwise.

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - live_start
     - the new test, alone (Verilator, tsi_top bench, ``+test=live_start``
       with ``+seed=1`` to ``4``) on the mapper of 7d1bf74 and on the
       mended mapper; then every run of the bench, seed 1, on the mended
       mapper
     - section 2
   * - region-size run
     - ``python3 model/region_size.py --check`` with the mended start
     - section 2
   * - port 15
     - ``make final LEVEL=tsi_port THREADS=8``, synthesis to views
     - section 3
   * - port 15, sign-off
     - ``signoff run signoff/tsi_port.toml -j 8 --record``
     - section 4
   * - top 24
     - the top's flow in its own build folder (``BUILD_ROOT=build/early``)
       through the global route: placement on port 15's placement views
       (``make abstract-views LEVEL=tsi_port``), clock tree and global
       route on port 15's clock-tree views (``make cts-views
       LEVEL=tsi_port``), five threads
     - section 5

2 A client started while its source writes (issue 32)
=====================================================

A client whose source already writes is held for its first 12 positions
while the writer laps the held read pointer, so the fill that its accesses
find lies anywhere from 0 to size. The mapper of 7d1bf74 started it with the
pointer kept at any fill from the set point to size - M; from the upper part
of that range the Cm loop, which acts from the next MF, could not bring the
fill back before the writer came within M words of the reader.

Test live_start (c12e95e) sets up eight bank and port pairs with clients of
1 to 32 sub-slots, 141 clients in all (three banks of 32 clients of one
sub-slot in regions of R(1) = 11), regions of exactly R(n), Cnom = P - 4 and
the far end half a word above, +-20 ppm and 100 ns of lane skew. The far
ends switch to page 1 first and PAGE is armed after the next egress MF
start, so each source writes for about an MF before its egress client's
first position. It checks every client's stream from its first word to the
end of MF 6 (no jump, CNT_OVERFLOW 0). The far ends start at a fixed time
after an egress MF, so the starts do not depend on the seed: on the mapper
of 7d1bf74 all four seeds failed the same way (three clients of one sub-slot
lost 6 words each in MF 0 after their starts, 5 overflows counted, and the
sink counted 576 lost words in the run; 103 errors). Run time 106 s for
264 us of simulated time.

A first mend, recentring at the start whenever the previous access found
the fill above the set point, passed live_start but failed recurrence: a
model client's first word after reset was the second word written, because
its fill rose from one word below the set point to one above it between two
accesses. The mend of 508f9b0 keeps the pointer at a start only if the fill
rose to the set point at the previous access and was below it at the one
before (context bit 61), and recentres it otherwise. On it every run of the
bench passed at RTL with seed 1 (workload, resets, resets_together,
page_switch, conflict, capacity, recurrence, errors, txrate, axi with the
regions tests, interface, transients, live_start), and live_start passed
with seeds 2 to 4.

The region-size run now holds a client for 12 positions before its start,
as the mapper does, and starts it from fills of 0, 0.5, 1.5 and 3 times the
set point (1.5 lies between the set point and size - M). ``--check``
passed in 803 s with R(n) unchanged: 11, 14, 18, 26, 43 and 80 words.

3 Port 15
=========

Port 15 is the flow on the mended RTL from synthesis, eight threads, 63 min
to its views: 40,967 cells at synthesis, placement -5.9 ps, 1,970 hold
buffers at the clock tree, global route setup -16.3 ps in the functional
mode and hold +3.4 ps after repair, detailed route 0 markers after seven
passes (11,714, 1,204, 592, 8, 2, 2, 0) in 21 min. The ECO stage (114 hold
buffers, 1,976 nets routed again and 984 new, 0 markers in 20 min):

::

  figure                          route          eco
  setup SS wns_ps                   7.9          7.9
  hold SS wns_ps                   13.2         15.6
  hold FF wns_ps                   -0.2          3.3

Finish read setup +7.9 ps and hold +2.4 ps in the joined session. Port 14
had finished at +21.9 ps and +4.1 ps on the same flow.

4 Port 15's sign-off
====================

``signoff run signoff/tsi_port.toml -j 8 --record`` on port 15 (bench of
508f9b0, with live_start) ended SIGNOFF PASS in 80 min: 28 checks passed;
frozen, antenna, rebuilt, levels, faults and record not applicable. The
top's global route ran beside it for its first 20 minutes, then the machine
carried it alone (load about 8). Figures (runs/signoff.csv): setup +7.9 ps
at SS and hold +3.3 ps (worst over the corners and both modes), clock slew
0.29 ns worst at TT (an ICG's SE pin; at most 0.32), core_clk port skew
15.3 ps, IR drop 0.606% VDD and 0.542% VSS, power 79.41 mW at TT, 40,967
synthesis cells, 0 router markers, drc on sign-off's 39 of 192 windows,
mutants 26 of 30 (86.7%) and 17 of 20 in control (85.0%), bench 873.5
words per kcycle and no lost word; the bench check took 1,051 s, gatesim
3,567 s (24 items, live_start among them), mutants 4,816 s. Excerpts:
runs/fourteenth_round_excerpts.txt (scripts/signoff_excerpts.py on the
run's report.json).

5 Top 24 through the global route
=================================

Top 24 is the top's flow from synthesis (28,473 cells) in a build folder of
its own, placed on port 15's placement views and built from the clock tree
on port 15's clock-tree views. Placement read +3.6 ps. The clock tree
balanced core_clk and ctl_clk at 668.2 to 700.3 ps (32.1 ps of skew, 763
buffers) and inserted 5,860 hold buffers, after which setup read +1.3 ps and
hold +9.4 ps. The global route had no overflow on any layer (17.8% of the
resources used, 1,330,806 um of wire) and read setup -154.3 ps and hold
-46.9 ps before repair; repair met setup in the functional mode (+0.1 ps),
inserted 128 hold buffers and buffered 22 register-file input nets, and the
route after repair read setup -60.7 ps (TNS -477.5 ps) and joined hold
-16.4 ps (TNS -84.0 ps), against top 16's -32.9 ps and -13.1 ps. Eight
clock nets read over 60 ps at their sinks, seven of them held. The detailed
route, the ECO stage against port 15's final views and the sign-off were
not run in this round: the detailed route alone took about two hours at
twelve threads on earlier tops, longer than the round had left.

6 What stays open
=================

- The top: no top of the present RTL is routed. Next: the detailed route of
  top 24 (or the whole flow on port 15's final views), its ECO stage and
  the whole sign-off, then the own checks (flat timing, Gray buses, clock
  tree, IR summed) on port 15 with it.
- core_clk through the hierarchy stays over 600 ps at SS (R14): top 24's
  clock tree puts the top's registers at 668 to 700 ps.
