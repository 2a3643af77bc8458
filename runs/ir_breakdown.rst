.. ============================================================================
.. ir_breakdown.rst: static IR drop of both levels by layer
.. ============================================================================

=========================================
Static IR drop by layer: port 5 and top 6
=========================================

1 Runs
======

The table below lists the runs. Each reads the workload's instance power
from the whole sign-off run of its level (``power/instances.tsv``, TT),
adds ``macro_mw`` to each register file, and gives every partition at the
top its own run's 76.2 mW. Layer resistances are the kit's sheet and cut
values as sign-off applies them (section 2). ``make ir-breakdown`` repeats
the breakdown of both levels on the final databases.

.. list-table::
   :header-rows: 1
   :widths: 14 50 22

   * - Run
     - Content
     - Outcome
   * - port 5
     - ``scripts/ir_breakdown.tcl`` on port 5's final.odb, fed over its
       22 M6 pin shapes a rail, then ``scripts/ir_breakdown.py`` on each rail
     - section 3
   * - port 5, grid variants
     - grid rebuilt by pdngen on a copy of final.odb (supply wires and
       pins removed first), same power and sources
     - section 4
   * - top 6
     - the same on top 6's final.odb, fed at the points of the top's
       sign-off ``[power]`` table
     - section 5
   * - top 6, grid variants
     - grid rebuilt on a copy of top 6 (from final.def), bump points
       generated again by ``scripts/bump_sources.tcl`` on each new grid
     - section 6

2 Method
========

``scripts/ir_breakdown.tcl`` sets the instance power and writes each
rail's resistive network with ``write_pg_spice``. ``scripts/ir_breakdown.py``
solves that network (conjugate gradient, numpy only) and starts from the
worst sink. At each node it steps to the neighbour that sends the most
current into it, until it reaches a source. Every step's drop is booked to
its layer or via, so that the rows of a breakdown add up to the total
exactly.

The resistances are those of the kit in ohms a square or a cut. The
routing layers are M1 1.268, M2 0.832, M3 0.654, M4 0.487, M5 0.463,
M6 0.380 and M7 to M9 0.401. The cuts are V1 to V3 17.2, V4 and V5 11.8,
V6 and V7 8.2, and V8 6.3.

On port 5 the network reads 11.39 mV (1.63%) on VDD and 10.34 mV (1.48%) on
VSS, the sign-off figures to within 10 uV. Sign-off turns each point of
the top's ``[power]`` table into a pin box. Here each point is a 0.4 um
source square (``analyze_power_grid -vsrc``), which holds one node. On top
5 that read 9.30% and 9.93%, against sign-off's 9.34% and 9.71%. Squares
of the strap's width (1.6 um) take in nearby via nodes and read 8.68% and
9.65%.

PSM ties each macro's current to one node at the centre of every pin
shape, and these nodes are joined to one another by near-zero resistors.
This holds for a register file (its M4 rails) and for a partition at the
top (its M6 straps). The model has two results that the layout alone does
not explain. A register file draws all its current at mid-width of each
rail. A partition draws its whole 108.9 mA a rail at its centre column of
M6, and acts as an ideal conductor between its pin shapes.

3 Port 5
========

Its worst pin is the demapper's context register file
(u_ingress.u_demapper.u_context.u_macro, 43.492, 22.560 um). The table
below follows its dominant path from the source to the pin.

=====================================  ======  ======  ======  ======
Segment                                VDD mV  VDD %   VSS mV  VSS %
=====================================  ======  ======  ======  ======
M6 straps (the pins, ideal)            0.000   0.000   0.000   0.000
V5, M5 to M6                           1.467   0.210   1.445   0.206
V4, M5 onto the file's M4 rails        4.724   0.675   4.594   0.656
M4 rails of the file                   5.199   0.743   4.298   0.614
total                                  11.389  1.627   10.337  1.477
=====================================  ======  ======  ======  ======

Only one VDD strap crossed this file, at x = 44.772 um. The core strap at
its west edge (39.312 um) overlaps the rails by 24 nm, and pdngen placed no
via there (18 PDN-0110 warnings in pdn.log). The file's 10.0 mA went through
18 vias of two cuts, after 1.28 um of 96 nm rail from the centre. The other
nine files had one or two straps and read 5.7 to 8.8 mV.

