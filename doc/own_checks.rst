.. ============================================================================
.. own_checks.rst: checks of the targets that sign-off does not measure
.. ============================================================================

==================================
Bergerac-TSI own checks
==================================

1 Scope
=======

The sign-off command judges each level of Bergerac-TSI alone: tsi_port with
its own netlist, and tsi_top with the partition as a Liberty view. Several
targets of the specification span both levels or are not measured there:
flat timing, the Gray pointer buses, clock insertion and skew through the
hierarchy, the IR drop of both levels together, the partition utilization,
the top channels and the scan shift through every chain. The scripts below
measure them. The checks, their scripts and make targets are listed in the
table below.

==================  ===========================  ================  ===============================
Check               Script                       Make target       Runs on
==================  ===========================  ================  ===============================
Flat timing         scripts/flat_timing.tcl      flat-timing       func and shift, SS and FF
Gray pointer buses  scripts/gray_bus.tcl         gray-bus          func, SS and FF
Clock trees         scripts/clock_tree.tcl       clock-tree        func, SS and FF
IR drop             scripts/ir_drop.tcl          ir-drop           partition, then top, at TT
Utilization and     scripts/check_channels.tcl   check-channels    placed databases of both levels
channels
Scan select         scripts/scan_select.sh       scan-select       final netlists of both levels
Four-state reset    scripts/four_state_reset.sh  four-state        tsi_top RTL, in Icarus
SLVT share          scripts/slvt_share.tcl       slvt-share-final  final databases of both levels
Scan shift          scripts/scan_shift_sim.sh    scan-shift-final  final databases of both levels
Crossing bounds     scripts/flat_crossings.tcl   report-crossings  func, SS and FF
Hand-off read-back  scripts/handoff.sh           handoff           both levels' hand-off views
==================  ===========================  ================  ===============================

make signoff runs make own-checks after the sign-off runs of both levels,
and fails when it fails. make own-checks runs the nine checks of OWN_CHECKS,
from flat timing to the scan shift. Every check has a make target named
with -case, which runs it on a deliberately bad input and passes only if it
fails on the expected item (section 8).

1.1 Verdicts
------------

Each run of a script prints one line per item that it judges, in the form
below, followed by its count (N passed, M failed). It exits non-zero when an
item fails. The same run also prints each item as PASS or FAIL with its
detail for the reader.

.. code-block:: text

   VERDICT setup_func_SS FAIL WNS -37.1 ps, TNS -633.1 ps

The make targets run each script through scripts/check_run.sh, which keeps
the run's log in CHECKS_DIR and prints its VERDICT lines. A run adds a
failed item run_LOG (for example run_flat_timing_func_SS) when it ends
without its count, which is the case for a missing input, a report section
that cannot be read and a tool error, or when the count or its exit status
disagrees with its VERDICT lines. An item name is unique within a target,
so items that a target judges once per mode, corner or level carry them in
the name.

1.2 Pending list
----------------

scripts/own_checks.sh runs the targets of OWN_CHECKS, each given as
NAME=TARGET, and judges their VERDICT lines against signoff/pending. The key
of an item is NAME:ITEM (for example clock_tree:core_clk_skew_SS). A failed
item passes as PENDING only while its key stands as the first word of a
row. Rows without a colon, such as bench_run_time, belong to neither the
sign-off command nor these checks. The rules are given in the table below.

=============================================  ===============================
Case                                           Result
=============================================  ===============================
item passes                                    PASS
item fails, key in the pending list            PENDING
item fails, key not in the pending list        FAIL
item run_* or input* fails                     FAIL, whatever the list says
status other than PASS or FAIL                 FAIL
item judged twice by one target                FAIL
target prints no VERDICT line                  FAIL
target exits non-zero with every item passed   FAIL
row NAME of a check run, without an item       FAIL
row NAME:ITEM of an item that passes           FAIL, the row must be removed
row NAME:ITEM of an item that no run judged    FAIL
=============================================  ===============================

