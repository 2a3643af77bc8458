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
