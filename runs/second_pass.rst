.. ============================================================================
.. second_pass.rst: both levels from a clean build to GDS and sign-off
.. ============================================================================

===============================================
First full pass, second round: GDS and sign-off
===============================================

1 Runs
======

Both levels were built from an empty build folder on 2026-12-25, from the
commits named below. Each stage ran once, as its make target, unless the
table says otherwise. Figures are the tools' own lines.

.. list-table::
   :header-rows: 1
   :widths: 14 46 26

   * - Run
     - Content
     - Outcome
   * - port 5
     - tsi_port, commit 5ed8fd8: synthesis to GDS and views, eight threads;
       padding of one site, M2 and M3 route reserve 0.5 and 0.4, two
       detailed passes
     - routed with 2,007 markers; GDS and views; whole sign-off run
       (section 5)
   * - top 5
     - tsi_top, commit 5ed8fd8, against tsi_port's early views (LEF and a
       Liberty view at each corner, from port 5's placement, one session
       each: ``make abstract-views``); seven threads; density 0.35, flat
       route reserve 0.25, repair with a second global route, one detailed
       pass
     - routed with 23,109 markers after one pass; GDS; whole sign-off
       run (section 5)

The top is built against the partition's early views so that both levels
route at the same time; its sign-off run reads the partition's final views.
``make signoff`` builds the top against the final views instead. The outline
and pins of the two LEF views are the same, since the floorplan fixes them.

Stage times of port 5 (eight threads): synthesis 48 s, floorplan and power
grid 1 min, placement with scan stitching 5 min, clock tree 8 min, global
route with repair 8 min, detailed route 88 minutes of router time for two passes (second run,
section 2), finish, GDS and views 5 minutes. The top took 64 minutes for
its one detailed pass on seven threads.

2 Log files of the detailed router
==================================

On this machine the router's log file (``-log``) is written in blocks of
4 KB: the detailed route's log of port 5 stood at "Completing 10%" for half
an hour while its standard output, read later, had reached 80% of the first
pass with 8,522 markers after 34 minutes. That run was stopped as stalled
and started again, which cost about 35 minutes. Progress is read from the
standard output copy (``build/logs``), not from the log file.

3 Clock trees
=============

The figures are the clock-tree stage's own reports (SS, propagated clocks,
placement parasitics), read after the tree and its hold repair.

======================  ==========================  ==========================
Clock                   tsi_port (port 5)           tsi_top (top 5)
======================  ==========================  ==========================
core_clk latency        195.5 to 496.2 ps           349.2 to 937.2 ps (the
                                                    latest is an SRAM clock
                                                    pin)
core_clk setup skew     177.6 ps                    519.5 ps (a top register
                                                    against a partition pin)
rx0_clk latency         83.0 to 198.6 ps
ctl_clk setup skew                                  83.8 ps
hold buffers            4,643 (tree), 688 (route)   418 (tree), 142 (route)
======================  ==========================  ==========================

In tsi_port the balance step took five rounds and 991 buffers, but the
registers still spread from 195 to 496 ps: where port 3 (without padding)
held 384 to 447 ps, the padded placement moves the leaves apart and the
step does not bring the early branches up to the latest. At the top the
SRAM clock pins are now hung on leaves shortest pair first; 96 pins went
on 96 of 195 leaves, but the last pairs reach leaves up to 266.2 um away
(``TRUNK SRAM clock pins at most 266.2 um from their leaf driver``), and
the top's own registers come late against the partitions' pins: the worst
setup path after finish starts at a configuration register clocked at
687 ps and ends at u_port7's core_clk pin at 287 ps.

4 Routing
=========

Global route left no overflow at either level.

===========  ============================  ============================
Layer use    tsi_port (port 5)             tsi_top (top 5)
===========  ============================  ============================
M2           50.9%                         22.2%
M3           49.4%                         16.5%
M4           32.4%                         21.6%
M5           16.9%                         12.1%
M6           16.7%                         28.0%
M7                                         3.1%
===========  ============================  ============================

=====================================  ==================  ==================
Stage figure (SS and FF)               tsi_port            tsi_top
=====================================  ==================  ==================
setup / hold after the tree (ps)       +2.6 / -20.2        -25.7 / -26.2
setup / hold at global route (ps)      -39.6 / -25.0       -154.2 / -70.6
setup / hold after repair (ps)         +1.1 / +1.5         -469.9 / -20.8
markers after pass 0                   15,408 (51 min)     23,109 (64 min)
markers after pass 1                   2,007               (not run)
setup / hold after finish (ps)         +18.7 / -5.7        -418.0 / -33.2
=====================================  ==================  ==================