The script ends with one line for each item (PASS, PENDING or FAIL, with
the key and figure) and exits 1 on any FAIL. Each target's output is kept in
CHECKS_DIR/own/NAME.log. make own-checks-case runs scripts/own_checks.sh on
stand-in targets (tests/cases/own_checks.mk) and on flat-timing and
clock-tree without their sign-off folders, as given in section 8.

2 Flat design
=============

The three timing checks load the same flat design, through
scripts/flat_load.tcl, in an OpenSTA session with one corner. Both levels
are taken from whole sign-off runs, as in the table below.

==========================================  ==================================
File                                        Variable (make, environment)
==========================================  ==================================
top netlist, OUT/layout/final.v             FLAT_TOP_OUT, TOP_OUT
top parasitics, OUT/parasitics/CORNER.spef  FLAT_TOP_OUT, TOP_OUT
partition netlist and parasitics            FLAT_PORT_OUT, PORT_OUT
mode constraints                            constraints/tsi_top.MODE.sdc
corner and mode                             CORNER (SS, FF, TT), MODE
reports and logs                            CHECKS_DIR, WORK
==========================================  ==================================

The run outputs default to build/signoff/tsi_top and build/signoff/tsi_port.
tsi_top is linked with tsi_port as a Verilog module, never as its Liberty
view, so every register of the eight partitions is timed where it stands.
The session fails unless all eight instances u_port0 to u_port7 are linked.
The kit's LVT, RVT and SLVT Liberty of the corner and the typical views of
both register files are read. The kit's clock gates carry a condition on
their CLK to GCLK arc that stops the clock once SE or ENA is held at 1, so
the sequential Liberty is read from a run-time copy without that condition.

The top's SDC is read with the Tcl variable flat set to 1, which adds the
partitions' crossing bounds and the lane buffers' derates. Clocks are then
propagated. The top's SPEF is read once and the partition's SPEF once for
each instance with read_spef -path, after the SDC, because a load set after
the parasitics would be timed wrongly.

3 Flat timing
=============

scripts/flat_timing.tcl reports setup and hold in one mode and corner. The
make target runs func and shift at SS and FF. Its items are given in the
table below.

=============================  ===============================================
Item                           Passes when
=============================  ===============================================
parasitics_MODE_CORNER         every driven net carries parasitics
registers_MODE_CORNER          the top and every partition have clocked
                               registers
setup_MODE_CORNER              worst setup slack is at least 0 (WNS and TNS
                               printed)
hold_MODE_CORNER               worst hold slack is at least 0 (WNS and TNS
                               printed)
=============================  ===============================================

A run that finds no constrained setup or hold path fails the item
input_setup_MODE_CORNER or input_hold_MODE_CORNER in place of the slack.

The 20 worst paths of each group are written to
CHECKS_DIR/flat_timing_MODE_CORNER.rpt.

4 Gray pointer buses
====================

Each partition holds 16 Gray pointer buses of 7 bits: the write and read
pointers of the four rx lane buffers (lane_rx_buffer) and of the four tx
lane buffers (lane_tx_buffer), each crossing into a tsi_sync instance
(u_sync_wr_gray or u_sync_rd_gray). The eight partitions hold 128 of them.

scripts/gray_bus.tcl takes as first stages the flops of those synchronizers
whose data path starts on another clock. Synthesis names both stages after
the synchronizer's chain and may name the launch register after its input,
so names alone do not separate them. The bus is the synchronizer instance.
The bounds are given in the table below.

===========================  ==================================================
Item                         Passes when
===========================  ==================================================
buses_func_CORNER            at least 128 buses are found, each 7 bits wide
delay_func_CORNER            every bit arrives at most 800 ps after the launch
                             register's clock edge, clock latency excluded as
                             in the SDC's set_max_delay -ignore_clock_latency
spread_func_CORNER           within every bus, the latest arrival less the
                             earliest is at most 150 ps
