Detailed routing in two parts, and the south row's doors
========================================================

1. Route in two parts
---------------------

The detailed route of the stage of cf2e6c1 took 4 h 38 min for its first nine
iterations and still left 11,126 violations (run record of the second
detailed route, section 2), so one run of it to the end does not fit in a
working session. The route stage now stops after iteration 5 of the router
and saves its wires with the markers left (``flow/pre_detail_route.tcl``).
The repair stage (``flow/eco.tcl``) reads those wires, repairs timing, and
lets the router go on from them for iterations 0 to 3 of its schedule. Each
part is a stage of its own, with its own hash, so a change to the repair
stage does not route the design again from the start. The markers left after
the repair stage are reported and stay open.

The router keeps the wires it finds. On the flow's small example design
(``gcd``) in the same kit, one net's wires were removed from a routed
database and the router was run for one iteration: 428 of its 430 nets kept
their wires exactly, the removed net was routed again, and the two nets of
the clock changed. A second run of the router on a database saved after its
first iteration (119 violations) held 120 violations through its iterations
0 to 2, left 1 after iteration 3 and none after iteration 4, where the route
in one piece had gone 119, 54, 63 and none in iterations 0 to 3. The early
iterations of a second part thus gain little, and their cost on the chip is
not known yet.

2. Extraction and the router
----------------------------

The repair stage had run only on a stand-in database without wires. On the
routed example design it stopped in its detailed route with DRT-1010
("Unsupported non-orthogonal wire") on five nets of output ports, none of
which the repair had touched. Running the router at points along the script
showed the cause: the wires were still accepted after the database, the
constraints and the guides were read, and rejected after the extraction of
the routed timing. Extraction leaves wires that the router cannot read.

