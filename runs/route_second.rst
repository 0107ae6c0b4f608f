Detailed routing of the reworked design
=======================================

1. Guides from a fresh global route
-----------------------------------

The global-route stage wrote its guides from the incremental routes that
follow each repair and from the antenna repair. On the stage database of
4ddcb35 those guides gave the detailed router 89,210 violations at the 30%
report of its first iteration, against 50,136 with a fresh global route of
the same database (run record of global-route capacity, section 12). The
stage's hook (``flow/post_global_route.tcl``) now routes the repaired
netlist once more, with its diodes in place, after the stage's own guides
are written, and writes the guides again from that route. The antenna check
runs on the new routes and its report is kept
(``grt_antennas_guides.log``).

The route writes a snapshot of its congestion every tenth round, named
``congestion_post_guides-10.rpt`` and so on, and the gate before detailed
routing (``flow/grt_gate.sh``) first stopped on the snapshot of round ten,
which later rounds had cleared. The gate now skips a report whose name ends
in a round number, and its good case in CI carries such a snapshot with
overflow. Its four bad cases still fail.

The flow of cf2e6c1 ran the stage from the tree database of 4ddcb35 on five
threads (the placement and tree are those of 4ddcb35). The stage's own
figures repeat those of 4ddcb35, and the new route adds the last rows:

===========================================  =====================
Figure                                       Stage of cf2e6c1
===========================================  =====================
First route, rounds to none, wire            23, 18.15 m
Setup after repair (endpoints)               -0.517 ns (6)
Hold after repair                            -0.285 ns, 1 buffer
Antenna repair, diodes and jumpers           4,116 and 308
Route for the guides, rounds to none, wire   16, 18.09 m, 11 min 26 s
Nets over the antenna ratio on that route    0
Stage time                                   65 min 15 s
===========================================  =====================

The hold miss left by the repair is at the scan input of
``u_linker.table_word[104]``, driven straight from the Q pin of
``u_linker.table_word[103]`` with no cell between. A timing run on the
saved stage database could not load global-route parasitics from the
guides (GRT-0008), and without wire parasitics the path meets hold by
+0.333 ns at fast, so the miss at the stage comes from the clock arrivals
that the global routes give the two flops. It is left to the repair stage
on the routed database.

2. Detailed routing
-------------------

The flow of cf2e6c1 routed the stage database in detail on thirteen threads,
with the router's default of up to 64 iterations and its marker report at
every fifth. The table gives the violations after each iteration:

=========  ===========  =======
Iteration  Violations   Time
=========  ===========  =======
0          223,397      64 min
1          148,546      31 min
2          133,739      25 min
3          61,744       37 min
4          35,736       25 min
5          23,071       16 min
6          16,690       23 min
7          13,333       16 min
8          11,126       41 min
=========  ===========  =======

The ninth iteration was running when this record was written, so the route
has not ended and no routed database exists. The count falls by a fifth or
less an iteration from the sixth on. The marker report of the fifth
iteration (``5_route_drc.rpt-5.rpt``) was written but has not been read or
mapped.

After the first iteration the violations lie by layer and kind as follows,
from the stage's log:

==============  =======  =======  =======  =======  =========  =====
Kind            Metal2   Metal3   Metal4   Metal5   TopMetal1  Cuts
==============  =======  =======  =======  =======  =========  =====
Short           88,431   23,792   21,349   9,386    7,243      3,355
Metal spacing   26,080   814      3,088    3,256    3,390      71
Recheck         13,751   7,633    5,630    4,549    0          0
Min width       0        0        0        0        1,289      0
Other           26       0        0        0        0          0
==============  =======  =======  =======  =======  =========  =====

Metal1 adds 262 rechecks and 2 spacing markers. The wire after that
iteration is 15.52 m (Metal2 3.99 m, Metal3 4.54 m, Metal4 4.77 m,
Metal5 1.74 m, TopMetal1 0.48 m). The first routed pass (run record of the
first pass, section 4) showed the same spread over the layers after its
first iteration, 204,690 violations on a global route with 13,278 overflow.
The guides of this route hold no routing cell with more than 27 nets on
Metal2, and 274 cells over 22 (``scripts/layout/guide_density.py``), so the
markers do not follow the guide density that section 10 of the run record
of global-route capacity used to judge the router's share of Metal2.

A scratch run of the router on the stage database of 4ddcb35 with a fresh
global route of its own (10 threads) ended its first iteration at 235,336,
and its counts rose most in the last fifth of the work regions (152,465 at
80%). It was stopped in its second iteration in favour of the flow's run.

3. TopMetal1 tracks
-------------------

The tech LEF gives TopMetal1 a width and spacing of 1.64 um, so two wires
need 3.28 um between centres, but a pitch of 2.28 um, which the flow's track
file repeats. The detailed router can use no two neighbouring tracks for
parallel wires, so every other track stays empty, while the global router
counts capacity from all of them and takes TopMetal1 as twice its usable
size. TopMetal1 carries 3% of the wire after the first
iteration but 11,922 of its markers (shorts, spacing and minimum width), and
the first pass showed the same (15,956). A track pitch of at least 3.28 um
on TopMetal1 is the fix to try. It changes the floorplan, so it was not
tried in this run.

4. Repair stage
---------------

The repair stage on the routed database (``flow/eco.tcl``) now reads
extracted parasitics at the slow and fast corners (one extraction, scaled
11% up and down as the layout checks' extraction does), reports both,
legalises only new and resized cells with every other cell locked, and
repairs antennas on the routed wires for up to three rounds. It was run on
a copy of the stage database of cf2e6c1 standing in for the routed one, to
check the script: extraction, the reports, the repairs, the legalisation
(990 cells moved, all of them new or resized) and the redrawing of 1,899
nets ran, and the run was stopped at the start of its detailed route. With
no wires in that database the repairs saw no wire parasitics, so its
figures mean nothing for timing.

5. What failed or went unchecked
--------------------------------

The detailed route had not ended, so there is no routed layout, no routed
timing, no run of the repair stage on a routed database, no GDS and no
sign-off run of the reworked design. The markers of the fifth iteration were
not read or mapped, and where the remaining 11,126 lie is not known. The
TopMetal1 track pitch was not changed or tried. The antenna ratio of the
routed wires was not checked, and the stage's hold miss (-0.285 ns) is not
repaired. The route for the guides was checked for overflow and antennas
only on its global routes. No figure of ``signoff/pending`` was run again.