===========================  ==================================================

The timer's arrival at a path's last point holds the launch clock's
latency even under -ignore_clock_latency, so a bit's data delay is that
arrival less the launch register's clock arrival. The first version of the
script took the arrival itself as the delay and read 864.1 ps at SS on
port 5 and top 5, where the bound's own path report for the same bit gives
90.4 ps; with the difference taken, the same data give 140.4 ps. For the
spread, a bit's arrival is its launch register's clock arrival plus its
data delay, both late, which is the timer's arrival itself. The capture
flops' own clock arrivals are not subtracted. Each bus is listed in CHECKS_DIR/gray_bus_func_CORNER.rpt with
its clocks, width, longest delay and spread.

5 Clock trees
=============

scripts/clock_tree.tcl reads the latest rising-edge arrival at the clock
pin of every edge-triggered register, with clocks propagated. The register
files' clock pins are not registers here. The limits are given in the
table below.

=======================  ================================  ====================
Clock                    Insertion delay                   Skew
=======================  ================================  ====================
core_clk                 at most 600 ps from the top pin   at most 100 ps over
                                                           the top and all
                                                           eight partitions
pP_rxL_clk, pP_tx_clk    at most 350 ps from the           at most 80 ps over
(40 clocks)              partition pin                     the clock's
                                                           registers
=======================  ================================  ====================

A hierarchical pin has no arrival of its own, so the arrival at a pin is
taken at the earliest cell input that the pin's net feeds on the inner
side. The wire from the partition boundary to that cell is then counted
outside the partition. A database without clock trees fails every item.
The arrivals by clock and level are written to
CHECKS_DIR/clock_tree_func_CORNER.rpt.

The items are core_clk_insertion_CORNER and core_clk_skew_CORNER for
core_clk, and lane_clock_insertion_CORNER and lane_clock_skew_CORNER for
the worst of the 40 lane and tx clocks. When core_clk reaches registers on
fewer than the nine levels, the item core_clk_CORNER fails in place of the
first two.

6 IR drop
=========

6.1 Shares
----------

The specification allows 2.5% of the supply of static drop per rail. The
partition's own drop adds to the drop of the top at the partition's supply
pins, so the limit is shared out between the levels (Bergerac-TSI
specification, section 11.4), as the table below gives it.

=============  ========  =====================================================
Level          Share     Fed at
=============  ========  =====================================================
tsi_port       1.0%      its M6 supply pins, where the top's straps land
tsi_top        1.5%      bump sites, with each partition drawing its power
                         through its pins
sum            2.5%      top drop at a partition's pins plus the partition's
                         worst drop, for each of the eight instances
=============  ========  =====================================================

The sign-off configurations hold the same shares as ir_drop_pct. The sum
is not judged by sign-off, and it is the reason for this check.

6.2 Method
----------

scripts/ir_drop.tcl runs analyze_power_grid on one level for VDD and VSS
and reads the voltage at every instance supply pin. The partition runs
first and writes its power and worst drop to CHECKS_DIR/ir_drop_tsi_port.txt.
The top run reads that file, gives each of u_port0 to u_port7 the
partition's power, and adds the partition's worst drop to the top's worst
drop at each instance's pins.

The top is fed at bump sites on a 40 um pitch over the die, centred, with
VDD and VSS on alternate sites. A site is a 16 um square, and it feeds a
rail only where the rail's top-layer strap runs under it, so sites over the
keep-out fall away. The supply is the corner's, as the kit's voltage_map
gives it (0.70 V at TT). Each 64x64 register file counts 1.5 mW and each
128x64 register file 2.0 mW, as the specification assumes. Cell power is
propagated from an input activity of 0.2 (ACTIVITY) with estimated
parasitics, or with SPEF when one is given, so it is an estimate and not
the workload's power.

