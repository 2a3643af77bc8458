.. ============================================================================
.. top_placement.rst: top placement, band route and partition view
.. ============================================================================

==========================================
Top placement and early global route
==========================================

1 Runs
======

All runs are at the slow corner (SS, 0.63 V, 100 C), four threads, in
build/flowtop.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14

   * - Run
     - Content
     - Time
   * - port
     - tsi_port synth, floorplan, pdn, place, abstract (flow before scan
       insertion)
     - about 9 min
   * - top 1
     - tsi_top synth to global route; netlist without scan; pair channels
       8.64 um; density target 0.60
     - place 8 min 15 s, route 20 min 59 s
   * - top 2
     - tsi_top synth to global route with scan insertion (7,733 flops
       swapped); density target 0.40 with routability-driven placement
     - place 11 min 46 s, route 22 min 56 s

Both top runs use the partition views of run port. The flow files carry
the settings of top 1; the database in build/flowtop/tsi_top is that of
top 2.

2 Partition timing view
=======================

Diagnosis
---------

write_timing_model takes each clock pin's min and max clock tree path from
the graph, even with ideal clocks. Before a tree, core_clk is one unbuffered
net into about 11,500 flops, and the view said so::

    core_clk  min_clock_tree_path  rise 10340.69  fall 7778.63
    core_clk  max_clock_tree_path  rise 16711.89  fall 13183.32
    rxL_clk, tx_clk                929.07 to 1853.56

A top with ideal clocks subtracts that path from every check and arc at the
partition ("macro clock tree delay"). The top of run 1, timed with the old
view, read::

    ALL wns_ps -10065.8 tns_ps -15031046.2
    -10340.69 -9370.69   macro clock tree delay

Fix
---

The view is written with ideal clocks whose latency is the budgeted
insertion (architecture, section 9): 250 ps for core_clk, 350 ps for each
lane clock (view_clock_latency_ps in the partition settings). Every arc then
counts from the pin as if the tree were built: rq_valid clock to output
156.1 ps becomes 406.1 ps, cfg_req setup 92.9 ps becomes -157.1 ps. The
clock tree paths in the written Liberty are then set to the same latency,
so a top with ideal clocks sees the partition's registers as ideal, and a
top with a built tree adds the 250 ps. The same placement of run 1, timed
with the new view::

    ALL wns_ps -0.3 tns_ps -0.3

Caveats
-------

- The latency is a budget, not a measured tree; the view must be written
  again from the partition after its clock tree.
- set_max_delay -ignore_clock_latency does not remove the latency inside an
  arc. The raw reset bound into each partition is 250 ps optimistic: core_rst_n
  to u_port7 shows 406.2 ps of slack with the new view, 156.2 ps with the old.
- The clock tree paths are set by editing the Liberty text after
  write_timing_model; a change of the writer's format would defeat the edit
  silently.
- Hold was not looked at.

3 Floorplan
===========

Faults seen
-----------

- Bank pair channels were 5.18 um. Inside the 1.0 um halos that leaves
  3.18 um, under the 6.0 um minimum row, so the channels that face two pin
  columns of the register files held no rows. The banks also bunched into
  the west 520 um of the band, so bank 3 sat below port 2.
- Partition: the lane-buffer slots are 18.2 um wide, the channel between two
  lane macros is 9.78 um, and the 2.0 um halos leave 5.78 um, so no row is
  left between the lane buffers (rows in that band only at x 1.08 to
  7.88 um). The lane clock logic and pointer logic that the architecture
  (section 8) puts beside the buffers' pins cannot sit there. Not changed.
- Top: no row west of bank 0 (x 1.08 to 7.6 um of the bank rows), where the
  west-edge pins land. Not changed.

Fix
---

bank_pair_channel_um 5.0 to 8.6 (8.64 um on the grid, 6.64 um of rows
inside the halos). The banks then span 8.2 to 582.1 um, ending before the
keep-out at 591.2 um, and each north bank i overlaps port i's column
(bank 3: 441.1 to 509.9 um, port 3: 478.2 to 626.0 um). No top was run with
the old channels, so this fix has no before figure.

4 Global route of the top
=========================

