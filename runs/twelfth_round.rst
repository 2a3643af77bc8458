.. ============================================================================
.. twelfth_round.rst: closure round nine, the frozen outline and the top's ECO
.. ============================================================================

===========================================================================
Closure, ninth round: the partition's frozen outline and the top's ECO stage
===========================================================================

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - port 12 sign-off
     - ``signoff run signoff/tsi_port.toml -j 7 --record``, the whole run,
       on port 12 (eighth round) with the bench of f2f04b2
     - sections 2 and 3
   * - top 20, route
     - the detailed route of top 20 (eighth round) in one call of
       flow/detail.tcl, eight threads
     - section 4
   * - input slew
     - ``make input-slew BUILD_ROOT=build/early`` on top 20's route.odb,
       then port 12's Liberty views written again (``make views``)
     - section 4
   * - top 20, ECO
     - the ECO stage's sessions (flow/eco.tcl: timing of route.odb at SS
       and FF, repair, route of every net on its guides) on top 20's routed
       database against port 12's views with the input slews, four, six and
       eight threads
     - section 5
   * - port 13
     - the flow of cd9c705 (partition on the frozen outline) from synthesis
       through the ECO stage, finish, GDS and views, seven threads
     - section 6

2 Function checks and the test-mode capture
===========================================

The CI run of the eighth round's last commit failed in the port's function
checks: 25 of 30 mutants caught (83.3%, at least 85%). Among the survivors
was the scan clock input of a lane's clock mux stuck at 1 (17); no run
toggled scan_clk. The run axi now checks the test mode's capture clocking
(f2f04b2): with test_mode high, port 0's lane resets are asserted and
released and three scan_clk pulses at the tester's 10 ns carry the release
through each lane's reset synchronizer, so that no lane is reset when
test_mode falls and every lane is still in frame at once (STATUS[3:0]). A
local build with every clock mux's scan_clk input stuck at 1 fails the run
with STATUS reading 0x80; the unchanged RTL passes (31 us of simulated time,
33 s).

Port 12's whole run on that bench:

::

  PASS  bench        20 of 20 items passed, 3911 s
        note: the runs took 665 s in all; over 40 s makes gatesim and mutants slow
  PASS  gatesim      22 of 22 items passed, 5372 s
  PASS  coverage     4 of 4 items passed, 1680 s
  PASS  mutants      2 of 2 items passed, 7475 s
        (26 of 30 caught, 86.7%, 3 proved equivalent; 17 of 20 in control, 85%)

The survivors are 3 (lane_align's spacing decode of the first FAS's row,
which only delays the lane's lock by one OH block), 4 (the CRC event flops
of the ingress framer without their reset; the event counters share that
reset, so an event held over a reset edge is never counted), 11 (the tx buffer's read enable through the
hold, whose pointers and data the hold clears) and 14 (a bit of an rx
buffer's synchronised read pointer, a fill error of at most 7 words that
stays below the full mark at 100 ns of skew). The bench's note that no run
toggles scan_clk is gone. Line coverage reads 99.8% and branch coverage
99.7%.

3 Port 12's whole sign-off: the outline
=======================================

The run ended SIGNOFF FAIL on one check:

::

  FAIL  goals        1 of 2 items passed, 0 s
        fail die_area_um2/max: 18624 (at most 18593)
  SIGNOFF FAIL tsi_port (not signed off): 27 passed; failed: goals

Every other check passed: slack (setup +24.5 ps at SS, hold +4.9 ps at FF,
in both modes), electrical, clocks (clock slew 42.1 ps, port skew 31.3 ps),
routing (0 markers), drc (42 of 208 windows), lvs, equiv, crossings, ir
(0.978%, at most 1.0%), power (79.5 mW), placement, grid, macros, size,
structure, sdc, constrained, exceptions, corners and parasitics.

Port 12's die is 154.656 x 120.420 um against the outline fixed at RTL
freeze, 155.088 x 119.880 um (specification, section 11.5). The floorplan
stage sized the core from the present netlist's cell area at 52%, and the
repairs added 299 cells, so the core came out 152.496 x 118.260 um. Port 11
had the frozen netlist's area and so the frozen outline. Top 20 stands on
the frozen outline (its partition views are those of the clock tree at
d774725), so port 12 cannot be placed in it either. The flow now keeps
the outline as a setting (core_size_um, cd9c705) and sizes a core from the
cell area only without it; port 13 is port 12's RTL on that outline.