The partition's markers fell from 15,408 to 2,007 in the second pass; of
those left, 447 are end-of-line keep-out and 233 rechecks on M2, and
367 metal spacing on M3. The top's single pass left most of its markers
on M2 (6,447 end-of-line keep-out, 2,191 rechecks, 2,053 shorts). At the top
the repair after global route made setup worse (-154.2 to -469.9 ps): the
failing paths are the configuration bus into the partitions. On the
worst one, the net from the top's last buffer to u_port7's cfg_addr[2] pin
takes 935 ps after finish (the pin's capacitance in the partition's view is
0.85 fF, so the delay is the wire's), and the top's launching register is
clocked 400 ps later than the partition's clock pin.

5 Sign-off
==========

``signoff run signoff/tsi_port.toml -j 8`` (about 90 minutes) and
``signoff run signoff/tsi_top.toml -j 7`` ran whole on port 5 and top 5,
side by side, in both modes (func and shift). The table gives each check's line. A check
marked FAIL whose only failing item was a pending row that nothing failed
under now has its row removed from the pending list; such checks passed on
their own items.

The lines of the two runs (check, state, items passed). The top's run had
not ended when this pass landed: after about two hours its DRC had
finished 180 of 657 windows and its mutants were running, so the top's
routing line is in and its drc, mutants, levels, goals, faults and record
lines, and its verdict, are not.

===========  ==========================  ==========================
Check        tsi_port (port 5)           tsi_top (top 5)
===========  ==========================  ==========================
lock         PASS 2 of 2 items passed    PASS 2 of 2 items passed
rebuilt      N/A                         N/A
frozen       N/A                         N/A
antenna      FAIL 0 of 1 items passed    FAIL 0 of 1 items passed
placement    FAIL 4 of 5 items passed    FAIL 4 of 5 items passed
size         PASS 2 of 2 items passed    PASS 2 of 2 items passed
structure    OPEN 5 of 7 items passed    OPEN 6 of 7 items passed
grid         FAIL 7 of 8 items passed    FAIL 7 of 8 items passed
design       PASS 14 of 14 items passed  PASS 14 of 14 items passed
crossings    OPEN 1 of 2 items passed    OPEN 1 of 2 items passed
parasitics   FAIL 3 of 4 items passed    FAIL 3 of 4 items passed
electrical   OPEN 7 of 13 items passed   OPEN 7 of 13 items passed
corners      FAIL 11 of 12 items passed  FAIL 11 of 12 items passed
slack        OPEN 35 of 42 items passed  OPEN 31 of 42 items passed
lvs          OPEN 6 of 7 items passed    OPEN 1 of 3 items passed
macros       FAIL 7 of 8 items passed    OPEN 10 of 11 items passed
equiv        FAIL 6 of 7 items passed    FAIL 6 of 7 items passed
exceptions   PASS 3 of 3 items passed    PASS 3 of 3 items passed
clocks       OPEN 23 of 25 items passed  OPEN 9 of 13 items passed
constrained  PASS 19 of 19 items passed  FAIL 13 of 19 items passed
sdc          PASS 28 of 28 items passed  PASS 64 of 64 items passed
coverage     PASS 4 of 4 items passed    PASS 4 of 4 items passed
bench        PASS 19 of 19 items passed  PASS 55 of 55 items passed
routing      OPEN 4 of 28 items passed   OPEN 3 of 39 items passed
drc          OPEN 3 of 8 items passed    still running at landing
power        FAIL 8 of 9 items passed    FAIL 44 of 45 items passed
ir           OPEN 0 of 2 items passed    OPEN 0 of 2 items passed
gatesim      FAIL 20 of 21 items passed  FAIL 20 of 21 items passed
rtl          FAIL 6 of 7 items passed    FAIL 6 of 7 items passed
mutants      PASS 2 of 2 items passed    still running at landing
levels       FAIL 0 of 1 items passed    still running at landing
goals        N/A                         still running at landing
faults       N/A                         still running at landing
record       OPEN 0 of 1 items passed    still running at landing
verdict      SIGNOFF FAIL                still running at landing
===========  ==========================  ==========================

Of the FAIL lines of tsi_port, every one fails only on a pending row under
which nothing failed (antenna, placement, grid, parasitics, corners,
macros, equiv, power, gatesim, rtl, levels): those rows were written before
any whole run, and are now removed, so these checks passed on their own
items. The same holds at the top for antenna, placement, grid, parasitics,
corners, equiv, power, gatesim and rtl; the top's constrained check fails
on its own items (below). tsi_port's record check wants a row in
runs/signoff.csv from a run made with ``--record``; neither run was.

Figures of the partition's run: 49,998 placed cells at 60.0% of the core,
347,380 um of wire, 1,338 router markers as sign-off reads them, 57 DRC
faults, setup slack +18.7 ps (func, SS), hold -2.0 ps (func, SS) and
-84.5 ps (shift, SS), 76.2 mW in the workload, IR drop 1.63%, mutants
caught 86.7% (85.0% of control), line and branch coverage 100%.

The top's GDS check found the four mirrored partitions one partition height
below their place: the GDS merge gave KLayout the partition's LEF by a
relative path, which KLayout reads from the DEF's folder; not finding it,
it made an empty dummy macro, and the FS orientation then had no height to
shift by. The merge now passes the full path and stops when the LEF is
missing (it was run once with a missing partition LEF and stopped with
exit 1). A merge with the fix, outside the sign-off run's folder, puts all
eight partitions inside the die; the top's whole run was not repeated on
it.

The top was built against the partition's early views. Its macros check
finds 12 differences between the final LEF and the one the layout was made
with (obstructions on the threshold-voltage and other layers of the final
view), and its constrained check finds the final view's scan_clk and
shift-mode clock pins unclocked by the top's SDC. ``make signoff`` builds
the top against the final views.

6 Own checks
============

The own checks ran on the finished databases and on the whole runs'
netlists and parasitics (``make flat-timing gray-bus clock-tree ir-drop
check-channels``, ``make four-state``, ``scripts/slvt_share.tcl`` on each
final database). Their lines:

===============================  ===========================================  ======
Check                            Line                                         Result
===============================  ===========================================  ======
flat timing, func, SS            setup WNS -604.9 ps, hold WNS -2.0 ps        FAIL
flat timing, func, FF            setup WNS -384.3 ps, hold WNS -30.2 ps       FAIL
flat timing, shift, SS           setup +191.0 ps, hold WNS -290.3 ps          FAIL
flat timing, shift, FF           setup +380.1 ps, hold WNS -289.4 ps          FAIL
Gray buses, SS                   128 buses; worst 864.1 ps to the first       FAIL
                                 stage (at most 800); spread 84.6 ps
                                 (at most 150)
core_clk through the hierarchy,  920.0 ps insertion over 85,490 registers     FAIL
SS                               (at most 600), 336.1 ps skew (at most 100)
lane and tx clocks, SS           40 clocks, worst 182.6 ps from the           PASS
                                 partition pin, 34.8 ps skew
IR drop, tsi_port                0.989% VDD, 0.897% VSS (share 1.0%)          PASS
IR drop, tsi_top                 5.715% VDD, 5.683% VSS (share 1.5%); with    FAIL
                                 the partition 6.70% and 6.58% (2.5%)
utilization and channels         50.9% netlist, 53.4% with added cells;       PASS
                                 18 channels of 4.32 to 9.94 um
SLVT share                       2.11% (tsi_port), 0.96% (tsi_top)            PASS
four-state reset                 0 unknown of 401 samples                     PASS
===============================  ===========================================  ======

The flat setup miss is the top's configuration bus (section 4); flat hold
in the shift mode misses on the scan paths, which neither level's flow
repairs in that mode. The Gray-bus delay is the endpoint's arrival in
the flat run; whether that arrival holds the launching register's clock
latency (195 to 496 ps in tsi_port) as well as the data path was not
checked in this pass, so the 864.1 ps is not yet read as a data-path miss.
The IR figures use an input activity of 0.2; the sign-off run's ir check,
with the workload's power, gives tsi_port 1.63% and tsi_top 6.80%.

At FF the Gray buses pass (worst 528.1 ps, spread 41.1 ps), core_clk
through the hierarchy fails with 627.9 ps insertion and 249.6 ps skew, and
the lane and tx clocks pass (worst 103.9 ps, 22.3 ps skew).