Layers M2 to M7, a uniform adjustment of 0.25, ten congestion iterations
(thirty had run over 20 minutes without finishing).

Top 1, tool's report::

    Layer  Resource  Demand   Usage   Max H / Max V / Total Overflow
    M2     1485151   449320   30.25%  6 / 0 / 1355
    M3     1803736   476923   26.44%  1 / 8 / 519
    M4     1398620   380411   27.20%  8 / 1 / 5216
    M5     1483201   316978   21.37%  1 / 5 / 452
    M6     1072675   367511   34.26%  7 / 0 / 5593
    M7     1070553    69450    6.49%  1 / 6 / 302
    Total  8313936  2060593   24.78%  24 / 20 / 13437
    Total wirelength: 1328273 um
    GROUTE wns_ps -246.4 tns_ps -6654.7

Top 2, tool's report::

    M2  3904   M3  917   M4  10691   M5  591   M6  8962   M7  417
    Total  8284718  2192740  26.47%  23 / 25 / 25482
    Total wirelength: 1445124 um
    GROUTE wns_ps -302.1 tns_ps -14656.4

Middle band (y 119.5 to 199.7 um), from the congestion report file, summing
the overflow of each listed gcell:

.. list-table::
   :header-rows: 1

   * - Run
     - Gcells, all
     - Overflow, all
     - Gcells, band
     - Overflow, band
   * - top 1
     - 6,800
     - 12,948
     - 6,237
     - 12,217
   * - top 2
     - 10,937
     - 22,991
     - 9,259
     - 20,932

The band fails design review R10 in both runs. The overflow is horizontal
(M4 and M6) and lies at x 200 to 400 um, around banks 5, 2 and 6 (top 1:
4,494 at 250 to 300 um, 2,274 at 300 to 350 um, 4,096 at 350 to 400 um).

Diagnosis
---------

The placer gathers the data crossbar into the middle of the band (cell
density up to 50% in 10 um bins at x 180 to 380 um, against 13% over the
band). Every bank's output then runs to the middle and every column's word
runs back to its port, so a cut through the middle carries both streams,
by estimate up to twice the 1,320 wires that R10 counts for a band with the
columns beside their ports. Spreading the cells (top 2) lengthened the wires by 9%
and raised the overflow; that change was withdrawn. The layer adjustment was
left at 0.25: the overflow is horizontal, M7 is vertical and 6% used, and
lowering the derate on M4 and M6 would hide the shortage rather than remove
it.

Next step, not run: place column c of the data crossbar (its select and
register) in a region at the ``rr_`` pins of port c, and the pointer
tables beside their banks, so that only the bank outputs cross the band.

5 Placed timing of the top
==========================

Ideal clocks, placement parasitics, partition views of run port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Top 1 WNS / TNS (ps)
     - Top 2 WNS / TNS (ps)
   * - core_clk
     - -0.3 / -0.3
     - -1.3 / -1.3
   * - ctl_clk
     - +497.2 / 0
     - +313.1 / 0
   * - lane clocks (worst)
     - +1,056.4 / 0
     - +1,056.4 / 0

Tool's lines: ``PLACE wns_ps -0.3 tns_ps -0.3`` (top 1),
``PLACE wns_ps -1.3 tns_ps -1.3`` (top 2). The one failing endpoint in both
is u_egress_timing.step_less_den, from trim (top 1) or pace_num on ctl_clk
(top 2). core_clk meets -50 ps at placement in both.

Crossbar hops (design review R11), bank output register to egress column
register, worst of each run:

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - End
     - Slack (ps)
   * - top 1
     - bank_data[908] (bank 7)
     - rr_data[396] (column 3)
     - 302.7
   * - top 2
     - bank_data[462] (bank 3)
     - rr_data[78] (column 0)
     - 281.3

Requests from the port pins into the request crossbar registers:

.. list-table::
   :header-rows: 1

   * - Run
     - Path
     - Slack (ps)
   * - top 1
     - u_port3/rq_valid to u_request_crossbar.request_valid[3]
     - 438.2
   * - top 2
     - u_port7/rq_valid to u_request_crossbar.request_valid[7]
     - 403.6

Requests from the request crossbar registers into the bank macros:

