.. ============================================================================
.. integration.rst: rules for placing the switch in the chip
.. ============================================================================

==================================
Bergerac-TSI integration notes
==================================

1 Block
=======

tsi_top is a hard block of 660.528 x 369.900 um (Bergerac-TSI
specification, section 11.5). It holds eight placed instances of the
tsi_port partition, each 155.088 x 119.880 um, and the banks, crossbars and
control logic in the middle band between them. Ports 0 to 3 face north and
ports 4 to 7 face south, and each port's lane pins lie on the die edge
straight outside its partition. AXI4-Lite, core_clk, ctl_clk, the core and
control resets and the scan ports enter on the west edge. The block routes
its signals on M1 to M7 and carries its supply mesh on M8 and M9.

The block is not signed off. The figures in these notes come from the
final databases of the partition (port 5) and the top built against it
(top 6), and each names the run that gave it. The register files
have a typical-only timing view, so every timing and power figure that
rests on them is an estimate. Section 11 lists the known limits.

The partition instances are placed as given in the table below. Origins are
the lower left corner of the instance's outline in block coordinates.

==========  ==================  ===========
Instance    Origin (um)         Orientation
==========  ==================  ===========
u_port0     (5.184, 244.080)    N
u_port1     (170.208, 244.080)  N
u_port2     (335.232, 244.080)  N
u_port3     (500.256, 244.080)  N
u_port4     (5.184, 4.320)      FS
u_port5     (170.208, 4.320)    FS
u_port6     (335.232, 4.320)    FS
u_port7     (500.256, 4.320)    FS
==========  ==================  ===========

2 Pins
======

2.1 Lane pins
-------------

Every lane pin is a 0.024 x 0.240 um shape on M5 at the die edge, and
neighbouring pins are 0.288 um apart (0.240 um in eight places a port). The pins of ports 0 to 3 lie on the north edge and those of
ports 4 to 7 on the south edge, each port straight outside its partition.
The table below gives the x of the pins of port 0 and port 4. The pins of
port P and of port P + 4 lie P x 165.024 um further east.

=================================  ====================  =====================
Pins                               x (um)                Order
=================================  ====================  =====================
p0_rx0_clk, p0_rx0_rst_n           7.308, 7.596          as listed
p0_rx0_data[0] to [63]             7.884 to 25.980       bit 0 first
p0_rx0_slip                        26.268
p0_tx0_data[0] to [63]             26.556 to 44.652      bit 0 first
p0_rx1_clk to p0_tx1_data[63]      44.940 to 82.284      as lane 0
p0_tx_clk, p0_tx_rst_n             82.572, 82.860        as listed
p0_rx2_clk to p0_tx2_data[63]      83.148 to 120.492     as lane 0
p0_rx3_clk to p0_tx3_data[63]      120.780 to 158.124    as lane 0
=================================  ====================  =====================

Lanes 0 to 3 run from west to east in every port, in both rows, and the rx
and tx pins of a lane stand side by side. The SerDes of a port should
therefore sit outside its own column, so that no lane wire crosses another
port.

2.2 West edge
-------------

The west edge holds the pins in the table below, each a 0.024 x 0.240 um
shape on M4 at x = 0, listed from south to north.

=============================================  ==================
Pins                                           y (um)
=============================================  ==================
scan_in[3:0]                                   126.636 to 129.324
scan_clk, scan_en, test_mode                   130.188 to 132.012
ctl_clk, ctl_rst_n                             132.876, 133.788
s_axi_aw* and s_axi_w* (wdata and wstrb        134.652 to 183.708
interleaved)
s_axi_b*                                       184.572 to 187.260
core_clk, core_rst_n                           188.172, 189.036
s_axi_ar* and s_axi_r* (rdata and rresp        189.948 to 237.180
interleaved)
irq                                            238.092
scan_out[3:0]                                  238.956 to 241.644
=============================================  ==================

The exact place of every pin is in the GDS of the hand-off (section 10) as
a pin label on the pin's layer.

3 Clocks
========

3.1 Sources
-----------

