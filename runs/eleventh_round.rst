.. ============================================================================
.. eleventh_round.rst: closure round eight, the repaired RTL laid out again
.. ============================================================================

======================================================
Closure, eighth round: the repaired RTL laid out again
======================================================

1 Runs
======

Five faults of the RTL were repaired in this round, each with a test of the
project's testbench (section 6). The partition and the top are laid out
again from synthesis on a new machine, where no database of an earlier
round was present. The runs are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - partition at d774725
     - the flow of d774725 from synthesis through the clock tree, four
       threads, to give the top early views
     - section 2
   * - port 12
     - the flow of 77e3337 (RTL with the repairs) from synthesis through the
       ECO stage, finish, GDS and views, six threads
     - section 3
   * - top 20
     - the flow of 8a3aa00 (top RTL with the new pace trim) from synthesis
       through the detailed route, eight threads, on the views of the
       partition's clock tree at d774725 with the register-file fix of
       e3c2459
     - section 4
   * - function checks
     - ``signoff run signoff/tsi_port.toml --only
       lock,design,bench,coverage,mutants`` and the same for tsi_top, on the
       benches of 4a4fe2c and 8fde7cf
     - section 5

2 Register-file clock pins in the macro input buffering
=======================================================

The partition's clock tree, built from placement for the first time since
b667458, put core_clk's twelve register-file clock pins behind one BUFx4.
The buffering of register-file inputs whose driver stands far (flow/load.tcl)
tests the pins' signal type, and the kit's views declare rclk and wclk as
signal pins, so placement buffered the clock net ``clk`` at the mean of the
twelve pins and ``tx_clock`` at the mean of four. The tree stage then hung
each pin on the nearest leaf of the net that it had left, which was the
buffer's own output. The figures of the tree stage are compared in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tree stage, partition at d774725
     - clock pins buffered
     - clock pins kept out (e3c2459)
   * - core_clk before the balance
     - 264.5 to 1,021.7 ps
     - 264.5 to 329.7 ps
   * - core_clk after the balance
     - 916.5 to 1,106.7 ps (third round)
     - 296.2 to 329.7 ps, 33.5 ps
   * - balance buffers
     - 10,211
     - 1,178
   * - hold buffers
     - 6,019
     - 1,912
   * - outcome
     - legalisation failed (DPL-0036)
     - stage passed

The earlier partitions were built from placements made before b667458, so
none of them carried the fault. The top hangs its register-file clock pins
on the trunk's own buffers, so its macro input buffers were left driving
nothing.

3 Port 12
=========

The partition with the repaired RTL grows by 299 cells to 40,809. The new
lap margin sits in the mapper's fetch stage, and the paths from the client
number through the pointer table into the limit pointer are the worst after
placement, at -5.8 ps. The stage figures are listed below.

* placement: setup -5.8 ps at SS (TNS -26.4 ps), u_mapper.fetch_client to
  step_limit;
* clock tree: core_clk 296.4 to 329.2 ps (32.7 ps), 1,152 balance buffers,
  1,829 hold buffers with the shift overlay, hold +3.5 ps; the setup figure
  of -355.7 ps is the lockup latches' max-delay path with both clocks
  through the test muxes, which belongs to neither mode (run record
  "Closure, third round");
* global route: functional setup -30.3 ps before repair and +0.7 ps after,
  hold +4.0 ps with the shift overlay, no overflow;
* detailed route: 11,784, 1,210, 628, 23, 2, 8 and 0 markers in seven
  passes, about 60 minutes at six threads;
* ECO stage: route.odb at +25.8 ps setup (SS) and +0.7 ps hold (FF), 890
  hold buffers to the 8 ps margin, all 47,630 nets routed again on their
  guides to 0 markers in 3,582 s, eco.odb at +24.5 ps and +4.9 ps, no
  figure worse than route.odb;
* finish: setup +24.5 ps, hold +2.3 ps in the joined session.

4 Top 20
========