.. list-table::
   :header-rows: 1

   * - Run
     - Path
     - Slack (ps)
   * - top 1, placed
     - request_valid[0] to bank 0 pair 1 ren_in
     - 8.2
   * - top 2, placed
     - request_valid[0] to bank 0 pair 0 ren_in
     - 4.6
   * - top 1, global route
     - request_valid[0] to bank 0 pair 1 ren_in
     - -246.4
   * - top 2, global route
     - worst path of the run
     - -302.1

The bank read enable is the top's critical path, not the hop: 17 cells
(two of them buffers) from the request register to the macro, with a long
wire from the middle of the band to bank 0 at the west end. Its two stages
at that wire took 177 ps at placement and 401 ps after the global route of
top 1.

6 Pictures
==========

- tsi_port_place.png: the placed partition (run port). The band of the lane
  buffers shows no rails between the macros.
- tsi_top_place.png: the placed top (top 2). At this scale the standard
  cells do not show; the cell density above was read from the database.

7 Open points
=============

- R10 fails: 13,437 of overflow in the tool's total (top 1); 94% of the
  report's gcell overflow lies in the band.
- The request path into the bank macros goes to -246 ps after global route.
- The partition views come from a partition without scan insertion, while
  top 2 carries scan; the two top runs differ in both netlist and placement.
- The flow files hold density 0.60, which was run only without scan (top 1).
- No clock tree, hold, routed timing or detailed route.
- The lane-buffer channels of the partition and the strip west of bank 0
  hold no rows.

8 Band congestion, second round
===============================

Runs
----

The runs below are at the slow corner, four threads, in build/topfp, with
scan insertion and a density target of 0.60. Their partition views were
written from a partition with scan, which is 155.1 x 119.9 um, so the die
is 660.5 um wide.

.. list-table::
   :header-rows: 1
   :widths: 12 50 18

   * - Run
     - Content
     - Time
   * - top 3
     - each data crossbar column fenced in the free stretch of its own
       port's half of the band, next to its ``rr_`` pins; band 80 um
     - 50 min to global route
   * - top 4
     - no fences; band 90 um
     - 29 min to global route
   * - top 5
     - no fences; band 100 um (die 660.5 x 349.9 um)
     - 23 min to global route
   * - top 6
     - no fences; band 120 um (die 660.5 x 369.9 um)
     - 20 min to global route

Fences
------

A column's fence holds its registers (``rr_data``, ``rr_wptr``,
``rr_valid``, ``rr_error``, ``column_select``, ``column_error``), its clock
gate, and every logic cell that feeds that column alone, about 980 cells
and 155 um2 a column. The fences left a 3.24 um spine free along the
band's middle and a 2.16 um channel down each fence.

Four earlier attempts failed before placement finished, and the fences of
top 3 are what was left:

- With a fence for each bank's logic as well and 45 um wide columns, the
  global placer stopped at the first column (GPL-0301, utilization
  127.2%). It counts the keep-out's placement blockage (1,566 um2 inside
  the core) as fixed area in every fence, wherever the fence lies. Every
  fence's outline must therefore exceed the keep-out by more than its
  cells.
- With wider fences, legalisation failed on 252 cells, 147 of them tie
  cells at the ``wmask_in`` pins of bank 0, which the placer puts inside the
  bank's fence without joining them to it.
- With a free strip along each macro's pin edge, it failed on 151 cells:
  repair buffers, and the ``cfg_bridge`` answer registers of port 7, whose
  part of the band was fenced almost entirely.
- With each bank and its column in one fence, it failed on a pointer-table
  register of bank 7 (DPL-0017).

Results
-------

The tool's overflow by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Top 2
     - Top 3
     - Top 4
     - Top 5
     - Top 6
   * - M2
     - 3,904
     - 8,267
     - 281
     - 32
     - 0
   * - M3
     - 917
     - 2,511
     - 118
     - 35
     - 0
   * - M4
     - 10,691
     - 27,796
     - 1,124
     - 90
     - 0
   * - M5
     - 591
     - 2,328
     - 139
     - 23
     - 0
   * - M6
     - 8,962
     - 18,807
     - 1,876
     - 137
     - 0
   * - M7
     - 417
     - 1,607
     - 88
     - 21
     - 0
   * - Total
     - 25,482
     - 61,316
     - 3,626
     - 338
     - 0

