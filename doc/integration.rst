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

The last layouts signed off are port 11, the partition's final database,
and top 19, the top's final database built on port 11's views and layout,
each of which ended SIGNOFF PASS in a whole run of the sign-off command.
Both were laid out from the RTL of d774725, before the repairs of the
mapper's lap test and Cm loop, the pace trim, the egress re-enable, the
ingress disable, the tx buffer's fill at reset and a client's start while
its source writes. The present RTL's partition is port 15, signed off
(SIGNOFF PASS, run record "Closure, eleventh round: a client started while
its source writes, and port 15"); no top of the present RTL is routed (top
24 stops at the global route). Port 14 and top 22 are the layouts of the
RTL of fb25962 (run record "Closure, tenth round"), the top not signed off.
Where a table below gives a figure of port 14, port 15 or top 22 it says
so; every other figure is that of port 11 and top 19. The block is not released, and section 11
lists its known limits.
The register files have a typical-only timing view, so every timing and
power figure that rests on them is an estimate.

The run records are cited by round, as given in the table below.

=================  ==========================================================
Cited as           Run record
=================  ==========================================================
fourth round       "Closure, fourth round: the routing rule of the clock leaf
                   nets"
fifth round        "Closure, fifth round: the partition's ECO and the top's
                   clock sink slew" (port 11 and its sign-off)
sixth round        "Closure, sixth round: layers for the critical nets, and
                   the partition's input hold" (top 16, own checks of port
                   11)
seventh round      "Closure, seventh round: the top's ECO in the flow" (top
                   19, its sign-off and the own checks of port 11 with top
                   19)
tenth round        "Closure, tenth round: the Cm loop's start and regions,
                   and the input budget" (port 14, tops 21 to 23)
=================  ==========================================================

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
arrival of each clock at the block's registers with propagated clocks and
extracted parasitics, in ps. The own check is make clock-tree on the
sign-off folders of port 11 and top 19 (seventh round, section 5), which
reads the latest arrival at every register of the top and of the eight
partitions. The mean arrivals come from the clocks check of the sign-off
runs of top 19 (seventh round, section 4), port 11 (fifth round, section 3)
and top 16 (sixth round, section 6), which takes each register midway
between its early and late arrival and counts the registers of its own
level. The run records give them at SS alone. Top 19 is top 16 after the
ECO stage, and its record gives no scan_clk arrival.

===================================  ==============  ======  ==================
Clock and measure                    SS              FF      Run
===================================  ==============  ======  ==================
core_clk, latest register of the     691.4           446.7   own check
top and the partitions
core_clk, skew over the top and the  109.3           77.1    own check
partitions
core_clk, latest at the top's own    642.1 to 691.4          own check
registers
core_clk, mean at the top            634.2                   top 19 sign-off
ctl_clk, mean at the top             640.6                   top 19 sign-off
core_clk, mean in a partition from   273.8                   port 11 sign-off
its pin
pP_rxL_clk and pP_tx_clk, latest     161.7           97.0    own check
register from the partition pin
pP_rxL_clk and pP_tx_clk, skew       23.5            14.4    own check
scan_clk in shift, mean at the top   735.8                   top 16 sign-off
===================================  ==============  ======  ==================

The boundary constraints count from the mean arrival of each clock at the
top's own registers (section 6), and the SDC of the hand-off names the
register that stands for it. The chip's AXI registers must therefore be
clocked at the mean ctl_clk arrival and its scan registers at the mean
core_clk arrival in the functional mode and the mean scan_clk arrival in
the shift mode. The tree builder balances core_clk and ctl_clk together at
the top, so their mean arrivals there are nearly equal, and one clock
point of the chip can serve both. The core_clk insertion and skew
through the hierarchy miss their targets of 600 ps and 100 ps at SS
(section 11).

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

6.3 Slack
---------

Top 19's sign-off slack check times the top, with the partitions on port
11's views, against the constraints of sections 6.1 and 6.2 in both modes
at SS, TT and FF, and all 42 of its items pass (seventh round, section 4).
Every interface of the block therefore meets its constraints in both
modes. The run records give no slack for each interface. The worst slacks
of each analysis are given in the table below, in ps, with the flat own
check of port 11 with top 19 (make flat-timing, seventh round, section 5)
and the partition's own sign-off (fifth round, section 3).