The top is synthesised from the RTL with the new pace trim (28,473 cells)
and built on the partition's clock-tree views of section 2, whose pins are
the same as port 12's. Placement reads -3.9 ps, and the clock tree balances
core_clk and ctl_clk at 669.9 to 699.5 ps (29.6 ps) with setup +0.2 ps and
hold +6.6 ps. The first global route reads -296.1 ps before repair. After
repair the netlist is routed again with the critical nets on upper layers
and reads setup -29.6 ps and hold -15.3 ps with no overflow, as top 16 did
(-32.9 ps and -13.1 ps). The detailed route was still running when this
record was written, and the ECO stage waits for it and for port 12's final
views.

Before the ECO stage the partition's views take the slew that the top
delivers at each data input (flow/view_timing.tcl, design review R28), from
``make input-slew`` on the routed top. On a clock-tree view written with an
early top's slews, 25 ps at cfg_addr[10] made its setup arc 7 to 9 ps
stricter at SS and its hold arc 9 ps looser.

5 Function checks
=================

The five new tests first stood as five runs of their own, and the sign-off
tool's design check failed on both levels: the port's bench held 14 runs and
the top's 16 (at most 12), and tx_reset_fill read three signals inside the
partition, which the mutant build, a flattened netlist, could not find. The
five tests now run in one run (transients), each from a reset, and
tx_reset_fill watches the pace trim through TRIM_STATUS. The port's function
run on that bench (4a4fe2c) is summarised below.

::

  PASS  bench        20 of 20 items passed, 770 s
  FAIL  mutants      1 of 2 items passed, 4994 s
        fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

The survivors of the draw of 30 are a lane_align constant decode fed by a
data bit (3), an event flop of the ingress framer without its reset (4),
the tx buffer's read enable held on through the hold (11, whose pointers and
data are cleared by the hold, so no output changes), a bit of an rx buffer's
synchronised read pointer (14, whose fill error of at most 7 words stays
below the full mark at 100 ns of skew), the scan clock of a lane's test
mux (17, no run shifts), and the mapper's replacement event stuck at 0 (27).
The lap test now counts replacement words (8fde7cf). The second function
runs are in section 7.

6 Repairs and their tests
=========================

Each repair was made at its cause, in the RTL and in the sections of the
specification and interface that prescribed the faulty behaviour. Each test
failed on the RTL before its repair and passed after it, as the table below
lists.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Fault
     - Test
     - Before and after
   * - mapper sends words that the writer has overwritten
     - lap
     - 1 overflow counted, 25 jumps in the stream, a jump of 88 words,
       1,123 errors; after: 2 overflows, 2 jumps of at most 24 words, 2
       replacement words
   * - pace trim hunts with nominal clocks
     - trim_settle
     - trim from -7 to +6 over 40 reads; after: -2, then -1, then 0 from
       the 24th read on
   * - client words on stuff positions after an egress re-enable
     - egress_reenable
     - 432 errors (seed 1), 601 (seed 3); after: passes on seeds 1 to 4
   * - loss of frame counted at an ingress disable
     - ingress_disable
     - CNT_LOF 1 and IRQ_STATUS[0] set; after: both clear, relock in 2,260
       cycles
   * - tx fill out of range at a tx reset
     - tx_reset_fill
     - nine tx resets aimed at interval ends, with the repair reverted in a
       scratch build: trim +8 after reset 6 of 9; after: trims -2 to -1

The lap margin M = (P >> 10) + (P >> 11) + 2 equals the largest age of
last_wp that the region-size run finds (2 to 23 words for n = 1 to 32), with
no word to spare, and the region sizes follow from it (specification,
section 6.2). A client's start can still take one counted lap in its MF 3 to
6.

7 Not run or open
=================

* The whole sign-off runs of port 12 and top 20 were not made in this
  round; top 20's detailed route, ECO stage and finish were not complete.
* The own checks (flat timing, Gray buses, clock trees, IR added up, scan
  shift on the final netlists) have not run on the new layouts.
* Top 20 is built on views of the partition at d774725; its ECO stage and
  sign-off read port 12's.