The chip must provide the clocks in the table below.

==============  ==========================  ====================================
Clock           Frequency                   Requirement on the chip
==============  ==========================  ====================================
core_clk        1.00 GHz                    from the chip core PLL
ctl_clk         500 MHz                     core_clk / 2, rising with every
                                            second rising edge of core_clk
pP_rxL_clk      436.76 MHz ±20 ppm          recovered by the lane CDR
pP_tx_clk       436.76 MHz                  from the port transmit PLL, locked
                                            to the core PLL's reference
scan_clk        100 MHz                     tester, shift only
==============  ==========================  ====================================

The transmit PLLs must share the core PLL's reference, so that every
pP_tx_clk is frequency-locked to core_clk with free phase. All eight egress
ports run on one common slot pace of PACE_NUM / PACE_DEN core cycles
(10,919 / 12,500 after reset). The pace trim follows the fill of one tx
buffer and moves the pace by at most 8 units of 92 ppm each way, which
covers the 5.3 ppm between the nominal lane rate and the exact OTU4 lane
rate (436.7577 MHz). A transmit clock that is not locked to the reference
drifts its buffer until it overflows or runs dry, by about 2,300 lane words
a second for each 5.3 ppm of offset.

ctl_clk is generated by the chip clock controller and must be balanced with
core_clk at the block pins, because the paths between the two are timed as
synchronous. The rx clocks are asynchronous to every other clock.

3.2 Latency inside the block
----------------------------

