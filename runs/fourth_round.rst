.. ============================================================================
.. fourth_round.rst: closure round one, clock trees and power grid
.. ============================================================================

=====================================================
Closure, first round: port 6, top 7 and the checks
=====================================================

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - port 6
     - tsi_port, commits f3fdac4 and 4d38580 flow, port 5's synthesis
       netlist (the partition's RTL and synthesis are unchanged), eight
       threads, five detailed passes
     - sections 2, 4 and 5
   * - port 6, early views
     - ``make cts-views`` on port 6's clock-tree database (LEF, Liberty at
       SS, TT and FF, one session each, placement parasitics)
     - used by top 7
   * - top 7
     - tsi_top, RTL of 8088f14 (bridge) and f3fdac4 (chain order), flow of
       3e1e4fa, against port 6's early views, seven threads, one detailed
       pass
     - sections 3, 4 and 5
   * - checks
     - ``signoff --only crossings,structure`` on port 5 and top 6 with the
       new entries; ``--only exceptions,sdc,constrained`` on port 5 with
       the new shift constraints; the layer breakdown of IR drop
       (runs/ir_breakdown.rst); the bench
     - sections 6 to 8

2 Partition clock tree
======================

Port 5's core_clk registers arrived at 492 to 606 ps at SS after
routing. The path to a late register showed where the time went: the
test clock mux at the root was an AO21x1 at 54 ps with 58 ps of slew,
the tree builder put four delay buffers (95 ps) at the register tree's
root to match the clock gates' subtrees, the old balance step put four
BUFx2 (105 ps) ahead of most gates, and every gate drove two buffer
levels of its own even for 7 or 14 registers::

     2    3.4   57.8   54.4   70.9 ^ _64731_/Y (AO21x1_ASAP7_75t_R)
     1    1.3   12.8   36.2  107.1 ^ delaybuf_25_core_clk/Y (BUFx12_ASAP7_75t_L)
     1    3.0   23.2   24.2 1318.0 ^ clock_balance_974/Y (BUFx2_ASAP7_75t_L)
     1    1.5   26.7   28.7 1346.7 ^ u_egress...u_setting_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The tree is now built as a structure (flow/cts.tcl, flow/clock_balance.tcl):

* the test clock mux is sized to x2 and every clock gate to ICGx5 before
  the tree (every gate size loads its clock pin with 2.1 fF);
* a gate of more than 16 registers, or whose registers span more than
  24 um, is cloned by location, one clone a group, so that every gate is a
  leaf-level sink of the one tree and drives its registers itself (1,141
  clones of 384 gates);
* the builder does not balance across the gates (``-no_insertion_delay``),
  and leaves over 55 ps of slew are upsized;
* each tree node is then padded by what its whole subtree is early
  against the latest register, less its ancestors' padding, and the
  arrivals are measured again after every legalisation.

The placed partition with its tree is in runs/tsi_port6_cts.png; the
register files carry their own M5 straps.

The figures of each step at SS, with placement parasitics and the port's
input model (BUFx2 driver, 28 ps of the figures), are given below.

====================================  ==========  ==========  ========
Step (port 6 clock-tree stage)        Min (ps)    Max (ps)    Skew
====================================  ==========  ==========  ========
port 5, after routing                 491.7       605.8       114.1
gates cloned, tree built              264.9       325.3       60.4
balance round 1 (661 buffers)         287.6       329.7       42.1
balance round 2 (712 buffers)         301.2       333.9       32.7
balance rounds 3 and 4 (946 buffers)  303.0       345.5       42.5
====================================  ==========  ==========  ========

Rounds 3 and 4 made the skew worse again (design review R15). The lane
and tx clocks read 134 to 183 ps with 13 to 24 ps of skew. Setup and hold
after the clock tree's repair were +3.4 and +3.1 ps; the design area went
from 9,724 um2 (54%) at placement to 10,639 um2 (59%).

3 Top clock tree
================

The trunk's tap balance read ``arrival_max_rise`` with the test clock mux
free, so that its medians were scan_clk's: 833 to 1,033 ps at top 7's
first try, where core_clk's were 574 to 666 ps. Both balances now hold
test_mode low while they measure. The measured-arrival balance at the
top skips unclocked pins, the partitions' clock pins and the trunk's
dont_touch nets, and pads no lower than the partitions' registers.