The worst standard cell (clkbuf_leaf_137_clk_regs, 112.374, 33.210 um, at
the west edge of the egress context's halo) read 3.95 mV (0.565%). Two
thirds of that was its 18 nm M2 rail, which is fed from one side only:

==========  ======  ======
Segment     VDD mV  VSS mV
==========  ======  ======
V5          0.080   0.083
M5          0.263   0.274
V4          0.261   0.272
V3          0.381   0.397
V2          0.254   0.264
M2          2.630   2.595
V1          0.085   0.163
total       3.953   4.047
==========  ======  ======

4 Port 5 grid variants
======================

Each variant adds M5 straps and an M5 to M6 connect to the ``sram`` macro
grid. pdngen then removes the core M5 straps over each file and its halo.
The first strap stands 0.94 um from the file's west edge, clear of its
signal pins. Check_power_grid passed on both rails, and the PDN-0110
warnings were gone.

=========================  ===============  ===============  ============  ==========
Variant                    VDD              VSS              Files         M5 tracks
=========================  ===============  ===============  ============  ==========
present grid               11.39 mV 1.627%  10.34 mV 1.477%  5.7-11.4 mV   8-16
file straps, 1.08 um       3.95 mV 0.565%   4.05 mV 0.578%   2.06-2.65 mV  56
file straps, 2.16 um       4.15 mV 0.592%   4.07 mV 0.582%   3.23-4.15 mV  32
=========================  ===============  ===============  ============  ==========

"M5 tracks" counts the tracks at the 48 nm pitch (174 over a file) that
the straps deny a minimum-width wire. The new vias land on the files' own
M4 pins, so no track on M2, M3, M4 or M6 is taken. In the final database
the signals use at most 29 M5 tracks over any file. With straps at 1.08 um
the worst point is a standard cell, and a file reaches the 1% share only
at about 18 mW. The variant at 1.08 um went into flow/pdn.tcl at commit
f3fdac4.

5 Top 6
=======

The worst pin was u_port5 on both rails, at its centre column (247.752 um).
The table below follows the dominant path from a feed point to the pin.

=======================================  ======  ======  ======  ======
Segment                                  VDD mV  VDD %   VSS mV  VSS %
=======================================  ======  ======  ======  ======
feed point on M9 (ideal)                 0.00    0.00    0.00    0.00
M9                                       0.00    0.00    3.94    0.56
V8, M8 to M9                             1.82    0.26    0.84    0.12
M8, 10 to 13 um along one strap          36.34   5.19    37.13   5.31
V7, M7 to M8                             0.76    0.11    0.69    0.10
M7                                       4.40    0.63    1.29    0.18
V6, onto the partition's pins            0.81    0.12    1.27    0.18
partition's M6 pin, centre to V6         20.78   2.97    24.42   3.49
total                                    64.90   9.27    69.58   9.94
=======================================  ======  ======  ======  ======

Two causes add up here. The M8 and M9 mesh was 1.6 um straps at a 21.6 um
pitch a rail, about 5.4 ohm a square in each direction. Each bump fed one
M9 strap, since 63 of 72 sites a rail landed (308 points). The partition's
lumped current then crossed 2.7 um of 0.288 um M6 to the nearest M7 strap,
at 5 mA a strap.

The bump table of ``scripts/bump_sources.tcl`` already gives points every
4 um on each strap under a 16 um pad, not one point a bump. The project's
own check (``scripts/ir_drop.tcl``) read 5.70% on top 6. Three things lower
it. It takes its resistances from set_layer_rc, and sign-off does not. Its
input activity is 0.2 (46.9 mW a partition). It counts each register file
at only 1.5 or 2.0 mW, where sign-off adds that to the file's Liberty power.

6 Top 6 grid variants
=====================

The variants below were rebuilt on a copy of top 6, with bump points from
``scripts/bump_sources.tcl`` on each new grid. "Split pins" means that the
partition's LEF gives each M6 supply strap as 14 abutting rectangles in
place of one. The metal is the same, so the partition's own check is
unchanged, but PSM then spreads each partition's current over 308 nodes a
rail.

=====  ==================================================  ======  ======  ======================================
Run    Grid                                                Pins    VDD     VSS     Worst point
=====  ==================================================  ======  ======  ======================================
top 6  present                                             whole   9.27%   9.94%   u_port5, M8 56% and M6 pin 32%
t1     M8, M9 1.8 um, 1.0 spacing, 5.6 pitch, file straps  whole   3.62%   3.58%   u_port4, M6 pin 21.4 of 25.3 mV
t3     present                                             split   6.95%   5.75%   bank file, M7 18.2 mV and M8 6.4 mV
t4     as t1                                               split   1.72%   1.83%   bank files, 12.0 and 12.8 mV
t5     f3fdac4, M7 2.7, M8 and M9 1.6 um at 5.4, files     whole   2.13%   1.96%   u_port4, M8 6.8 mV and M6 pin 4.4 mV
t6     f3fdac4                                             split   1.29%   1.04%   west bank file, M7 3.8 of 9.0 mV
=====  ==================================================  ======  ======  ======================================

Runs t1, t3 and t4 used 1.6 um source squares. At these mesh densities
that costs little. t5 read 2.07% and 1.92% that way, and t6 read 1.27%
and 1.02%. The breakdown of t5's worst pin is from the 1.6 um run. The bump
table of t5 is byte for byte the committed one.

With t6 the partitions' pins read at most 1.90 mV (0.27%), so a partition
sums to about 0.85% with its own drop. Standard cells read at most 7.04 and
7.25 mV. The worst VDD point is g_bank[0]'s west file at x = 12.4 um, west
of the first bump column (30.26 um). Its 9.04 mV breaks down as M4 rail
1.22, V4 0.56, M5 0.30, V5 0.32, M6 1.49, V6 0.77, M7 3.78, V7 0.09, M8 0.38
and V8 0.14 mV. The median bank file reads 6.21 mV. The grid of f3fdac4
passes the top's 1.5% only with split pins.

The committed M7 at 2.7 um takes about half of the M7 tracks, where top 6's
global route used 3% of M7. M8 and M9 carry no signal at the top. The
file straps take 56 of the 174 M5 tracks over a bank, where top 6's signals
use 7 to 82. Split pins change no metal. The partition's BPins must be
split after pdngen, so that its LEF, its layout and the top's view agree.

7 Not checked
=============

No variant was routed or checked for DRC. The grids above M6 use
pdngen's default via arrays, apart from the existing cut pitches. No top
was built from a partition abstract with split pins. The top runs used
port 5's LEF with each M6 supply rectangle cut in 14. Sign-off itself did
not run on any variant. The workload power is that of port 5's and top 5's
sign-off runs. Top 6 lacks 0.65 mW of top 5's rows, and 148,995 of its
instances (fill, taps and the like) carry no power.