The top run also writes the same sites as points on the top straps to
CHECKS_DIR/ir_drop_sources.toml, in the form of the sources table of the
sign-off configuration's [power] section. With that table, sign-off's own
drop check of the top is fed at the bumps instead of over all its straps.

7 Partition utilization and channels
====================================

scripts/check_channels.tcl reads one database (DB) and checks the level
that it holds. The make target checks the partition's and the top's placed
databases (CHANNELS_PORT_DB, CHANNELS_TOP_DB).

For tsi_port, the utilization is the area of the netlist's own cells and of
the macros over the core area. Cells that the flow adds (taps, end caps,
fill, port and repair buffers, clock tree buffers) are left out, so that the
figure can be compared with the 52% from which the outline was derived
(Bergerac-TSI specification, section 11.1). It must lie within 2 points of
52%, because sizing changes the cells' area after the floorplan. The figure
with the added cells is printed beside it.

For tsi_top, the eight tsi_port instances are sorted into the north and
south rows. Every gap between neighbours in a row, from the end partitions
of a row to the west and east die edges, and from each partition to its
outer die edge must be at most 12 um, and none may be negative. The middle
band between the rows is not a channel.

scripts/check_floorplan.tcl checks the outline's utilization at the
floorplan and the channels between partitions, and stays as it is. The
checks here add the die edges and can be run on a final database.

8 Bad inputs
============

Each case below is a Tcl file that alters the design in memory (CASE) after
the inputs are read. The -case target passes only when the named item
fails.

================================  ===========================================  ===========================
Case                              Damage                                       Expected failure
================================  ===========================================  ===========================
flat_timing_slow.tcl              a core_clk register in u_port2 gets 2 ns     setup_func_SS
                                  of clock to output
gray_bus_slow_bit.tcl             one Gray bit in u_port5 gets 300 ps on the   spread_func_SS
                                  wire into its first stage
clock_tree_late_sink.tcl          one core_clk register in u_port6 is clocked  core_clk_skew_SS
                                  150 ps late
ir_drop_hot_macros.tcl            every register file of the partition draws   tsi_port_VDD
                                  40 mW
channels_wide.tcl                 u_port0 is moved 15 um east                  channel_width
scan_select_case.v (written by    the first scan flop of the partition's       scan_select_tsi_port
make scan-select-case)            netlist has SE tied to 0
crossings_case.tcl (written by    the last wire of p5_tx_clk's worst path      tx_to_core_SS
make crossings-case)              into core_clk gets 1 ns
tsi_port.func.sdc (written by     core_clk setup uncertainty 80 ps in place    setup_func_SS
make handoff-case)                of 30 ps
tsi_port.lef (written by make     the partition one row (0.27 um) taller       outline
handoff-case)
tsi_port_SS.lib given as the FF   the slow view in place of the fast one       corner_order
view (make handoff-case)
scan_chain_skipped.tcl (make      the hundredth scan flop fed by another scan  scan_chainN_LEVEL for the
scan-sim-case)                    flop takes that flop's scan input, so one    flop's chain
                                  flop of its chain is bypassed
four_state_bad.patch (make        an output register without reset             four_state
four-state-case)
slvt_heavy.tcl (make              cells swapped to SLVT in memory              slvt_share_LEVEL
slvt-share-case)
================================  ===========================================  ===========================

scan-sim-case runs on the database of SCAN_STAGE (place by default), and
also passes only when the case's CASE line shows that a flop was bypassed.

make own-checks-case proves scripts/own_checks.sh itself. Each case runs it
with a pending list of its own, and passes only on the expected exit status
and summary line, as given in the table below. The stand-in targets print
fixed VERDICT lines through scripts/check_run.sh.

===================  ==========================================  ==========================================
Case                 Input                                       Expected result
===================  ==========================================  ==========================================
pending_item         setup_func_SS fails and is listed           exit 0, PENDING fake:setup_func_SS
item_not_listed      setup and hold fail, only setup is listed   exit 1, FAIL fake:hold_func_SS
unknown_state        a VERDICT line with the status PENDING      exit 1, verdict line not understood
no_verdict           the target exits 3 and prints nothing       exit 1, judged nothing
stopped_early        a listed item fails, then the run stops     exit 1, FAIL fake:run_early-stop
                     before its count