At top 7's clock tree (SS, placement parasitics) the trunk reaches the
eight partition pins at 406.7 to 409.4 ps, the taps at 574 to 666 ps, and
the balance ends the top's registers at 716.8 to 748.7 ps (31.9 ps spread,
1,309 buffers). The trunk path to a tap::

     1   20.9   25.5   55.3  176.8 ^ core_root_1/Y (BUFx12f_ASAP7_75t_L)
     1   21.0   25.5   55.3  232.2 ^ core_root_2/Y (BUFx12f_ASAP7_75t_L)
     2   32.9   43.5   60.9  293.1 ^ core_root_3/Y (BUFx12f_ASAP7_75t_L)
     2   32.9   42.8   49.5  389.6 ^ core_east_2/Y (BUFx12f_ASAP7_75t_L)
     1    2.5   11.0   42.8  432.4 ^ core_tap2_1/Y (BUFx12f_ASAP7_75t_L)

With port 6 adding 275 to 318 ps behind its pin, the 600 ps insertion
through the hierarchy cannot be met by balancing (design review R14): the
trunk and the partition tree need a new budget.

4 Power grid
============

The layer breakdown (runs/ir_breakdown.rst) found port 5's 1.63% in the
demapper's context file, fed through one M5 strap, and top 6's 9.27% in
M8 (56%) and in the partition's M6 pins (32%). Each register file now has
its own M5 straps at 1.08 um with M5 to M6 vias (0.565% in the breakdown),
the top has M7 at 2.7 um and M8 and M9 at 5.4 um with 1 um spacing
(2.13% and 1.96%), and the partition's M6 supply pins are written as 14
abutting pieces at the finish stage (1.29% and 1.04% with them). The
top's bump table was generated again from top 7's grid: 72 sites a rail,
1,195 and 1,150 feed points, where 63 sites had a strap of their rail.

5 Routing
=========

Port 6 reserves 0.6 of M2 and 0.5 of M3 in global routing, 0.15 above.
Its global route used 56% of M2 and M3, 37% of M4 and 20% of M5, with no
overflow (port 5: 51%, 49%, 32%, 17%). Its first detailed pass took 2 h
35 min on eight threads at a machine load of 17 to 20 and left 24,362
markers, where port 5's left 15,408 in 51 minutes. The five-pass run was
stopped in its second pass, which had done a tenth in 26 minutes. The pass
was run again alone and gave the same counts at each tenth (5,451 at 30%,
11,236 at 60%), so the router repeats at a pinned thread count.

Top 7's one detailed pass (begun on the repaired global route, setup
-143.6 ps and hold -11.6 ps, no overflow) was stopped at 50% (15,204
markers) after an hour, since it could not end within the session, and
port 6's single pass was left the machine. Both restart from their saved
global routes (grt.odb). No final database, extraction, GDS or sign-off
run of port 6 or top 7 exists at this record, so the figures of this
round are those of the clock-tree and global-route stages.

The same reserve at the top (0.5 and 0.4) sent top 7's global route into
extra overflow rounds, as top 4's had, so the top kept the flat 0.25:
no overflow after 12 extra rounds, M7 at 4.3% under the denser grid.

6 Logic checks
==============

The crossings and structure checks pass on port 5 with the new entries
(142 crossings: resets, Gray pointers, peer-reset and run flags). The top's
structure check passes on top 6, and its crossings come down from 819 to
8, all from cfg_rdata[31], which the partition ties low with no arc in
its view; the bridge now keeps bits 30 to 0 only.

7 Scan and shift mode
=====================

The scan flops' D pins are cut for hold in the shift mode, with the proof
of ``make scan-select`` (all 12 SDFH masters, 11,497 of 11,497 flops of
port 5 and 7,741 of 7,741 of top 6 with SE at 1). Port 5's shift hold
went from -84.5 ps (242 endpoints) to -71.4 ps (180), and the partition's
exceptions, sdc and constrained checks pass. The partitions' chains run
0, 1, 2, 3, 7, 6, 5, 4, and the scan shift simulation passes with the new
order on top 7's placement (4 chains of 24,923 to 24,931 flops). The top's
scan_clk has no tree (design review R13).

8 Bench
=======

The ten shared runs take 843,549 core cycles where they took 950,593, and
``signoff --only bench`` reads 424 s (tsi_port) and 441 s (tsi_top, with
the new interface run). Rewriting the clock gates as enables in a copy of
the RTL gave 122 s for all runs, so Verilator's scheduler on the gated
clocks is most of the rest.

9 Not done
==========

* Detailed routing, finish, GDS and views of port 6 and top 7 (section 5),
  so none of routing, DRC, LVS, slack after routing, electrical, clocks or
  ir was judged by sign-off on the new structure.
* The fixes of design review R13 (scan_clk tree at the top), R14 (a new
  budget for the trunk and the partition tree) and R15 (the balance's
  later rounds).
* The top's constrained, exceptions and sdc checks with the new shift
  constraints (the run was stopped after 54 minutes in one audit).
* A passing run of the ECO stage; the release (issue 11, item 6).