.. list-table:: Worst slacks of port 11 and top 19
   :header-rows: 1
   :widths: 24 18 12 12 34

   * - Analysis
     - Mode and corner
     - Setup
     - Hold
     - Worst setup path
   * - top 19 sign-off
     - func, SS
     - +4.5
     - +15.0
     - cfg_addr[3] into u_port3
   * - top 19 sign-off, outputs
     - func, SS
     - +33.3
     -
     - bank_data[852] to scan_out[0]
   * - top 19 sign-off
     - both, FF
     -
     - +8.2
     -
   * - flat own check
     - func, SS
     - -37.1
     - +6.9
     - cfg_addr[10] into u_port7 (TNS -633.1)
   * - flat own check
     - func, FF
     - +183.1
     - +4.3
     -
   * - flat own check
     - shift, SS
     - +99.8
     - +10.9
     -
   * - flat own check
     - shift, FF
     - +369.1
     - +5.6
     -
   * - port 11 sign-off
     - func, SS
     - +22.6
     -
     -
   * - port 11 sign-off
     - both, FF
     -
     - +5.6
     -

The flat setup miss lies on the configuration bus inside the block, and
section 11 gives its cause. The sign-off check of the top reads the same
bus at its worst setup slack.

The present RTL's layouts read as follows (tenth round, sections 4 and 7).
Top 22's sign-off slack check passes all 42 items against port 14's views,
and finish reads setup +1.8 ps at SS and hold +4.3 ps. Flat timing of top
22 with port 14 meets both modes at both corners: functional setup +13.6 ps
at SS and +227.3 ps at FF, hold +13.2 ps at SS and +0.7 ps at FF; shift
setup +167.2 ps and +389.7 ps, hold +13.9 ps and +5.9 ps. Port 14's own
sign-off slack reads setup +21.9 ps at SS and hold +5.9 ps at FF.

7 Floorplan
===========

A 40 x 40 um keep-out at the middle of the east edge of the block holds
the chip's process monitor. It spans x = 620.528 to 660.528 um and
y = 164.970 to 204.970 um, and the block has a placement blockage and
routing blockages on M1 to M7 there, so the monitor's wires must enter it
from the east. The block's M8 and M9 mesh (section 8.1) runs on across it,
so the monitor must not use M8 or M9. Eight M8 straps of each rail cross
the keep-out, with centre lines at y = 167.68 to 205.48 um (VDD) and
165.08 to 202.88 um (VSS), the outermost of each only in part. Seven M9
straps of each rail cross it, with centre lines at x = 621.28 to 653.68 um
(VDD) and 624.08 to 656.48 um (VSS), and a VDD strap narrowed to
x = 658.28 to 659.448 um ends the mesh at the core's east edge. The VSS bump
site at x = 630.264 um, y = 184.950 um lies wholly inside the keep-out, and
the signed-off drop counts it as fed, so the chip's bump or grid must
feed that site above the monitor.

The partitions route on M1 to M6 and the top on M1 to M7. The top's M8
and M9 mesh covers the whole die, so chip routing must not cross the
block on M1 to M9. The register files have no layout, so DRC and LVS of the
chip treat them as black boxes, as the block's own runs do.

8 Power
=======

8.1 Feed
--------

The block has one supply pair, VDD and VSS, at 0.70 V typical (0.63 V at
SS, 0.77 V at FF). The top's grid lands M7 straps at a 2.7 um pitch on the
partitions' M6 supply pins and carries an M8 and M9 mesh over the whole
die, with straps 1.6 um wide at a 5.4 um pitch and 1.0 um between the VDD
and VSS straps of a pair (M8 horizontal, M9 vertical). The mesh is fed at
bump sites on a 40 um pitch, 16 columns by 9 rows centred on the die, with
the first site at x = 30.264 um, y = 24.950 um. VDD and VSS alternate, and
a site is VDD where its column and row numbers, counted from 0 at the
south-west site, add up to an even number.

