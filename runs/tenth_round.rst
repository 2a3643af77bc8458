.. ============================================================================
.. tenth_round.rst: closure round seven, the top's ECO stage in the flow
.. ============================================================================

=================================================
Closure, seventh round: the top's ECO in the flow
=================================================

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - top 19
     - the ECO stage of flow.mk at the top (d0de41a: ECO_LEVELS names
       tsi_top, eco_route_scope all, eco_setup_margin_ps 15) on top 16's
       routed database (sixth round, flow of 13c8fec), then finish and GDS
       with port 11's layout; 13 threads for the ECO sessions, eight for
       finish; the recipes of flow.mk run one by one, with top 16's route
       timing taken from top 17's sessions on the same route.odb
     - sections 2 and 3
   * - top 19 sign-off
     - ``signoff run signoff/tsi_top.toml -j 13 --record``, the whole run,
       on top 19's final database against port 11's views and GDS
     - section 4
   * - own checks, port 11 with top 19
     - ``make flat-timing``, ``make gray-bus``, ``make clock-tree`` on the
       sign-off folders of port 11 and top 19, ``make ir-drop`` on their
       final databases
     - section 5
   * - port 11 alone
     - port 11's sign-off netlist and extraction timed in OpenSTA at SS
       with its functional SDC, through cfg_addr_q[10] and rr_data_q[93]
     - section 5

2 Top 19: the ECO stage at the top
==================================

Top 17 (sixth round) had shown the stage's repair meeting hold at the top
and its held route leaving 15 router markers, with corner-spacing faults
beside the held metal that the router did not count. The top now runs the
stage in the flow (d0de41a) as the partition does: every signal net loses its
wires, keeps its guides, and the level's own detailed route runs again.
Setup repair aims 15 ps above zero, since top 17's route had spent 6.2 ps
of its repair's +0.4 ps on the configuration bus.

* timing of route.odb (top 16): setup -28.2 ps at SS on 24 endpoints
  (TNS -274.7 ps), hold -4.9 ps at SS on 2 and -10.2 ps at FF on 19;
* repair, 250 s: slew and capacitance (7 violations, 4 cells resized, 3
  buffers); setup against the 15 ps margin, 49 endpoints under it, 67
  cells resized (27 up, 40 to a faster threshold voltage), setup +15.2 ps
  on the routed parasitics; hold with the shift overlay, 1,349 endpoints
  under the 10 ps margin, 1,341 hold buffers, none held back, hold
  +10.0 ps; 1,398 cells touched, 2,803 nets to route again, 1,344 of them
  new;
* route of every net on its guides (57,892 nets unwired, passes 0 to 63
  allowed): 17,212, 3,412, 2,432, 59, 3, 3 and 0 markers after seven
  passes, 6,281 s at 13 threads, peak 23.5 GB (top 16's own route from
  its global route: 17,456, 3,322, 2,559, 35, 3, 3, 0 in 1 h 52 min at
  12 threads);
* timing of eco.odb and the comparison:

.. list-table::
   :header-rows: 1
   :widths: 30 22 22

   * - figure
     - top 16 (route.odb)
     - top 19 (eco.odb)
   * - setup, SS
     - -28.2 ps on 24 endpoints
     - +4.5 ps (cfg_wdata[3] into u_port3)
   * - hold, SS
     - -4.9 ps on 2
     - +15.0 ps
   * - setup, FF
     - +213.9 ps
     - +212.2 ps
   * - hold, FF
     - -10.2 ps on 19
     - +8.2 ps
   * - router markers
     - 0
     - 0

The comparison passed: no figure worse than the routed database's.

3 Top 19: finish
================