item_passes          hold passes and is listed                   exit 1, pending but the item passes
whole_check          a row names the check without an item       exit 1, must name its item
missing_inputs       flat-timing and clock-tree on sign-off      exit 1, FAIL for the run_ item of every
                     folders that do not exist, with the rows    run of both checks, and no run judged
                     of signoff/pending                          the pending rows
===================  ==========================================  ==========================================

9 Limits
========

The checks leave the following out:

- Flat timing reads the parasitics that sign-off extracted for each level
  alone, so coupling across the partition boundary is not seen.
- The Gray bus spread does not subtract the capture flops' clock arrivals.
- The clock pin arrival of a partition is taken at the first cell inside,
  not at the boundary.
- IR drop rests on an estimated activity, not on the workload, and the
  register files' power is the assumed figure.
- The top's supply mesh above M7 and its bump pattern are those of the plan,
  and the bump size is assumed.
- The scan shift simulation has no cell or wire delays, so it shows the
  chains' connections and order, not their shift timing, which sign-off
  times in the shift mode.

10 Crossing bounds
==================

scripts/flat_crossings.tcl loads the flat design in the func mode and finds
the worst path of every bounded crossing: from each of the 32 lane clocks
to core_clk and back, from core_clk to each of the 8 tx clocks and back,
and from each raw reset input of the top. Each is bounded by the SDC's
set_max_delay of 800 ps with -ignore_clock_latency, so the path's slack is
its margin to the bound. The items are given in the table below.

==========================  ====================================================
Item                        Passes when
==========================  ====================================================
bounded                     every clock pair and raw reset has a timed path
rx_to_core_CORNER,          the worst slack of the class is at least 0
core_to_rx_CORNER,
core_to_tx_CORNER,
tx_to_core_CORNER,
raw_reset_CORNER
==========================  ====================================================

Every pair and reset is listed in CHECKS_DIR/crossings_func_CORNER.rpt with
its worst slack and endpoint. make reports runs it beside the other flat
checks.

11 Hand-off read-back
=====================

make handoff copies each level's final views into its hand-off folder,
writes the SDC of each mode with OpenSTA's write_sdc, and reads every view
back once with a tool that uses it. A read-back that cannot run, or that
disagrees beyond its tolerance, fails the target. The read-backs are given
in the table below.