The routed database is therefore extracted by a run of its own before the
repair stage (``scripts/layout/extract.tcl``, the layout checks' extraction),
and the stage reads its slow and fast SPEF files. It extracts again only
after its result is saved, for the report after repair. The corner factors
(1.11 and 0.89) are now in one file, ``scripts/layout/rc_corners.tcl``, read
by both scripts. On the example design the stage then ran to its end:

==============================  ===============  ===============
Figure, example design          Before repair    After repair
==============================  ===============  ===============
Setup, worst and total (ns)     -0.816, -22.410  -0.378, -10.316
Hold, worst (ns)                +0.200           +0.200
Buffers added, cells resized    20, 48
Nets redrawn                    94
Router, iterations 0 to 3       100, 76, 79, 0 violations
Nets over the antenna ratio     0
==============================  ===============  ===============

3. Where the markers stay
-------------------------

The marker report of iteration 5 of the route of cf2e6c1
(``5_route_drc.rpt-5.rpt``) holds 17,022 markers, 84% of them on Metal2
(7,889 shorts and 6,462 spacing markers) and 1,444 on Metal3. TopMetal1
holds only 26, so its markers of the first iteration (11,922) are cleared by
the router's own iterations and do not explain the slow end of the route.
Ten bins of 200 um hold 57% of the markers. Three of the five worst bins
of 25 um lie side by side at the north-west corner of ``u_obj4`` (x 1,050 to
1,125 um, y 900 to 925 um, 680 markers), one at the north end of the column
east of the converter (x 850 um, y 1,900 um, 188 markers), and the others in
the east of the middle band (x 2,050 to 2,375 um, y 1,450 to 1,650 um, 125 to
174 markers each). The column window of the
placement (x 806 to 1,210 um, y 860 to 1,910 um) holds 26.7% of them
(``scripts/layout/marker_map.py``).

The worst bins are not the densest in pins or cells. Over the 5,493 bins of
25 um with cells, the markers follow the signal pins per bin only weakly
(correlation 0.15), and the three worst bins hold 62 to 91 pins against a
mean of 81, with cells over 47% to 63% of their area. They follow the nets'
guides as weakly (0.20 on Metal2 to 0.23 on Metal4), but the worst bin holds
87 nets' guides on Metal5, where the 95th percentile is 57.

Row S2 (``u_obj4`` and ``u_rec``, pins down into the south channel) runs from
x 1,131 um to the core's east edge at 2,721 um, so the nets between the
south band and the rest of the core cross it through two openings: west of
``u_obj4`` (x 365 to 1,131 um) and the 120 um gap between the two SRAMs.
Counted from the guides on the vertical layers (Metal2, Metal4 and
TopMetal1) along the line y = 880 um, 3,136 nets cross, about 370 for every
100 um west of ``u_obj4`` and 460 in the 120 um gap, against about 15 over
each 100 um of the SRAMs. Both openings thus carry about 3.5 to 3.8 nets per
um, near the vertical tracks that the router has there after the Metal2
adjustment and the grid. The worst bin stands where those nets turn east
above the corner of ``u_obj4``.

4. A trial of row S2 turned and of the TopMetal1 pitch
------------------------------------------------------

Two floorplan changes were tried in a scratch flow, on two threads, from
the synthesized netlist of the main flow. Row S2 was turned to MX, pins up,
so that the cells of ``u_obj4`` and ``u_rec`` stand north of the row and
their nets no longer cross it, and the TopMetal1 tracks were set 3.28 um
apart (section 3 of the run record of the second detailed route). Placement,
tree and the first global route of the stage were compared with the main
flow (the stage of cf2e6c1), and a global route alone of the trial's tree
database with the TopMetal1 tracks set back to 2.28 um separates the two
changes:

==============================  ===========  =============  ==============
Figure                          Main flow    S2 turned,     S2 turned,
                                             3.28 um        2.28 um
==============================  ===========  =============  ==============
HPWL after placement            11.234 m     11.196 m       same placement
RUDY, 99th percentile and peak  10.29, 13.66 10.52, 14.16   same placement
Setup after the tree            -0.24 ns     -0.80 ns       same tree
TopMetal1 capacity (units)      281,296      191,038        281,296
TopMetal1 demand (units)        86,012       41,557         88,074
First route, rounds             23 to none   40, 8 left     about 23 to
                                                            none
First route, wire               18.15 m      20.43 m        18.16 m
==============================  ===========  =============  ==============

Turning S2 changed neither the global route's wire nor its overflow. The
wider TopMetal1 pitch cut the router's TopMetal1 capacity by 32% but its
use of the layer by half, and the route then took 2.3 m more wire and left
8 overflow on Metal3, Metal4 and Metal5, in six cells of horizontal
congestion in the south band (x 1,000 to 1,400 um, y 400 to 800 um) and in
the north channel (x 2,200 um, y 2,400 um). Why the router
gave up more of the layer than the pitch takes away was not found. The trial
was stopped after its first route, so its guides and crossings were not
counted and its detailed routing was not run. Neither change was taken.

The trial shows that the global route closes only with TopMetal1 counted
at a capacity the detailed router cannot use, and that the core's vertical
layers (Metal2 after its adjustment, Metal4 and TopMetal1) are the short
ones, while Metal5 stays at 15% of its horizontal capacity. The rows of
SRAMs across the core force much of the traffic between the bands onto
those vertical layers.

5. Route stage and repair stage of cf7065e
------------------------------------------

The flow of cf7065e ran the route stage from the global-route stage of
cf2e6c1 on thirteen threads, in 3 h 01 min. The router repeated the counts
of the run of cf2e6c1 iteration for iteration, and its iterations took a
fifth less time than in that run, which had shared the machine with a CI
run:

=========  ===========  =======
Iteration  Violations   Time
=========  ===========  =======
0          223,397      51 min
1          148,546      27 min
2          133,739      21 min
3          61,744       33 min
4          35,736       26 min
5          23,071       19 min
=========  ===========  =======

The saved route (``5_route.odb``) holds 15.48 m of wire. The router's log
counts 23,071 violations after iteration 5 (Metal2 shorts 13,096 and spacing
6,462), and its marker report, which merges overlapping markers, 17,022, the
same markers as the report of iteration 5 of cf2e6c1 (section 3). The
routed picture is ``route_third.png`` and the markers in bins of 100 um are
``route_third_markers.png`` (darker is more, black 832 markers, north up).

The repair stage then ran on that database. Its extraction run took under
two minutes. The report before repair, on the extracted wires at slow, and
the repair's own figures are:

================================  ===============================
Figure                            Repair stage of cf7065e
================================  ===============================
Setup before repair, worst, total -4.664 ns, -1,200.4 ns
Hold before repair, worst         -0.107 ns
Design repair                     580 buffers on 1,862 nets,
                                  661 cells resized
Setup after repair, worst, total  -3.445 ns, -149.7 ns, 43 ends
Hold repair                       19 buffers, worst +0.031 ns
Cells legalized, all new or       1,886, at most 129.3 um moved
resized
Nets redrawn                      3,890
================================  ===============================

The worst path before repair runs from ``u_linker.u_queue.head[49]`` to
``u_linker.passed[2]``. It spends 4.629 ns in one ``sg13g2_xor2_1`` driving a
long net to a ``sg13g2_buf_8``, a net that the router had detoured; the
repair sized it up but left the path at -3.445 ns. The hold repair ran on
estimated parasitics for the nets it made (EST-0027, wire-load models), so
its figures are to be read again on the extracted result. The router's
first iteration on the redrawn nets ran track assignment on 412,371
vertical and 611,726 horizontal wires and counted 59,682 violations at 40%
of its work and 115,249 at 60%, against 23,071 at the end of the route stage
and 94,383 at 60% of the route stage's own first iteration. On the chip the
second part thus seems to route every net again rather than go on from the
wires it finds, unlike the small example design, and the two parts may not
save the time they were meant to. It was still in that iteration when this record was
written, and the stage will not end before the end of this work session.

6. What failed or went unchecked
--------------------------------

The route stage leaves 23,071 violations by design of its iteration limit,
and the repair stage had not ended, so there is still no routed layout
without markers, no result of the repair stage, no GDS and no sign-off run
of the reworked design. The continuation of a route kept its wires on the
small example design only, and on the chip its first iteration looked like
a new route (section 5), which was not settled before the session ended. The
routed timing above comes from a layout with shorts, whose extraction
merges shorted nets, so it is a guide and not a sign-off figure. Timing at
fast was reported by the stage but not read. The antenna ratio of the routed
wires was not checked. The trial of section 4 ran only to the first global
route, and why the wider TopMetal1 pitch halved the router's use of the
layer is not known. The causes of the markers in the east of the middle band
were not traced. No figure of ``signoff/pending`` was run again.