The band's overflow is summed over the listed gcells of the congestion
report, and the slacks are at the slow corner with ideal clocks. The hop
runs from a bank output register to a column register, and the request
path from a request crossbar register into a bank macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 2
     - Top 3
     - Top 4
     - Top 5
     - Top 6
   * - band (y, um)
     - 119.5 to 199.7
     - 124.2 to 203.0
     - 124.2 to 213.8
     - 124.2 to 224.6
     - 124.2 to 244.1
   * - band overflow
     - 20,932
     - 28,086
     - 3,544
     - 315
     - 0 (no report written)
   * - wirelength (um)
     - 1,445,124
     - 1,942,021
     - 1,394,860
     - 1,345,994
     - 1,275,678
   * - placed WNS (ps)
     - -1.3
     - +0.4
     - -0.2
     - +1.9
     - +0.5
   * - GROUTE WNS / TNS (ps)
     - -302.1 / -14,656
     - -362.2 / -52,484
     - -302.9 / -13,663
     - -161.1 / -4,080
     - -64.6 / -554
   * - hop, placed / global route (ps)
     - 281.3 / not measured
     - 167.8 / -334.2
     - 292.1 / -45.6
     - 278.6 / -21.6
     - 263.8 / +250.0
   * - request into macro, placed / global route (ps)
     - 4.6 / not measured
     - 10.7 / -221.5
     - 62.7 / -194.2
     - 53.7 / -161.1
     - 39.0 / -47.3

Diagnosis
---------

With each column at its port, every bank output reaches columns at both
ends of the band, so every vertical cut between the first and the last
column carries all eight 138-bit outputs. Wirelength rose by a third, and
the horizontal overflow spread evenly over the whole band, 1,300 to 1,800
for each 5 um of height::

    band by 50 um in x: 100: 1446, 150: 2624, 200: 5993, 250: 4267,
                        300: 1737, 350: 5771, 400: 3776, 500: 2155

A column gathered in the middle costs the same 1,104 wires at the middle
cut but fewer elsewhere, so the fences were withdrawn. Top 4 keeps the
placer's crossbar in the middle and adds 10 um of band, about 160 M4 and
120 M6 tracks at every cut after the derate. Its overflow is left at two
spots, both in the crossbar::

    band by 50 um in x: 200: 78, 250: 1310, 300: 173, 350: 1929, 400: 54
    M4  1124   M6  1876   Max H 6

Shared over the hot 100 um of x, that is about 20 tracks for each cut.
Top 5 adds another 10 um, and 315 of overflow is still left at the same
two spots::

    band by 50 um in x: 200: 2, 250: 113, 300: 18, 350: 182
    M4  90   M6  137   Max H 4

Top 6 has the band of 120 um that the specification now gives (section
11.5) and routes globally without overflow on any layer, so the tool
wrote no congestion report for it. M8 was not opened: the top's sign-off
limits fix M7 as the top routing layer. The settings keep the band at
120 um.

The worst path of top 6 at global route is the scan path from
``u_port3/scan_out[3]`` to ``u_port4/scan_in[3]`` (-64.6 ps), which crosses
the die from the north-east to the south-west partition. Behind it come
``u_cfg_bridge.access_port[1]`` to ``bridge_rdata[24]`` (-48.6 ps) and
``request_bank[6]`` to bank 7's ``raddr_in[2]`` (-47.3 ps). In top 5 the
worst was ``request_bank[7]`` to the ``raddr_in`` pins of bank 7
(-161.1 ps): the request crossbar sits in the middle of the band, and
after its nine logic cells the wire to bank 7 takes 248 ps behind a BUFx3
and 154 ps more into the macro. In top 4 it was ``trim_port_used[0]`` to
``u_egress_timing.fill_used[0]`` (-302.9 ps), the select of one port's tx
fill out of registers that sit at all eight ports, and in top 3 the same
scan path as in top 6 (-362.2 ps).

Open points
-----------

- R10 passes at a band of 120 um (top 6), half as high again as planned;
  the die is 369.9 um high.