The figures that the run wrote to runs/signoff.csv were not kept, since
the run did not sign off.

4 Top 20's route and the partition's input slews
================================================

Top 20's detailed route (one call, eight threads) ended at 0 markers after
seven passes (21,947, 3,719, 2,498, 99, 5, 5, 0) in 2 h 55 min, peak
20.7 GB, with no antenna violation.

``make input-slew`` read the slew at the data inputs of the eight
partition instances on its extraction: 467 pins, at SS a median of 17.3 ps
and at most 410.7 ps over the eight instances, the configuration bus at 100
to 200 ps. Port 12's views written again with these slews (flow/view_timing.tcl)
have setup arcs on 201 inputs at core_clk 52.4 ps stricter on average, at
most 127.8 ps (rr_data[44]).

5 Top 20's ECO stage
====================

The stage's sessions were run one by one, as flow.mk runs them, on a copy
of top 20's databases, against port 12's views with the input slews.

* timing of route.odb: setup -128.7 ps at SS on 70 endpoints (TNS
  -3,083.8 ps), all on the configuration bus into the partitions (worst
  cfg_wdata[2] into u_port7: launched at 667.9 ps, through nine buffers to
  1,361.7 ps, against a capture at the partition pin of 330.6 ps and a
  setup arc of -67.7 ps); hold -7.6 ps at SS on 1 endpoint; at FF setup
  +218.5 ps and hold -8.3 ps on 10 endpoints;
* repair: 8 slew violations (3 cells resized, 5 buffers); setup to the
  15 ps margin on 93 endpoints by resizing 450 cells (187 up, 261 to a
  faster threshold voltage), setup +15.1 ps on the routed parasitics; hold
  with the shift overlay on 201 endpoints, 203 hold buffers, hold +10.0 ps;
  449 cells touched, 776 nets to route again, 208 of them new;
* route of every net on its guides (eight threads): 0 markers after
  eight passes (21,624, 3,753, 2,689, 70, 8, 7, 7, 0) in 2 h 42 min, peak
  21.9 GB.

The session ended with the route. In the next one, eco.odb was timed at SS
and FF against port 13's views (section 6), which top 20 will carry, and
the comparison, finish, GDS and views ran from there (four and eight
threads):

::

  ECO eco SS setup wns_ps -90.9 tns_ps -663.1 endpoints 13
  ECO eco SS hold wns_ps 9.8 tns_ps 0.0 endpoints 0
  FINAL setup wns_ps -90.9 tns_ps -663.1
  FINAL hold wns_ps 2.7 tns_ps 0.0
  GDS tsi_top cells 233 errors 0

The 13 failing endpoints are again the configuration bus into u_port3 and
u_port7 (worst cfg_wdata[23] into u_port3: launched at 664.3 ps, through
eight buffers to 1,342.2 ps, against the partition pin at 334.2 ps and a
setup arc of 52.9 ps). The repair had met port 12's arcs, and port 13's
differ pin by pin: the arc at cfg_wdata[23] is +52.9 ps on port 13 and
-47.2 ps on port 12, while the worst arc over the 42 configuration inputs
fell from 80.5 to 62.8 ps. The arcs follow the partition's input hold
cells (R26), which each new layout of the partition places anew, so a top
repaired against one layout of the partition misses against the next.

6 Port 13
=========

Port 13 is the flow of cd9c705 from synthesis at seven threads, 2 h 34 min
to its views: 40,819 cells at synthesis, placement setup -1.8 ps, global
route setup +1.9 ps and hold +1.1 ps after repair, detailed route 0
markers after seven passes (12,105, 1,208, 590, 6, 1, 1, 0) in 55 min.
The ECO stage inserted 906 hold buffers to its 8 ps margin and routed
1,944 nets again (0 markers, 54 min):

::

  figure                          route          eco
  setup SS wns_ps                  26.6         29.1
  hold SS wns_ps                   17.5         23.2
  hold FF wns_ps                   -0.7          6.6

Finish read setup +29.1 ps and hold +3.1 ps in the joined session, and the
GDS merged with 0 errors. Port 13 was not signed off, since issue 27's
repair changes the mapper again (see the next round).

7 Not run or open
=================

* Neither level of the repaired RTL is signed off. Port 13 and top 20's
  ECO result are of the RTL at 67d6a36, and the mapper changes again for
  issue 27.
* Top 20 misses setup by 90.9 ps at SS on the configuration bus against
  port 13's views (section 5).