Every site has three or four M9 straps of its rail under its 16 um pad, so
all 72 VDD and all 72 VSS sites feed the mesh. The block's sign-off takes
these sites as its feed, with a point every 4 um along each M9 strap under
each pad, which gives 1,195 points on VDD and 1,150 on VSS, 15 or 20 at a
site (the power sources of the sign-off configuration, written by make
bump-sources from the top's grid). The chip's bumps or its grid must
connect to the block's M9 straps at every one of the 144 sites, over the
whole pad, because the signed-off drop of section 8.2 assumes all of them
fed. At the sign-off workload's current a site carries about 20 mA on
average.

8.2 Current and drop
--------------------

The power and the current per rail that follows from it are given in the
table below.

.. list-table:: Power and current of port 11 and top 19
   :header-rows: 1
   :widths: 40 12 14 34

   * - Load and level
     - Power
     - Current per rail at 0.70 V
     - Run
   * - sign-off workload at TT, tsi_top with its eight partitions, each
       partition counted with its own sign-off figure
     - 1,023 mW
     - 1.46 A
     - top 19 sign-off (seventh round, section 4)
   * - sign-off workload at TT, one partition, of which 58.2 mW in the
       register files and 10.7 mW in the clock
     - 79.8 mW
     - 114 mA
     - port 11 sign-off (fifth round, section 3)
   * - own IR check, TT, input activity 0.2, one partition
     - 48.1 mW
     - 69 mA
     - make ir-drop on port 11 (sixth round, section 3)

The static IR drop is limited to 2.5% of the supply per rail, shared as
1.0% in the partition and 1.5% in the top, because the partition's drop adds
to the top's drop at its pins. The drops measured are given in the table
below, in percent of the supply.

.. list-table:: Static IR drop of port 11 and top 19
   :header-rows: 1
   :widths: 36 18 8 38

   * - Level and load
     - Drop
     - Share
     - Run
   * - tsi_port, sign-off workload
     - 0.784, the worse rail
     - 1.0
     - port 11 sign-off (fifth round, section 3)
   * - tsi_top, sign-off workload, fed at all 144 sites
     - 1.295 VDD, 1.310 VSS
     - 1.5
     - top 19 sign-off (seventh round, section 4)
   * - tsi_port, own check, TT, input activity 0.2
     - 0.525 VDD, 0.520 VSS
     - 1.0
     - make ir-drop on port 11 and top 19 (seventh round, section 5)
   * - tsi_top, own check, TT, input activity 0.2
     - 0.962 VDD, 0.744 VSS
     - 1.5
     - as above
   * - both, the top's drop at a partition's pins plus the partition's
       worst
     - 0.677 VDD, 0.643 VSS
     - 2.5
     - as above

Every level meets its share.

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

The ingress of the source port switches by the NP bit of its own far end,
at that far end's MF boundary, which is not the egress MF of the port that
reads the client, so a new client's source can write for up to an MF
before its egress client starts. The egress client then starts at the set
point of its region and the words written before its start are not sent
(specification, section 3.4); the client's stream begins with a later word
than the source's first.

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
most P - 3 words per nominal period.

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
that touch its flow, RTL or constraints. No run record holds make handoff
on port 11 and top 19. Its last recorded run, on port 5 (commit 5ed8fd8)
and top 6 (commit 3fc2308), took 12 min 56 s on one thread and passed
every read-back, with the worst slacks of the hand-off equal to the source
SDC's to 0.00 ps in both modes at SS and FF, and to the flow's final
reports in the func mode. The block's own LEF and Liberty views, for the
chip's placement and timing, are not part of the hand-off.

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

The block is not released. The limits that matter to the chip are listed
in the table below, each with the section or run that gives its figures,
and the pending list of the repository's sign-off configuration holds
every open item.

.. list-table:: Known limits of port 11 and top 19
   :header-rows: 1
   :widths: 20 52 28

   * - Item
     - Limit
     - Figures
   * - Boundary hold of the partition inputs
     - The partition's views read hold at the inputs that the top's
       registers drive at least 12 ps better than flat timing does (design
       review R28): top 21 met hold on its views above the ECO's 10 ps
       margin and missed by 1.9 ps at FF flat on two rr_* inputs. Top 22
       gives those two a delay cell each; flat hold at FF is then +0.7 ps.
       On port 11 with top 19 the configuration bus missed setup flat by
       37.1 ps at SS (design review R26); port 14 with top 22 meets it.
     - section 6.3; tenth round, section 7
   * - core_clk insertion and skew
     - Through the hierarchy both exceed their targets of 600 ps and 100 ps
       at SS and meet them at FF, because the trunk to the partition pins
       and the partition's own tree together need more than 600 ps (design
       review R14).
     - section 3.2
   * - Crosstalk
     - Not analysed at either level. Sign-off times with extracted
       coupling capacitance and 5% OCV but no delta delay. The clock
       tree's inner nets keep double spacing, and the nets into registers
       use the default rule (fourth round, section 3). With every coupling
       capacitance of the partition removed, its hold at FF reads -13.9 ps
       on 82 register-file pins. The setup side is not bounded.
     - scripts/coupling_bound.tcl on port 11 (fifth round, section 4)
   * - Clock slew
     - Met at both levels, 38.6 ps in the partition and 58.3 ps at the top
       at TT, against at most 60 ps.
     - port 11 and top 19 sign-off (fifth round, section 3, and seventh
       round, section 4)
   * - Signal slew
     - Met at both levels. The top's worst pin reads 315.1 ps at SS
       against at most 320 ps.
     - top 19 sign-off (seventh round, section 4)
   * - Routing, DRC and LVS
     - Both levels routed without a marker. Sign-off's routing, drc and lvs
       checks pass, drc on 39 of 192 windows of the partition and on 496
       of 2,479 windows of the top. Of the present RTL's layouts, port 14
       passes all three; top 22 passes lvs and fails routing on two
       corner-spacing faults on M3 beside metal that its ECO rounds held,
       which the router does not count (tenth round, section 8).
     - port 11 and top 19 sign-off (fifth round, section 3, and seventh
       round, section 4)
   * - Register file views
     - Typical timing only, with a 10% derate at every corner, and no
       layout. Every timing and power figure that rests on them is an
       estimate.
     - Bergerac-TSI specification, section 10