===========================  ======================================  =========================
Read-back                    Script                                  Passes when
===========================  ======================================  =========================
netlist, SPEF and SDC of     scripts/handoff_timing.tcl (OpenSTA,    worst setup and hold
each level and mode, SS and  with the flow's own loader)             slack within 1.0 ps of
FF                                                                   the session that read
                                                                     the source SDC and, in
                                                                     the func mode, of the
                                                                     flow's final_setup and
                                                                     final_hold reports
partition Liberty            the same, at the top, with the          as above
                             hand-off folder as BUILD_ROOT
partition Liberty, corners   scripts/handoff_liberty.py              every clock-to-output
                                                                     arc is faster from SS to
                                                                     TT to FF
partition LEF                scripts/handoff_lef.tcl (OpenROAD)      outline, pins, pin edges
                                                                     and 8 instances
GDS of each level            scripts/handoff_gds.py (KLayout)        top cell, outline, no
                                                                     empty cell, 8 partitions
===========================  ======================================  =========================

The source SDC places its port delays against the register nearest the
mean clock arrival (-reference_pin), which it measures on the layout. The
written SDC names those registers, so it reads alone in any OpenSTA
session. The session that writes it reads the SDC before the parasitics,
as the finish stage does, so that it picks the same registers. A session
with several corners loaded gives every timing view the slow corner's
clock to output, so the corner order of the partition's views is checked
arc by arc. Each read-back
session also prints the worst slack of every interface at the boundary
(BOUNDARY lines), which the READBACK file of the level keeps.

12 Scan flops in the shift mode
===============================

The kit's scan flop (SDFHx1 to SDFHx4) has setup and hold arcs on D that
carry no condition on SE, so the shift mode's case analysis on scan_en
leaves every D pin timed although the flop does not sample it. The shift
SDC of each level therefore sets a hold false path from every register to
the D pins of every scan flop, and paths from the input ports keep their
hold check. scripts/scan_select.sh proves with Yosys (sat) that the
exception holds on a level's final netlist, in two items, as given in the
table below.

====================  ========================================================
Item                  Passes when
====================  ========================================================
next_state_LEVEL      for every SDFH cell of the kit's LVT, RVT and SLVT
                      Liberty, the next state of its ff group (driven on
                      QN) with SE at 1 is the inverse of SI for any D and
                      SI, so the flop loads SI and ignores D
scan_select_LEVEL     with scan_en at 1, the SE pin of every scan flop of the
                      netlist is 1, and at the top also the scan_en pin of
                      every partition instance
====================  ========================================================

make scan-select proves both levels, on SCAN_SELECT_PORT and
SCAN_SELECT_TOP (build/tsi_port/final.v and build/tsi_top/final.v). A
missing netlist fails the item input_LEVEL. The
partition's item covers the flops behind each instance's scan_en pin, so
the two levels together cover every scan flop of the block. In the netlist
item every scan flop is replaced by a model without state that asserts its
SE pin, and every other sequential cell and register file is a black box
whose outputs are free, so the proof holds in any state. The number of
assertions must equal the number of scan flops and partition instances in
the netlist. A proof that ends without the solver's success line, by a
counterexample, an error or its time limit (SAT_TIMEOUT, 1,800 s by
default), fails.

13 Scan shift
=============

scripts/scan_shift_sim.sh shifts a pattern through every scan chain of a
level's netlist in Verilator. The netlist is written from the level's
database without its physical cells (taps, fill, decaps). The kit's cells
are modelled from their Liberty functions, the clock gate by its model in
tb/cells, and the register files by their RTL models. At the top, each of
the eight instances is the partition's own netlist, so a top chain runs
through the same chain of every partition.

The testbench (tests/scan/scan_shift_tb.sv) holds scan_en and test_mode at
1 and drives no other input, so the functional clocks stand still and the
synchronized resets are released. The scan clock runs at 100 MHz for the
longest chain's length plus 512 cycles. Each chain receives 16 flush bits
and then the bits of its own LFSR. From the chain's length on, every bit at
scan_out must equal the bit sent that many cycles earlier, inverted once for
each flop, since every scan flop drives its successor from QN, so at least
512 bits of each chain are compared. The lengths are taken from the stitch report of the placement
(build/LEVEL/scan_chains.txt). At the top, a chain's length is the top's own
length plus eight times the partition's length of the same chain. The items
are given in the table below.

=====================  =======================================================
Item                   Passes when
=====================  =======================================================
scan_chainN_LEVEL      chain N (0 to 3) of the level shifts its whole pattern
                       with no bit wrong
input_LEVEL            fails when a database or stitch report is missing, or
                       the report does not give four chain lengths
=====================  =======================================================

make scan-shift-final, which make own-checks runs, simulates both levels on
SCAN_PORT_DB and SCAN_TOP_DB, build/tsi_port/final.odb and
build/tsi_top/final.odb by default. These are the databases that the
sign-off configurations of both levels name, after the clock trees, the
hold repair and the ECO stage. A missing database fails the check, and is
never built by it. make scan-sim runs one level (LEVEL) on
build/LEVEL/SCAN_STAGE.odb, with SCAN_STAGE at place by default. The netlists,
models and logs are kept in build/LEVEL/scan_sim_STAGE.