- At global route only the scan path between ports 3 and 4 misses -50 ps
  (-64.6 ps). The chain runs through the ports in order, so it crosses the
  die once.
- A band of 100 um left 315 of overflow at the crossbar; the heights
  between 100 and 120 um were not run.
- Top 4 to 6 differ from top 2 in density target (0.60 against 0.40) and
  partition views as well as in band height.
- Hold, the clock tree and detailed routing were not looked at in these
  runs.

9 core_clk trunk
================

Structure
---------

The partitions take ``core_clk`` from the pin, ahead of the top's test clock
mux, while the top's registers and banks take it behind the mux, so the
trunk is built twice along the band's middle, once on each side of the
mux. Each is a tree on one line: a root at the west edge, a node midway
between the four columns, a node for each half and a tap at each column.
Every tap therefore sees the same wire and the same six stages of
BUFx12f (repeats every 110 um at most). The partition taps drive the
``core_clk`` pins of the ports north and south of them. The top taps take
the clock gates nearest to them directly and the other registers through
one stage of padding, and the tree builder builds the rest from the tap
nets and the gated nets below them. The top trunk starts two stages later
than the partitions' one. ``ctl_clk`` runs through 13 stages beside the
AXI registers. Each SRAM clock pin is hung on the nearest leaf of the
register tree that has no other SRAM pin.

Test
----

The test used the placement of top 4, one slow corner, placement
parasitics with clock wires at M5's resistance, and the tree builder with
BUFx4, BUFx8 and BUFx12f and sink clustering. Latencies are rise arrivals
from the clock pin, in ps.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min
     - Max
   * - ``u_portN/core_clk`` (all eight)
     - 8
     - 111.1
     - 111.1
   * - partition registers (pin plus the views' 250)
     - 
     - 361.1
     - 361.1
   * - top registers behind clock gates
     - 6,264
     - 306.7
     - 398.2
   * - other top registers
     - 1,147
     - 293.7
     - 424.3
   * - SRAM clock pins (one a macro)
     - 48
     - 293.7
     - 424.3
   * - ``ctl_clk`` registers
     - 332
     - 334.2
     - 334.9

The pin latency is within the 330 ps budget and the partitions' registers
within 600 ps. The top's registers spread over 131 ps, against 100 ps of
skew, and the partitions sit inside that range. The tree builder does not
balance the gated against the plain branches, and the latest plain
register (``request_addr[1]``, 424.3 ps) shares its leaf with an SRAM clock
pin of 25 fF. On the placement of top 6 (band 120 um) the pins read
111.1 ps again, the top's registers 291.5 to 419.9 ps and the ``ctl_clk``
registers 333.9 to 334.9 ps.

The padding was set from these runs of the same placement:

.. list-table::
   :header-rows: 1

   * - Variant
     - Gated (ps)
     - Plain (ps)
     - SRAM (ps)
   * - SRAM pins to nearest leaf, any number, two padding stages
     - 327 to 394
     - 323 to 531
     - 323 to 531
   * - one SRAM pin a leaf, no padding
     - 308 to 395
     - 259 to 333
     - 259 to 333
   * - one SRAM pin a leaf, one padding stage
     - 307 to 398
     - 294 to 424
     - 294 to 424
   * - as above, then the flow's gate balancing
     - 368 to 442
     - 293 to 405
     - 293 to 405

The first row was timed on the placement of top 3. The gate balancing,
written for the partition, added 866 buffers and widened the spread to
149 ps, so it should be left out at the top.

Before any repair, with the SDC read again after the tree, setup on the
placement of top 4 was at -83.6 ps (a scan lockup latch into an AXI
register) and -64.7 ps (``request_valid[1]`` into bank 0's read enable).
Hold was at -238.4 ps on 3,404 endpoints, mostly scan inputs, and
-223.9 ps from ``u_cfg_bridge.request_addr`` to ``cfg_addr``. On top 6 the
same figures were -75.1 ps of setup and -227.5 ps of hold on 3,676
endpoints.

Open points
-----------

- Top skew is 131 ps (128 ps on top 6) against 100 ps.
- The test ran at the slow corner only; the fast corner and routed clock
  wires were not looked at.
- The partitions' own tree is taken from their views (250 ps), not
  measured.