The clock trees of the block start at its pins. The table below gives the
delay from each pin to the block's registers with propagated clocks and
extracted parasitics, in ps. The core_clk and lane figures come from the
flat clock check of port 5 and top 6 (run record "First full pass, third
round", section 9), which make reports on the hand-off repeated to the
same figures. That check counts every register of the top and of the
eight partitions. The mean arrivals come from the partial sign-off run of
top 6 in the same section, which counts the top's own registers.

===================================  ============  ============  ============
Clock and measure                    SS            FF            Skew, SS
===================================  ============  ============  ============
core_clk, latest register            875.4         591.2         193.2
core_clk, mean at the top            718.0         453.0
ctl_clk, mean at the top             617.5         366.0
pP_rxL_clk and pP_tx_clk, latest     182.6         103.9         34.8
register from the partition pin
scan_clk in shift, mean at the top   810.6         505.5
===================================  ============  ============  ============

The core_clk skew at FF is 152.5 ps and that of the lane and tx clocks
22.3 ps. The boundary constraints count from the mean arrival of each
clock at the block's registers (section 6), so the chip's interface
registers on core_clk and ctl_clk must be clocked at that mean arrival.
The ctl_clk registers of the top see their clock about 100 ps before the
core_clk registers, and the core_clk insertion and skew miss their targets
of 600 ps and 100 ps (section 11).

4 Resets
========

Every reset is active low and may be asserted and released asynchronously,
in any order and together. A reset of one domain leaves the other domains
running, and the block recovers by itself after release. The chip's reset
controller needs no sequence between the resets. Each reset must be held
for the length in the table below, which covers 20 cycles of the slowest
clock that it touches, the two stages of its synchronizer and the 0.8 ns
bound on the raw reset wire (Bergerac-TSI specification, section 8.2).

===================  ========================  ========
Reset                Slowest clock touched     Minimum
===================  ========================  ========
pP_rxL_rst_n         pP_rxL_clk, 2.2895 ns     50 ns
pP_tx_rst_n          pP_tx_clk, 2.2895 ns      50 ns
core_rst_n           lane clocks, 2.2895 ns    50 ns
ctl_rst_n            ctl_clk, 2.0 ns           50 ns
===================  ========================  ========

The clock of a domain must run while its reset is asserted, because every
flop except the reset synchronizers takes its reset synchronously.

While core_rst_n is asserted the AXI slave answers SLVERR. While ctl_rst_n
is asserted it accepts no transfer. Software waits at least 8 ctl_clk cycles
after either reset ends before its first access, or treats a SLVERR in that
time as a retry. After a core reset every calendar entry is invalid, page 0
is in use and every port starts its traffic afresh, so software must load
the configuration again. After a control reset the top registers hold their
reset values, and software writes PACE_NUM, PACE_DEN, TRIM and IRQ_ENABLE
again.

5 Scan
======

The block is full scan with four chains. The scan ports are scan_clk,
scan_en, test_mode, scan_in[3:0] and scan_out[3:0], all on the west edge.
Chain k enters at scan_in[k], runs through chain k of every partition and
then through the top's own segment to scan_out[k]. The north row is passed
from west to east and the south row from east to west, so that every hop
joins two neighbouring partitions. The segments of each chain are given in
the table below in shift order, with their lengths in scan flops as the
stitch reports of port 6 and of the top placed against port 6's early
views give them.

========  ==============================  ==============================
Position  Segment                         Flops in chains 0, 1, 2, 3
========  ==============================  ==============================
1 to 4    u_port0, u_port1, u_port2,      2,874, 2,875, 2,874, 2,874
          u_port3                         in each partition
5 to 8    u_port7, u_port6, u_port5,      2,874, 2,875, 2,874, 2,874
          u_port4                         in each partition
9         the top's own flops             1,931, 1,931, 1,931, 1,931
all       scan_in[k] to scan_out[k]       24,923, 24,931, 24,923, 24,923
========  ==============================  ==============================

In shift mode, test_mode and scan_en are 1, every clock root selects
scan_clk and the synchronized resets are held inactive. Chains cross clock
domains through lockup latches (ten in chain 3 of each partition and two in
chain 2 of the top's segment), which add no shift cycle. The tester shifts
at 100 MHz at most, and test_mode must be 0 in functional operation.

6 Timing at the boundary
========================

6.1 Functional mode
-------------------

The SDC of each mode in the hand-off (section 10) holds the constraints of
the boundary. Those of the functional mode are listed in the table below.
A delay against the mean arrival is taken at the register whose clock
arrival is nearest the mean of that clock (set_input_delay and
set_output_delay with -reference_pin), and the lane delays are taken
against the lane clock at the pin, as the SerDes launches and captures on
it.

==============================  =====================  ========================
Ports                           Constraint             Against
==============================  =====================  ========================
pP_rxL_data                     1.03 ns input, max     pP_rxL_clk at the pin
                                and min
pP_rxL_slip                     0.92 ns output, max    pP_rxL_clk at the pin
                                and min
pP_txL_data                     0.92 ns output, max    pP_tx_clk at the pin
                                and min
s_axi_* inputs                  1.10 ns input, max     mean ctl_clk arrival
                                and min
s_axi_* outputs and irq         1.10 ns output, max    mean ctl_clk arrival
                                and min
scan_in (idle)                  0.45 ns max, 0.05 ns   mean core_clk arrival
                                min input
scan_out (idle)                 0.45 ns max, 0 ns min  mean core_clk arrival
                                output
core_rst_n, ctl_rst_n,          0.8 ns from the pin    no hold check
pP_rxL_rst_n, pP_tx_rst_n       (set_max_delay)
==============================  =====================  ========================

Every input is driven by BUFx2_ASAP7_75t_R and every clock input by
BUFx4_ASAP7_75t_R in the SDC, and every output drives 5 fF. test_mode,
scan_en and scan_clk are held at 0.

6.2 Shift mode
--------------

In the shift mode test_mode and scan_en are 1, and scan_clk (10 ns, 300 ps
setup uncertainty) clocks every register through the clock muxes while the
functional clocks are held at 0. Every data input and output, the scan
ports included, then has 2.0 ns max and 0 ns min against the mean scan_clk
arrival. The raw resets keep their 0.8 ns bound.

6.3 Slack at the boundary
-------------------------

The worst slack of each interface of top 6 is given in the table below, in
ps, as OpenSTA read it from the hand-off netlist, parasitics and SDC
(make handoff on port 5 and top 6, the read-back of section 10).

===========  =====  ===============  ===============  ===============  ================
Interface    Ports  func setup       func hold        shift setup      shift hold
                    SS / FF          SS / FF          SS / FF          SS / FF
===========  =====  ===============  ===============  ===============  ================
pP_rxL_data  2,048  1237.0 / 1220.9  905.7 / 954.3    7116.2 / 7298.0  -120.7 / -65.4
pP_rxL_slip  32     998.8 / 1139.1   1166.6 / 1048.1  7496.0 / 7614.0  -272.5 / -233.8
pP_txL_data  2,048  915.5 / 1102.2   1177.0 / 1054.1  7414.5 / 7579.3  -258.5 / -224.2
AXI inputs   73     428.7 / 642.4    1052.4 / 1064.8  7129.0 / 7350.2  61.4 / 81.2
AXI outputs  42     521.4 / 672.2    1208.2 / 1150.0  7523.5 / 7676.1  -18.3 / -74.6
scan_in      4      145.6 / 302.3    74.3 / 48.3      7031.3 / 7253.5  330.3 / 237.0
scan_out     4      157.1 / 309.9    202.8 / 111.2    7392.3 / 7531.7  261.4 / 134.4
===========  =====  ===============  ===============  ===============  ================

Every functional interface has margin at both corners. In the shift mode
the lane data inputs and the lane and AXI outputs miss hold against the
0 ns minimum (section 11). During shift the chip must therefore hold the
lane data inputs constant and need not sample the functional outputs. The
scan ports meet their constraints in both modes.

7 Floorplan
===========

A 40 x 40 um keep-out at the middle of the east edge of the block holds
the chip's process monitor. It spans x = 620.528 to 660.528 um and
y = 164.970 to 204.970 um, and the block has a placement blockage and
routing blockages on M1 to M7 there, so the monitor's wires must enter it
from the east. The block's M8 and M9 straps cross it (four of each), so the
monitor must not use M8 or M9.

The partitions route on M1 to M6 and the top on M1 to M7. The top's M8
and M9 mesh covers the whole die, so chip routing must not cross the
block on M1 to M9. The register files have no layout, so DRC and LVS of the
chip treat them as black boxes, as the block's own runs do.

8 Power
=======

8.1 Feed
--------

The block has one supply pair, VDD and VSS, at 0.70 V typical (0.63 V at
SS, 0.77 V at FF). Its mesh is fed at bump sites on a 40 um pitch, 16
columns by 9 rows centred on the die (first site at x = 30.264 um,
y = 24.950 um), VDD and VSS on alternate sites. A site feeds a rail only
where that rail's M9 strap runs under it, which leaves 63 VDD and 63 VSS
sites of the 144 (own IR check of top 6, run record "First full pass,
third round", section 9). The same sites, as points on the M9 straps, are
the feed of the block's sign-off (signoff/tsi_top.power.toml, written by
make bump-sources). The chip's bumps or its grid must connect at every one
of them. At the sign-off workload's 1.41 A per rail (section 8.2), each of
the 63 sites of a rail carries about 22 mA.

8.2 Current and drop
--------------------

The power and the current per rail that follows from it are given in the
table below.

==============================================  ===========  ===============
Source                                          Power        Current per
                                                             rail at 0.70 V
==============================================  ===========  ===============
sign-off workload, tsi_top with its eight       990.1 mW     1.41 A
partitions (top 5), of which the register
files and partitions 970.2 mW
sign-off workload, one partition (port 5)       76.2 mW      109 mA
own IR check, activity 0.2: top's own cells     130.0 mW     186 mA
and register files (top 6)
own IR check, activity 0.2: one partition       46.9 mW      67 mA
(port 5)
==============================================  ===========  ===============

The sign-off figures come from the whole sign-off runs of top 5 and port 5
(run record "First full pass, third round", section 7), and the own check's
from section 9 of the same record.

The static IR drop is limited to 2.5% of the supply per rail, shared as
1.0% in the partition and 1.5% in the top, because the partition's drop adds
to the top's drop at its pins. The drops measured are given in the table
below, in percent of the supply.

==============================================  ======  ======  =====
Level and source                                VDD     VSS     Share
==============================================  ======  ======  =====
tsi_port, own check, activity 0.2 (port 5)      0.989   0.897   1.0
tsi_top, own check, fed at the bump sites       5.696   5.690   1.5
(top 6)
both, top at u_port5's pins plus the            6.684   6.587   2.5
partition's worst
tsi_port, sign-off workload (port 5)            1.63    1.48    1.0
tsi_top, sign-off workload (top 5)              9.34    9.71    1.5
==============================================  ======  ======  =====

The own check's figures come from make reports on the hand-off of port 5
and top 6, which gave the same per-level drops as the own check of the
third round (section 9 of that record), and the sign-off figures from the
whole sign-off runs (section 7). The top misses its share (section 11).

9 Software rules
================

9.1 Calendars and pages
-----------------------

Each port carries up to 32 clients (IDs 0 to 31) in 32 sub-slots. A
client's sub-slots must be spread evenly over the calendar. Calendar and
client entries 32 to 63 read 0 and ignore writes. A calendar entry must not
name a client of 32 or above, because the ingress drops such an entry, the
egress sends zero words for it, and a source client of 32 or above reads
the pointer of another client in its bank.

Software writes only the page that is neither in use nor announced
(PAGE[0] and PAGE[1]), and arms the switch with a PAGE write once the page
is complete.
The new page is announced in the next egress MF and put in use in the one
after. The far end switches at the same MF boundary by the NP bit. A new
switch is armed only after PAGE[31] reads 0 and PAGE[0] shows the page of
the previous switch.

The egress calendars of all eight ports must be conflict-free, so that no
two ports read one bank in the same sub-slot. Every conflict loses a word
and is counted in CONFLICTS. All entries of one egress client must name the
same source bank and source client.

9.2 Regions and clients
-----------------------

Each client owns a region of its ingress port's bank. The regions of active
clients in one bank must not overlap, must end at or below address 384 and
must each hold at least R(n) words, the region size of a client of n
sub-slots given in the Bergerac-TSI specification, section 6.2. The sum of
R(n) over a port's active clients is at most 384. EREGION of an egress
client must equal IREGION of its source client at the source port. ECLIENT
n is the client's sub-slot count at the egress, and Cnom its nominal Cm. A
client of n sub-slots has P = n x 476 server words per MF and carries at
most P - 2 words per nominal period.

A client's region, size, n and Cnom are changed only while no active or
announced page refers to it, because a config write takes effect at once.
A client is resized by moving it to a spare client ID at a page switch. The
spare ID is configured at both ends while unused, and the old ID is freed
after the switch.

9.3 Interrupts and counters
---------------------------

The port interrupt sources are cleared by writing 1 to their IRQ_STATUS
bits. The port counters saturate at 16 bits and clear when read, so a
polling interval must be short enough for the expected event rate.

10 Hand-off views
=================

make handoff writes one folder for each level from its final database,
build/handoff/tsi_port and build/handoff/tsi_top, with the files in the
table below. Each folder has a MANIFEST with the size, SHA-256, commit and
command of every file, and a READBACK with the verdict of every read-back.

==========================  ==========  ==========================================
File                        Levels      Content
==========================  ==========  ==========================================
LEVEL.gds                   both        layout with the kit's cells and, at the
                                        top, the partition's layout
LEVEL.v                     both        final netlist with scan, fill and taps
                                        left out
LEVEL.spef                  both        parasitics of the kit's one extraction
                                        model, used at SS, TT and FF
LEVEL.func.sdc,             both        constraints of each mode, written by
LEVEL.shift.sdc                         OpenSTA with the reference registers named
tsi_port.lef                tsi_port    abstract of the partition: M1 to M6
                                        and the Vt layers obstructed over the
                                        whole outline, each M6 supply strap
                                        a pin in 14 abutting pieces
                                        (flow/partition_lef.tcl), the same
                                        from the clock-tree stage on
tsi_port_SS.lib,            tsi_port    timing view of the partition at each
tsi_port_TT.lib,                        corner, each written in its own session
tsi_port_FF.lib                         from an SDC without set_driving_cell
==========================  ==========  ==========================================

The flow's own views are copied. make views already writes the LEF and
each Liberty view in a session of its own, because with several corners
loaded the fast view takes the slow clock to output and hides hold at the
top, and it writes them from an SDC without set_driving_cell, because a
driving cell on the clock pins would enter every arc. Only the SDC is
written by make handoff. The read-backs are given in the table below. Any
one that cannot run or disagrees fails the target.

=======================  =====================================  ======================
View                     Read by                                Passes when
=======================  =====================================  ======================
netlist, SPEF and SDC    OpenSTA, each mode at SS and FF        worst setup and hold
of each level                                                   slack within 1.0 ps of
                                                                the source SDC's and,
                                                                in the func mode, of
                                                                the flow's final
                                                                report
partition Liberty        OpenSTA, as the top's timing above     as above
partition Liberty,       a script comparing the three views     every clock-to-output
corners                                                         arc faster from SS to
                                                                TT to FF
partition LEF            OpenROAD, with the top's netlist       outline equals the
                         linked to it                           partition die, pins
                                                                equal the netlist
                                                                ports and touch the
                                                                outline, 8 instances
GDS                      KLayout                                one top cell of the
                                                                level's name, outline
                                                                equals the DEF die, no
                                                                empty cell but the
                                                                register files, 8
                                                                partitions at the top
=======================  =====================================  ======================

The commit of each database is given to make handoff as COMMIT_tsi_port
and COMMIT_tsi_top, and the MANIFEST lists the commits since the database
that touch its flow, RTL or constraints. On port 5 (commit 5ed8fd8) and
top 6 (commit 3fc2308) make handoff took 12 min 56 s on one thread, and
every read-back passed. At SS and FF the worst slacks of the hand-off
matched the source SDC's to 0.00 ps in both modes, and the flow's final
reports to 0.00 ps in the func mode. The block's own LEF and Liberty views are not part of the hand-off
yet (section 11).

make reports then times the whole block flat from the hand-off netlists
and parasitics, with the partition's SPEF read under each of the eight
instances, and runs the static IR check of each level and of both
together. It writes short reports beside the hand-off, in the table below.

===============  ============================================================
Report           Content
===============  ============================================================
timing.txt       worst setup and hold path of each clock group, func and
                 shift, SS and FF
crossings.txt    worst slack of every lane and tx clock crossing and raw
                 reset against its 800 ps bound, SS and FF
gray_buses.txt   delay and spread of each of the 128 Gray pointer buses, SS
                 and FF
clock_trees.txt  insertion and skew of every clock by level, SS and FF
ir_drop.txt      drop of each level and of both per rail, the worst points
                 and each level's power
===============  ============================================================

11 Known limits
===============

Both levels are signed off by the sign-off command: port 11 (SIGNOFF PASS
in the fifth round's whole run) and top 19 (SIGNOFF PASS in the seventh
round's whole run, the partitions timed by port 11's views). The block is
not released: the misses that matter to the chip are listed in the table
below with their figures and runs, and the pending list of the
repository's sign-off configuration holds every open item. "Second round"
stands for the run record "Closure, second round: port 7, top 8, shift-mode
repair", "third round" for "Closure, third round: where the router's
markers come from", "fourth round" for "Closure, fourth round: the routing
rule of the clock leaf nets", "fifth round" for "Closure, fifth round: the
partition's ECO and the top's clock sink slew", "sixth round" for
"Closure, sixth round: layers for the critical nets, and the partition's
input hold", "seventh round" for "Closure, seventh round: the top's ECO in
the flow". The partition's figures below are port 11's, the top's top
19's (top 16's route through the flow's ECO stage, finished and signed off
against port 11's views), with the flat own checks on port 11 with top 19
and top 8's figures where no later run measured.

.. list-table:: Known limits of port 11, top 19 and top 8
   :header-rows: 1
   :widths: 22 50 28

   * - Item
     - Figure
     - Run
   * - core_clk setup at SS
     - top: +4.5 ps on the partition views after the ECO stage's setup
       repair (top 19); flat timing of port 11 with top 19 reads -37.1 ps
       (TNS -633.1 ps) on the configuration bus into u_port7 and u_port3,
       whose inputs hold one or two HB4xp67 cells of 125 to 177 ps each at
       SS for the partition's shift-mode input hold (design review R26).
       Partition: met, +22.6 ps
     - top 19 sign-off and make flat-timing (seventh round, sections 4 and
       5), port 11 sign-off (fifth round, section 3)
   * - core_clk hold at FF
     - top: +8.2 ps on the views (top 19), +4.3 ps in flat timing.
       Partition: met, +5.6 ps after the ECO stage; with the coupling
       capacitance removed it reads -13.9 ps on 82 register-file pins
     - top 19 sign-off and make flat-timing (seventh round), port 11
       sign-off (fifth round, sections 3 and 4)
   * - Shift-mode hold
     - met at both levels; flat timing of port 11 with top 19: +10.9 ps at
       SS and +5.6 ps at FF
     - top 19 sign-off and make flat-timing (seventh round), port 11
       sign-off
   * - core_clk insertion and skew
     - through the hierarchy (top and all eight partitions, own check):
       691.4 ps insertion and 109.3 ps skew at SS, 446.7 and 77.1 ps at FF
       (port 11 with top 19), against 600 and 100 ps; the top's registers
       stand at 642.1 to 691.4 ps at SS and the partitions' from 582.1 ps;
       the partition's registers stand at a mean of 273.8 ps at SS behind
       its pin with 19.7 ps of port skew (port 11)
     - make clock-tree on port 11 and top 19 (seventh round, section 5);
       port 11 sign-off
   * - ctl_clk against core_clk
     - at the top's registers ctl_clk's mean arrival is 654.4 ps against
       686.5 ps for core_clk at SS
     - top 8 sign-off (third round, section 8)
   * - Clock slew
     - met at both levels: 38.6 ps (partition, port 11, leaf nets on the
       default rule) and 58.3 ps (top 19; top 16 56.9 ps) at TT, at most
       60 ps
     - port 11 and top 19 sign-off (fifth and seventh rounds)
   * - Signal slew
     - met at both levels: top worst 315.1 ps at SS after the ECO stage's
       slew repair (top 19; top 16: 9 pins over 320 ps, worst 449.0 ps);
       partition met (sign-off's electrical check)
     - top 19 sign-off (seventh round), port 11 sign-off (fifth round,
       section 3)
   * - Crosstalk
     - not analysed at either level: sign-off times with extracted
       coupling capacitance and 5% OCV but no delta delay. The clock
       tree's inner nets keep double spacing; the nets into registers use
       the default rule (fourth round, section 3). A bound from the
       partition's own extraction: hold at FF falls from +5.6 to -13.9 ps
       with every coupling capacitance removed; the setup side is not
       bounded
     - scripts/coupling_bound.tcl on port 11 (fifth round, section 4)
   * - Static IR drop
     - met in each level's sign-off workload: partition 0.784% (port 11;
       at most 1.0%), top 1.295% VDD and 1.310% VSS (top 19; at most
       1.5%); the own check of both levels added up reads 0.677% VDD and
       0.643% VSS (port 11 with top 19, TT, input activity 0.2; at most
       2.5%)
     - port 11 and top 19 sign-off; make ir-drop on port 11 and top 19
       (seventh round, section 5)
   * - Routing, DRC and LVS
     - partition: routed without a marker; sign-off's routing, drc (on 39
       of 192 windows) and lvs pass (port 11). Top: routed again without
       a marker by the ECO stage (top 19, seven passes); sign-off's
       routing, drc (on 496 of 2,479 windows) and lvs pass
     - port 11 sign-off (fifth round, section 3); top 19 sign-off
       (seventh round, section 4)
   * - Register file views
     - typical timing only, with a 10% derate at every corner, and no
       layout. Every timing and power figure that rests on them is an
       estimate.
     - Bergerac-TSI specification, section 10