Finish on eco.odb (fill, extraction, timing on port 11's views): setup
+4.5 ps and hold +4.3 ps over SS and FF in the functional mode on the finish stage's extraction
(worst hold at FF, bank 3's register-file write data wdata[36] of
g_pair[0].u_right), no pin over the slew or capacitance limit (top 16: 9
pins, worst 449.0 ps). The GDS merge with port 11's layout wrote 219 cells
without an error. The pending rows tsi_top:slack and tsi_top:electrical
were removed before the sign-off run (d704db8), on these figures.
runs/tsi_top19_route.png is the finished layout (scripts/layout_picture.py).

4 Top 19's sign-off
===================

``signoff run signoff/tsi_top.toml -j 13 --record`` on top 19's final
database (build/tsi_top pointing at it, build/tsi_port at port 11), the
top's first whole run since top 6, took 1 h 49 min (its last check, drc,
ended at 6,510 s) and ended **SIGNOFF PASS**: 29 checks passed, and frozen,
antenna, rebuilt, faults and record had nothing to judge (record wrote its
15 figures to runs/signoff.csv). Excerpts are in runs/tenth_round_excerpts.txt.

.. list-table::
   :header-rows: 1
   :widths: 22 52

   * - check
     - top 19
   * - slack
     - 42 items; setup +4.5 ps at SS (cfg_addr[3] into u_port3), hold
       +8.2 ps (hold_slack_ns 0.008172), both modes, SS, TT and FF
   * - electrical
     - 0 pins over; worst slew 315.1 ps at place17514/A (at most 320 ps),
       worst capacitance 12.65 fF (at most 23.04 fF)
   * - clocks
     - 7,830 clock pins; clock slew 58.34 ps at TT at
       g_bank[3].u_bank.table_wptr_q[2] (at most 60 ps); skew and
       latency items met
   * - ir
     - 1.295% VDD at g_bank[0]'s register file, 1.310% VSS (at most 1.5%)
   * - routing, lvs
     - 0 violations, 0 shorts, 0 of 61,579 nets open; lvs 7 items, 0
       shorts, 0 opens
   * - drc
     - 258 rules on 496 of the die's 2,479 windows, 0 violations judged;
       1,349,575 markers in 17 rules that stock blocks break too, not judged
   * - mutants
     - 26 of 30 (at least 85%: 86.7%), control 18 of 20 (90%, at least 70%)
   * - power
     - 1,023 mW on the workload at TT (each tsi_port counted with the
       79.8 mW of its own run)
   * - bench, coverage, gatesim, rtl, equiv
     - pass; the bench's runs took 370 s in all
   * - levels
     - port 11's whole run says PASS

The slack check times the partitions by port 11's Liberty views, not flat
(the check's own note); section 5 gives the flat timing.

5 Own checks on port 11 with top 19
===================================

``make flat-timing``, ``make gray-bus`` and ``make clock-tree`` with
FLAT_PORT_OUT=build/signoff/port11 (port 11's whole run) and the default
FLAT_TOP_OUT (top 19's whole run), and ``make ir-drop`` on port 11's and
top 19's final databases, three and four threads beside each other after
the sign-off run's timing checks had ended. A first flat run read the
default FLAT_PORT_OUT, build/signoff/tsi_port, which on this machine holds
an earlier partition build's whole run (verdict OPEN, not port 11): it
read flat hold -61.3 ps at SS (functional) and -74.6 ps at FF (shift), and
was discarded; the figures below are the second run's.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - check
     - port 11 with top 19
     - port 11 with top 13 (sixth round)
   * - setup, func, SS
     - -37.1 ps, TNS -633.1 ps (cfg_addr[10] into u_port7's
       cfg_addr_q[10])
     - -175.9 ps, TNS -5,981.3 ps
   * - hold, func, SS and FF
     - +6.9 ps and +4.3 ps
     - -13.8 ps and -40.0 ps
   * - setup, func, FF; shift SS and FF
     - +183.1 ps; +99.8 ps and +369.1 ps
     - +192.5 ps; +131.1 ps and +370.7 ps
   * - hold, shift, SS and FF
     - +10.9 ps and +5.6 ps
     - -13.8 ps and -40.0 ps
   * - Gray buses (128, in all eight instances)
     - pass: 140.0 ps to the first stage and 51.8 ps spread at SS, 71.2
       and 27.1 ps at FF
     - the same
   * - core_clk through the hierarchy, SS
     - insertion 691.4 ps over 85,481 registers (fails, at most 600),
       skew 109.3 ps (fails, at most 100): the top's registers stand at
       642.1 to 691.4 ps, the partitions' from 582.1 ps
     - 723.5 ps and 94.7 ps
   * - core_clk through the hierarchy, FF
     - 446.7 ps and 77.1 ps (pass)
     - 479.9 ps and 72.1 ps
   * - lane clocks, SS and FF
     - 40 clocks, worst 161.7 ps insertion and 23.5 ps skew at SS, 97.0
       and 14.4 ps at FF (pass)
     - 161.6 ps and 23.5 ps at SS
   * - static IR drop, TT, input activity 0.2
     - partition 0.525% VDD and 0.520% VSS (share 1.0%), top 0.962% and
       0.744% (share 1.5%), added up 0.677% VDD at u_port0's pins and
       0.643% VSS at u_port7's (at most 2.5%): pass
     - top 1.143%; added up 0.677% and 0.643%

The flat setup miss is the configuration bus of design review R26:
cfg_addr[10] launched at 666.4 ps at the top, 505 ps of repeated wire to
u_port7's pin, then hold7765 (177.4 ps) and hold5654 (125.3 ps), against
the capture register's early clock of 549.6 ps. On the views the worst
path of the same bus reads +4.5 ps, so the flat timing reads these paths
at least 41.6 ps worse than the views. Port 11 timed alone at SS
(OpenSTA on its sign-off netlist and extraction, its own SDC) puts the
same input through hold7765 in 117.2 ps and hold5654 in 125.2 ps, with its
BUFx2 driving cell at the pin, and reads a setup need of +24.3 ps at the
pin for a falling edge (clock uncertainty aside), against +13.2 ps in the
view's arc. The views are
written with every driving cell of the SDC removed (flow/view_timing.tcl,
to keep the clock pins' driver out of the arcs), so the data inputs are
characterised at no input transition, and their constraint arcs are
scalar; behind the top's long configuration net the first hold cell takes
60 ps more than in the partition's own timing. This is design review R28;
its fix changes the partition's views, and so the top's timing, and was
not made in this round. A diagnostic view of port 11 at SS written with
the SDC's BUFx2 driving cell kept at the data inputs (the clock pins at
no transition; a copy of flow/views.tcl and flow/view_timing.tcl outside
the repository, not committed) reads the setup arc at cfg_addr[10] at
-48.9 ps rising and -9.3 ps falling, against -30.0 ps and +13.2 ps in
port 11's view: lower, not higher, so a driving cell does not stand for
the top's slew in these arcs (why it lowers them was not traced); an
input transition at the top's slew, or flat timing of the top, is the
next thing to try. A second diagnostic view, with an input transition of
80 ps at every data input and none at the clock pins, reads that arc at
-0.6 ps rising and +37.9 ps falling, 25 to 29 ps stricter than port 11's
view, which is most of the at least 41.6 ps by which the flat timing
reads the bus worse; the slew that the top delivers at each pin was not
measured.

Flat hold is met in both modes at both corners: the ECO stage's repair on
the views (1,341 hold buffers) holds in flat timing too, and the register
files' hold of R21 reads +4.3 ps at FF.

6 Open after this round
=======================

* Release: the design is not released. Both levels are signed off by the
  sign-off command (port 11 and top 19), but the project's own flat timing
  misses setup at SS by 37.1 ps on the configuration bus (R26), and core_clk
  through the hierarchy misses its insertion limit (691.4 ps at SS against
  600) and now its skew limit (109.3 ps against 100) at SS (R14). The next
  step for the bus: views whose data inputs see a slew (R28), checked
  against flat timing, then the top timed and repaired against them; at
  the partition, input hold cells whose slow-corner delay stays near the
  fast one, or a shift-mode input budget from the top's scan timing (R26).
* The bench runs take about 370 s at the top against the aim of 40 s.
* Crosstalk's setup side (R18) is not bounded.
* Issue 11's release (make signoff from a clean clone and signoff run
  --release on each level) needs the items above closed first.
