Global-route capacity and the converter's pin cells
===================================================

1. Cause
--------

The global-route stage of the flow of 9d4db60 (run record of timing-driven
placement, section 6) left 509 overflow after ten rip-up rounds and 521 after
twenty, 235 after thirty, and was stopped at round 37. Its congestion reports
were read gcell by gcell. After thirty rounds, 143 of the 227 overflowing
gcells had a capacity of five tracks or fewer. They lay over the east half of ``u_seg0``
and the west end of ``u_obj4`` (x 1150 to 1350 um), where the SRAMs leave
Metal5 as the only horizontal layer, and in the column of gcells along the
converter's east edge (x 756 to 763.2 um), which held no horizontal capacity
at all.

The router's layer adjustments took 25% of Metal2, 30% of Metal3 and 15% of
Metal5 (runs of timing-driven placement, TD-C). Usage after the stage was
61% on Metal2 and 63% on Metal3, so the overflow was a matter of a few
tracks in the narrow places rather than of the layers as a whole.

The converter's east pins are 2 um deep on Metal3, and its blockage leaves
them open with a 0.5 um margin. Routing cells are 7.2 um square from the die
origin (GRT-0023), and the converter's east edge at x 762.88 um fell inside
the cell from 756.0 to 763.2 um, whose other 4.4 um the body's blockage
fills. Every horizontal track of that cell is therefore blocked, and each net
reaching a pin there counted one overflow, however many rounds were run.

2. Runs
-------

Each trial is a global route alone (pin access, then ``global_route`` with
thirty rip-up rounds, no repair) of the tree database ``4_cts.odb`` of the
flow of 9d4db60, with four threads. The clock nets' non-default rules were
taken off first, as the stage's hook does.

=====  ===============================================================  =========
Trial  Change                                                           Threads
=====  ===============================================================  =========
base   the flow's stage: Metal2 0.25, Metal3 0.30, Metal4 0,            13
       Metal5 0.15, TopMetal1 0 (with repair between the routes)
A      Metal2 0.25, Metal3 0.15, Metal4 0, Metal5 0, TopMetal1 0        4
B      Metal2 0.10, Metal3 0.10, Metal4 0, Metal5 0, TopMetal1 0        4
C      B, with the converter and its blockages moved 2.40 um east       4
       (five sites), so that its body ends at x 762.78 um, west of the
       cell boundary at 763.2 um, and its pins lie in the next cell
=====  ===============================================================  =========

3. Results
----------

The overflow after each tenth round is the sum over the congestion report
written then. The total at the end is the router's own.

=====================================  ========  ========  ========  ========
Figure                                 base      A         B         C
=====================================  ========  ========  ========  ========
overflow after 10 rounds               509       193       95        98
overflow after 20 rounds               521       31        18        0
overflow after 30 rounds               235       29        15        ended
overflow at the end                    stopped   30        15        0
  of it in the converter's pin cells   not read  15        14        0
Metal2 usage at the end                61.4%     60.9%     56.4%     56.2%
Metal3 usage at the end                63.0%     53.9%     47.3%     45.5%
wire length                            20.23 m   19.55 m   18.36 m   18.20 m
router run time                        over 76   28.4      10.2      8.7
                                       minutes   minutes   minutes   minutes
=====================================  ========  ========  ========  ========

The base column's usage and wire length are those of run TD-C after forty
rounds (428 overflow), since the stage of 9d4db60 was stopped at round 37.
Trial C reached zero overflow before its last round and ended there::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1071641        601797           56.16%             0 /  0 /  0
    Metal3         1288100        586503           45.53%             0 /  0 /  0
    Metal4         1257787        623233           49.55%             0 /  0 /  0
    Metal5         1592447        254131           15.96%             0 /  0 /  0
    TopMetal1       281441         88132           31.31%             0 /  0 /  0
    Total          5491416       2153796           39.22%             0 /  0 /  0

4. Change
---------

The flow takes both changes of trial C. The router's adjustments are 0.10 on
Metal2 and Metal3 and none above (``flow/pre_global_route.tcl``). The
placer's own adjustments in ``flow/fastroute.tcl`` stay as they were, since
the placer inflates cells by them. The converter is placed the fewest sites
east of the core boundary that put its body west of a routing-cell boundary
and its east pins east of it (``flow/macros.tcl``), and the converter's halo
blockage now starts at the core boundary, so the 2.40 um strip west of it
holds no cells.

5. Flow of 1ccaf8f
------------------

The flow was run again from the floorplan with both changes, with eight
threads and thirteen for the global-route stage. Figures from OpenSTA (slow, placement parasitics) and the
flow's logs:

=============================================  ====================================
Figure                                         Flow of 1ccaf8f
=============================================  ====================================
converter west edge                            365.28 um (2.40 um east of the core)
utilization of the free rows                   54.6%
placement: worst setup, OpenSTA                -1.50 ns, total -420.29 ns
tree: worst setup, flow log                    -0.01 ns, total -0.01 ns
tree: worst hold after repair, flow log        +0.05 ns, 379 hold buffers
clock tree check, ``clk_core`` at slow         3.382 ns insertion, 0.612 ns skew:
                                               FAIL (limit 0.6 ns)
converter timing check                         every item passes
scan shift check                               3748, 3759, 3736 and 3748 flops,
                                               2 lockups, every chain passes
floorplan, keep-out and strap checks           every item passes (placed database)
=============================================  ====================================

Its global-route stage left 134 overflow after ten rounds, 62 after twenty,
117 after thirty and 100 after forty. None of it was at the converter any
more. All 100 lay in the column x 1200 to 1300 um, y 500 to 800 um, where the
channel between rows S1 and S2 opens to the west at the west end of
``u_obj4``. That channel was 1,530 um long from this mouth to the core's east
edge, with ``u_seg0`` and ``u_seg1`` below and ``u_obj4`` and ``u_rec`` above,
40 um apart, and the pins of all four SRAMs face it. Of the 1,140 net names
listed at the overflowing gcells, 514 were the linker's.

6. The south channel
--------------------

Three floorplans were placed from the synthesis of 1ccaf8f, each with four
threads, and judged by the global route of the placement
(``make -f flow/flow.mk grt-placed``, thirty rounds at most).

=====  =====================================================  =========  =========  =========
Run    Change                                                 10 rounds  20 rounds  end
=====  =====================================================  =========  =========  =========
S-A    row S2 turned MX, pins facing the middle band          879        stopped    stopped
S-B    S-A, ``u_obj4`` and ``u_rec`` 120 um apart             727        stopped    stopped
S-C    ``u_obj4`` and ``u_rec`` 120 um apart, S2 left R0      99         1          0
=====  =====================================================  =========  =========  =========

Turning S2 made the route worse, since the cells at the banks' pins then
moved into the middle band, the most crowded area of the core, and the
channel still held the segment tables' cells. Opening S2 in the middle gives
the channel a second way out on Metal2 and Metal4, 120 um wide in place of
40 um, and the placement's route fell to 5 after fifteen rounds, 1 after twenty
and none at its end. S-A and S-B were stopped after their tenth round. The flow takes S-C: row S2 uses the 120 um
pair gap of row N2 (``flow/macros.tcl`` and ``flow/core_size.tcl``), which
moves ``u_obj4`` 80 um west (768.48 um from the core's west edge). The core
does not change, since row N2 stays the widest row. Utilization is 54.5% of
the free rows, and the floorplan, keep-out and strap checks pass on the
placed database of S-C.

7. Flow of e007da0
------------------

The flow of e007da0 (run S-C taken on through the tree and the global-route
stage, eight threads, ten for the stage) gave the figures below. Placement and
tree figures are read as in section 5.

=============================================  ====================================
Figure                                         Flow of e007da0
=============================================  ====================================
utilization of the free rows                   54.5%
placement: worst setup, OpenSTA                -1.84 ns, total -828.63 ns
tree: worst setup, flow log                    -0.67 ns at ``u_link/A_ADDR[6]``
tree: worst hold after repair, flow log        +0.05 ns, 322 hold buffers
clock tree check, ``clk_core``                 3.247, 2.405 and 1.926 ns insertion,
                                               0.442, 0.437 and 0.439 ns skew at
                                               slow, typical and fast: every item
                                               passes
converter timing check                         every item passes; ``en`` +2.292 ns
                                               at slow, worst hold +0.036 ns at
                                               fast, ``u_adc/clk`` within 0.062 ns
                                               of its 27 registers
scan shift check                               3748, 3748, 3747 and 3748 flops,
                                               2 lockups, every chain passes
global-route stage, first global route         99 after ten rounds, none after
                                               seventeen (13 min 56 s)
=============================================  ====================================

The stage's first global route ended with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1071662        582162           54.32%             0 /  0 /  0
    Metal3         1288137        565419           43.89%             0 /  0 /  0
    Metal4         1257807        617043           49.06%             0 /  0 /  0
    Metal5         1592225        252456           15.86%             0 /  0 /  0
    TopMetal1       281296         88517           31.47%             0 /  0 /  0
    Total          5491127       2105597           38.35%             0 /  0 /  0

The placement's setup grew worse by 0.34 ns with the 120 um gap in S2, and
the tree stage's repair left one endpoint, the address of ``u_link``, at
-0.67 ns.

The rest of the stage ran on global-route parasitics at slow, 77 minutes in
all. Its figures, from the stage's log:

=============================================  ====================================
Step                                           Result
=============================================  ====================================
repair of slew, capacitance and fan-out        709 capacitance misses found, 1,050
                                               buffers in 981 nets, 198 cells
                                               resized (15 min)
setup repair                                   1,718 endpoints failing, worst
                                               -3.021 ns; left 6, worst -0.369 ns
                                               at ``u_linker.overlaps[1]`` (38 min
                                               with the hold repair)
hold repair                                    258 endpoints, 58 buffers, worst
                                               +0.050 ns after
antenna repair                                 2,783 nets over the ratio, 4,558
                                               diodes, then 348 jumpers for the
                                               312 left; 0 nets and 0 pins over
                                               the ratio at the end
incremental routes after each repair           no ``GRT-0115`` and no congestion
                                               report written
=============================================  ====================================

The gate (``flow/grt_gate.sh``) passed on this stage's log. The flow's
detailed-route step then stopped within seven seconds with "Global routing
failed", because ``grt::have_routes`` reads 0 after ``read_db`` on the saved
database, although every net has its guides there (checked on the first
20,000 nets). Reading ``route.guide`` back with ``read_guides`` makes it
read 1. The route rule now passes a hook that does so
(``flow/pre_detail_route.tcl``), and detailed routing was started again with
seven threads (section 8).

The placed layout and its RUDY map (tiles of 20 um) of this flow are
``global_route_capacity.png`` and ``global_route_capacity_rudy.png``, drawn by
``make -f flow/flow.mk picture congestion``. The map shows the 120 um gap in
row S2 carrying wires from the south channel to the middle band. Its 99th
percentile is 10.06 um of wire per um2, and its peak 12.67.

8. Detailed routing of the flow of e007da0
-------------------------------------------

The first detailed route (seven threads) took 10 min 45 s for pin access and
was at 10% of its first iteration 39 minutes after it began routing. It was
ended at about 17% by the end of the working session, 65 minutes into
routing. Its log held 933,379 marker lines, every one of them on Metal2.
Of the first 400,000, 90% are 0.20 um wide and centred exactly between two
Metal2 tracks (0.48 um pitch from the die origin), and 9% are 0.29 um wide
and centred there too, with lengths up to 50 um. The same pair of nets came
back thousands of times (8,301 times for one pair), each with the router's
warning that it found no two grid points to put the marker's cost on, so the
router's workers ran their rounds out on markers they could not price. Their
cause, wires left in the database by the global-route stage, is given at
the end of this section. The router also reported 84 pins without an access
point (DRT-1231). Of the 58 whose cells were found by name, 54 stand within
7 um west of a multiple of 100.8 um and four just west of 50.4 um, that is at
the edges of the router's first-iteration workers (seven routing cells).

Detailed routing was started again on the same database with fourteen
threads (flow's route step, run by hand on the folder of e007da0). Pin access
took 5 min 35 s, and the first iteration reached 10% after 16 min 48 s and
20% after 32 min 45 s, about 2.3 times the rate of seven threads, which puts
the whole first iteration near 2 h 50 min. Nine minutes later the step
stopped with DRT-1231 ("Pin ... does not have access point"), which the
router had printed for 109 pins since its start without stopping; 83 of them
are among the 84 of the seven-thread run, so the error belongs to the pins
and not to the thread count.

Three runs of the router alone on the same database (six to fourteen
threads, stopped once the errors had shown) did not remove the errors:

- With its cell grid moved by 0.24 um in x and 0.21 um in y, so that the
  workers' edges moved off the tracks, 13 of the first 20 pins were the same.
  The narrow pins that had failed (the Y pin of ``sg13g2_nand2_1``) dropped
  out, and the wide ones (``sg13g2_buf_16`` X, ``sg13g2_a22oi_1`` A1, the
  scan flops' SCD) stayed, with new narrow pins by the moved edges.
- With at least three access points a pin (``-min_access_points 3``), the
  first 16 pins were all among the 109.
- Pin access run alone on the database gives every signal pin a preferred
  access point, those 109 included.

A global route run again on the saved database routed only 30,323 of its
132,028 nets, and found the Metal2 resources halved. The database holds
wires: 103,355 signal nets have one, against 9 on the tree database (the
converter's straps) and 9 on a global route of the placement saved alone.
A later step of the global-route stage therefore writes the global routes as
wires, along the routing cells' centres, 3.6 um into each 7.2 um cell, which
is exactly halfway between two Metal2 tracks. These are the markers of the
two detailed routes above: wires between the tracks, overlapping for tens of
microns where several nets share a cell's centre line. The antenna repair
and check, which measure wires, are the likely step; it was not isolated.

The detailed-route hook (``flow/pre_detail_route.tcl``) now removes every
wire that is not FIXED before detailed routing, which keeps the nine straps.
On the same database (twelve threads) it removed the wires of 103,346 nets.
The router then printed neither DRT-1231 nor the marker warnings, and
reached 10% of its first iteration with no violations after 17 min 38 s.
The whole first iteration took 2 h 30 min (the last hour beside a CI run)
and ended with 514,844 violations, worse than the first pass's 204,690 on a
global route with 13,278 overflow:

==============  =========  =========  =========  =========  =========  =========
Kind            Metal2     Metal3     Metal4     Metal5     TopMetal1  Vias
==============  =========  =========  =========  =========  =========  =========
Short           281,743    72,725     18,067     11,533     11,670     7,876
Metal spacing   53,872     4,076      3,839      2,879      4,764      0
Recheck         20,192     8,693      5,734      4,920      1          0
Other           17         0          0          0          1,476      536
==============  =========  =========  =========  =========  =========  =========

Its wire length is 14.50 m, 4.81 m of it on Metal2. The detailed router
cannot fit on Metal2 what the global router, given 90% of Metal2, accepted,
while the router's share of Metal2 cannot be cut without overflow (section
9). The floorplan's vertical room is therefore the limit, and the run was not
taken further. The hook has a stage hash of its own in ``flow/flow.mk``.
The flow of 97dfa51 in the build folder reproduced the global-route stage of
e007da0 to the figure (no overflow after seventeen rounds, 1,050 and 58
buffers, 4,558 diodes and 348 jumpers, 0 antenna nets, 80.6 minutes).

9. Larger adjustments for the router
------------------------------------

The sign-off tool's notes on closing (``signoff help closing``, section on
this kit at size) report that crowding Metal2 slows detailed routing, and that adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above
took under half the time of a flat 0.2. Three such settings were tried as a
global route alone (pin access, then thirty rounds) on the tree database of
e007da0, with four threads each.

=====  ===============================================  ===================
Trial  Metal2, Metal3, Metal4, Metal5, TopMetal1         overflow after ten
                                                         rounds
=====  ===============================================  ===================
D-1    0.65, 0.50, 0.15, 0.15, 0.15                      31,000
D-2    0.50, 0.35, 0.10, 0.10, 0.10                      18,325
D-3    0.65, 0.30, 0.05, 0.05, 0.05                      22,401
=====  ===============================================  ===================

The flow's own adjustments (0.10, 0.10 and none above) gave 99 after ten
rounds on this floorplan (section 7). In every trial 74 to 81% of the
overflow was vertical and inside the core (14,762 of 18,325 in D-2), and most
of the rest lay in the pad ring's band. Vertical tracks are the core's
shortage, since the four SRAM rows leave only TopMetal1 upright over them,
so the router's share of Metal2 cannot be taken back without more vertical
room in the floorplan. The trials were stopped after ten rounds, at about
three minutes a round, and the flow keeps its adjustments.

10. The router's share of Metal2, with Metal4 and above whole
-------------------------------------------------------------

The global router counts a track as used only where a route crosses a cell
edge, so pin access in a cell, and nets that stay inside one, do not count
against the cell's capacity; the detailed router has to fit them as well.
``scripts/layout/guide_density.py`` counts, for every 7.2 um routing cell of
the core, the nets whose guides cover it on each layer. In the guides of the
global-route stage of 97dfa51 (adjustments 0.10, 0.10 and none above), the
mean on Metal2 is 9.5 nets a cell against 15 tracks, but 29,619 cells carry
more than 15, 6,600 more than 22, and the worst 47. Each net counts once in a
cell, however many of its guides overlap there. Most of them form one column east of the
converter's halo, x 806 to 1210 um and y 860 to 1910 um, which is also the
converter's height: the cells there stand at 65.6% (16,070 cells, 50,031
signal pins, mostly CORDIC, segment builder, linker and coordinate unit
registers among the named ones), and every vertical route between the south
west and the north west of the core passes there. Where the first iteration
of section 8 left its Metal2 shorts is not known, since that run wrote no
marker file before it was stopped.

The trials of section 9 derated Metal4 to TopMetal1 as well, and those
layers carry the vertical routes that Metal2 gives up. Three trials derated
Metal2 and Metal3 only. Each ran as a global route alone (pin access, then
thirty rounds at most) on the tree database of 97dfa51, four threads each,
with the guides counted as above.

=====  =========================  ==============  ===========================
Trial  Metal2, Metal3, above       Overflow        Core cells over 22 on Metal2
                                                   (p99, worst)
=====  =========================  ==============  ===========================
E-1    0.25, 0.05, 0               165 after 10,   213 (20, 27)
                                   none after 25
E-2    0.30, 0.10, 0               264 after 10,   118 (20, 27)
                                   2 after 30
E-3    0.40, 0.10, 0               382 after 10,   53 (19, 28)
                                   103 after 30
=====  =========================  ==============  ===========================

Cells with more than 15 nets on Metal2 number 13,190, 12,067 and 9,604 in
trials E-1 to E-3. Trial E-1's final usage is 58.9% of Metal2, 47.6% of Metal3, 52.6% of Metal4,
17.8% of Metal5 and 32.9% of TopMetal1. A detailed route of the tree
database on trial E-1's guides (``detailed_route`` alone, seven threads,
beside the other runs of this section and a CI run) was compared with
section 8. Its first iteration took 2 h 47 min and ended with 228,951
violations, against 514,844 in 2 h 30 min on twelve threads. That run was
on the stage's database, with its repair buffers and diodes, and this one is
not, so the comparison is indicative only.

==============  =========  =========  =========  =========  =========  =========
Kind            Metal2     Metal3     Metal4     Metal5     TopMetal1  Vias
==============  =========  =========  =========  =========  =========  =========
Short           88,016     24,411     18,183     15,144     7,924      3,583
Metal spacing   25,771     963        3,494      4,040      3,560      0
Recheck         13,884     7,823      5,088      5,304      2          0
Other           13         0          0          0          1,419      61
==============  =========  =========  =========  =========  =========  =========

The vias column holds the cut layers' shorts and spacing, and 268 rechecks
on Metal1 come besides. Its wire length is 16.40 m: 4.05 m on
Metal2, 4.79 m on Metal3, 4.97 m on Metal4, 2.10 m on Metal5 and 0.50 m on
TopMetal1, against 4.81, 4.16, 3.88, 1.02 and 0.64 m in section 8. The run's
second iteration was still going at the stop, so it has no routed database. The flow now uses trial E-1's
adjustments (``flow/pre_global_route.tcl``).

The flow's global-route stage was then run with these adjustments (flow of
2ab83e9, eight threads; the stage's own hook of c930bc8 is read at its end).
Its figures so far are given below against the same stage at the old
adjustments (flow of 97dfa51, section 8).

===================================  ==================  ==================
Step                                 0.10, 0.10, 0       0.25, 0.05, 0
===================================  ==================  ==================
First route, overflow after 10       99                  148
First route, rounds to none          17                  24
First route, time                    13 min 42 s         31 min 56 s
Wire length, first route             17.77 m             18.90 m
Slew and capacitance buffers         1,050               1,359
Setup before repair (endpoints)      -3.021 ns (1,718)   -5.685 ns (1,949)
Setup after repair (endpoints)       -0.369 ns (6)       -3.048 ns (72)
Hold before repair (endpoints)       -0.384 ns (258)     -2.491 ns (564)
===================================  ==================  ==================

The worst setup endpoint moved from ``u_core.u_linker.overlaps[1]`` to
``u_core.u_linker.u_banks.close_data[45]``, and the worst hold endpoint is
an input of ``u_obj4`` (``A_DIN[36]``). The paths were not read, so whether
longer routes of a few nets, or of a clock net, cause the loss is not known.
It is the first thing to examine on this stage's database before detailed
routing. The hold repair had reached -1.828 ns after 281 buffers in 70
rounds when the stop ended the run, so the stage's antenna repair and its
saved database do not exist for this setting.

This revises section 9 and the end of section 8: the router's share of
Metal2 can be cut without overflow when Metal4 and TopMetal1 stay whole, so
the router's settings, and not only the floorplan's vertical room, limited
the detailed route of section 8.

The log of the stage of 97dfa51 shows where the wires come from more
closely than section 8 said. Its antenna repair begins with "repair_antennas
should perform only one iteration when the routing source is detailed
routing" (GRT-0121), so the wires were already there when it started, and
that repair, with its 4,558 diodes and 348 jumpers, most likely measured
them rather than the global routes; that was not checked in the tool. They are therefore written between the first global route
and the antenna repair, by the repair steps or their incremental routes;
the step has not been isolated.

The global-route stage also now removes its own route wires after writing
its guides and before saving (``flow/post_global_route.tcl``), so that every
reader of its database sees only the nine converter straps, and the
detailed-route hook stops (FLW-0910) on any wire that is not FIXED. On the
saved database of 97dfa51 that check failed, naming 103,346 nets, and passed
once the new hook had run.

11. Rebuild, timing at global route, and the wires' source
-----------------------------------------------------------

The build cache did not survive the last session, so the flow of a454abe was
run again from synthesis on a new machine of the same kind (eight threads).
Synthesis, floorplan, placement and the tree took 20 min 35 s together. The
tree stage reproduced section 7: setup -0.67 ns at one endpoint
(``u_link/A_ADDR[6]``), hold +0.05 ns after 322 hold buffers, 133,226
cells. A fresh clone of a454abe passed CI on this machine (31 passed, 0
failed, 43 min 48 s, beside the runs below).

**Timing on global-route parasitics.** A global route alone on that tree
database (pin access, thirty rounds at most, three threads, scratch script
read with the flow's floorplan and router hooks), followed by the parasitic
estimate from the routes and OpenSTA at both corners, before any repair:

===================================  ==================  ==================
Step                                 0.10, 0.10, 0       0.25, 0.05, 0
===================================  ==================  ==================
Rounds to no overflow                18                  23
Route time                           12 min 42 s         19 min 42 s
Wire length                          17.84 m             18.73 m
Usage Metal2 / Metal3 / Metal4       56.3 / 45.2 / 48.0% 59.2 / 47.3 / 52.0%
Usage Metal5 / TopMetal1             14.4 / 27.1%        17.0 / 32.2%
Setup, placement parasitics          -0.672 ns           -0.672 ns
Setup, route parasitics              -6.670 ns           -10.292 ns
Hold, route parasitics               -0.893 ns           -1.301 ns
SRAM clock pins, arrival at slow     2.69 to 3.41 ns     2.82 to 3.61 ns
===================================  ==================  ==================

The guides of the second column give 208 core cells with more than 22 nets
on Metal2 and 13,382 with more than 15 (``scripts/layout/guide_density.py``),
against 213 and 13,190 for trial E-1 of section 10 on the tree of 97dfa51.

The paths were read (``report_checks`` with the clock paths expanded). The
worst setup paths run from the token queue (``u_queue.second``,
``u_queue.head``) to ``overlaps`` and ``load_overlaps``. On the worst of the
second column a ``sdfrbpq_1`` output drives 0.48 pF with a slew of 2.99 ns,
and a ``nand2b_1`` 0.78 pF with 7.29 ns; on the worst of the first column
the same flop type drives 0.31 pF and a ``nand2_1`` 0.41 pF. The placement
estimate had short wires there. These are the nets that the flow's slew and
capacitance repair buffers first, which is why the stage's figure after
that repair (section 10) is smaller. The worst hold
paths are register to register inside the linker (``u_slice4.base_m0`` to
``u_slice4.exact_m0_9``): the capture clock arrives 1.76 ns after the launch
clock. Its branch runs through ``clkbuf_9_69__f``, whose net spans from
y = 586 to 971 um (about 500 um of half-perimeter) and carries 0.58 pF on
the new adjustments, with 1.38 mm of guides (864 um of them on Metal2),
against 1.33 mm (252 um on Metal2) on the old (Metal1 left out of both).
These paths point to the routes' length as the loss at global route, on clock nets as on data nets: the router,
finding Metal2 and Metal4 crowded, takes long detours, and Metal2's
resistance per um in the platform's layer table is four times Metal4's. The
SRAM clock pins arrive 0.08 to 0.41 ns later on the new adjustments (0.28 ns
at ``u_obj4``), which agrees with the hold misses at ``u_obj4``'s inputs that
section 10 reported.

**Clock nets on the upper layers.** The same global route with
``set_routing_layers -clock Metal4-TopMetal1`` gave
the SRAM clock pins 2.49 to 2.86 ns, worst setup -8.771 ns and worst hold
-0.913 ns, total negative setup slack -3,250.6 ns against -2,818.6 ns,
23 rounds, 18.76 m. The guides of the clock net above still cover 1,066 um
of Metal2. That net drives a register and a clock load besides four
buffers; how the router chooses the nets that the range applies to was not
read from its source. The router hook now gives the
clock nets this range (``flow/pre_global_route.tcl``).

**Placement density.** The placer's target (0.60) rose to 0.64 with its
timing-driven repair, and the core's cells filled 52.1% of the row area
after placement and 56.8% after the tree (3,208 clock buffers and 322 hold
buffers), the column east of the converter 59.1% and 64.1% (own count in
100 um bins). Three placements were made from the same floorplan (three
threads each) and routed alone as above:

==========================  =========  =========  =========  =========
Placement                   0.60       0.57       0.70 with  0.66
                            (flow)                padding
==========================  =========  =========  =========  =========
HPWL after the tree         11.96 m    12.71 m    12.66 m    11.51 m
Setup at placement          -1.489 ns  not run    not run    -1.561 ns
Setup after the tree        -0.67 ns   -0.54 ns   -0.39 ns   -0.87 ns
Column density, tree        64.1%      61.8%      62.5%      69.6%
Overflow after 30 rounds    none (23)  169        114        none (16)
Wire length                 18.73 m    21.18 m    21.14 m    17.92 m
Setup, route parasitics     -10.29 ns  -23.13 ns  -10.68 ns  -6.00 ns
Hold, route parasitics      -1.30 ns   -2.90 ns   -1.80 ns   -0.16 ns
Metal2 cells over 22 nets   208        not run    not run    318
==========================  =========  =========  =========  =========

Setup at placement is OpenSTA on the flow's placed database with its own
SDC and placement parasitics (total -606.6 ns at 0.60, -182.3 ns at 0.66);
it is not the reading of section 7 (-1.84 ns), whose SDC was not
repeated here. The padding was one site on each side of every cell, in global and
detailed placement. Spreading the cells lengthened the nets, and both
longer placements routed worse: the overflow and the detours grew faster
than the column's density fell. The denser placement went the other way:
3.7% less HPWL, no overflow after 16 rounds, 4.3% less route, and setup and
hold on its routes 4.3 ns and 1.1 ns better, for a tree-stage setup 0.20 ns
worse and a denser column (318 core cells with more than 22 nets on Metal2,
15,357 with more than 15, against 198 and 13,506 for the 0.60 placement
with the clock range). The fourth column was routed with the clock range
above and the others without it; the clock range alone moved the 0.60
placement's figures by 1.5 ns of setup, 0.4 ns of hold and 0.03 m, so most
of the fourth column's gain is the placement's. A fifth placement at 0.72, routed with the
clock range, gave 11.00 m of HPWL, -0.81 ns at the tree, no overflow after
18 rounds, 17.41 m of route, -5.168 ns of setup but -0.974 ns of hold on its
routes, a column 75.8% full after the tree and 471 core cells with more than
22 nets on Metal2 (16,743 with more than 15); it was not taken, since its
local crowding on Metal2, which the detailed router has to fit, rose by half
again over 0.66 for 0.8 ns of setup. The flow now places at 0.66
(``flow/place.mk``). The router's report of three clock leaf nets in the
fourth column shows them on Metal2 and Metal3 only, so the range does not
reach the tree's leaf nets; which of the upper nets it moved was not read
from the router.

The 0.66 placement's pictures are ``place_density_066.png``,
``place_density_066_rudy.png`` (99th percentile 10.72 um of wire per um2,
peak 14.04) and ``place_density_066_units.png``, drawn by ``make picture``,
``make congestion`` and ``make units-map`` on the flow of dca527c.

**The global-route stage of dca527c.** The flow of dca527c was run from
placement (three threads to the tree, reproducing the 0.66 trial's HPWL of
11,370,448.5 um after detailed placement, and six for the global-route
stage). Against the same stage of a454abe (rebuilt, eight threads), which
reproduced section 10's figures to the end of its setup repair:

===================================  ==================  ==================
Step                                 a454abe             dca527c
===================================  ==================  ==================
Tree: setup, hold buffers            -0.67 ns, 322       -0.87 ns, 248
First route, rounds to none          24                  21
First route, time                    19 min 21 s         26 min 36 s
Wire length, first route             18.90 m             18.23 m
Slew and capacitance buffers         1,359               1,235
Setup before repair (endpoints)      -5.685 ns (1,949)   -4.588 ns (1,518)
Setup after repair (endpoints)       -3.048 ns (72)      -0.530 ns (5)
Hold before repair (endpoints)       -2.491 ns (564)     112 endpoints
Hold after repair                    -1.781 ns after     +0.051 ns, 21
                                     570 rounds, stopped buffers
Antenna repair                       not reached         2,459 nets, 3,983
                                                         diodes; 267 nets,
                                                         327 jumpers; 0 left
Wires removed by the stage's hook    not reached         103,124 nets
Stage time                           (stopped)           61 min 18 s
===================================  ==================  ==================

The worst setup endpoint after repair is ``u_banks.close_data[26]``. The
gate before detailed routing (``flow/grt_gate.sh``) passes on the stage's
log. The stage's database was not routed in detail in this session.

**Detailed routing, second iteration.** The first detailed-route iteration
on the 0.25/0.05 guides of the 0.60 placement (tree database of a454abe,
``detailed_route`` alone, eight threads) took 1 h 42 min and left 231,761
violations (Metal2: 90,163 shorts, 26,004 spacing, 15,333 rechecks), against
228,951 in section 10; its wire was 16.27 m. The second iteration took
47 min 23 s and left 150,859. The report file written at its end lists
20,075 markers, 86% of them on Metal2 (9,338 spacing, 7,996 shorts); 8,008
of them (40%) lie in the column east of the converter (x 806 to 1210 um,
y 860 to 1910 um), which is 7.6% of the core. The 100 um columns from
x = 800 to 1200 um hold 2,076 to 2,634 markers each, the others 59 to 942.
The report is not a full count: in x its markers lie from about 20 um below
to 40 um above each multiple of 100.8 um, and almost none in the 40 um between,
which follows the router's work regions of that iteration; so the column's
share is read as relative, the period being the same across the core.
``scripts/layout/marker_map.py`` counts the report by layer, kind, window
and bin and draws ``route_markers_a454abe.png`` (25 um bins, darker is more
markers, north up); it stops on an unparsed line, a marker without a box and
an empty report, which were each tried once. One trial relieved the column at 0.66: a placement blockage over it
(x 806 to 1210, y 860 to 1910 um) with a maximum density of 55%, made before
global placement and removed after it, in a scratch copy of the placement
hooks. The placer counted 45% of the column as fixed (189,373 um2 more fixed
area, utilization 58.1%), so the column held 43.9% of its rows after
placement and 48.5% after the tree (69.6% without). HPWL was 11.82 m, setup
-0.70 ns at the tree; a global route alone (clock range, three threads) ended
without overflow after 22 rounds with 18.04 m, 227 core cells with more than
22 nets on Metal2 (13,129 with more than 15), and setup -10.567 ns and hold
-0.424 ns on its routes. The column's crowding on Metal2 fell to about that
of the 0.60 placement, and the setup before repair fell back to it too; a
milder limit was not tried, and the trial was not taken. That column is
where the next change belongs: the denser placement taken above fills it further (69.6% of
its rows after the tree), and its effect on the detailed route has not been
measured.

**The wires' source.** A scratch run took the tree database through the
stage's steps one at a time and counted the signal nets with wires that are
not FIXED after each: none after the global route, the parasitic estimate,
an incremental route (start, detailed placement, end) or
``check_antennas``; 110,469 after ``repair_antennas -iterations 1``, which
found 2,776 violations and inserted 4,764 diodes. The antenna repair turns
the global routes into wires to measure them and leaves the wires in the
database. So its diodes were judged on the global routes themselves, in
wire form, and not on something else; ``check_antennas`` run before it
found no violation only because there was no wire to measure. The stage's
own hook that removes the wires stays, and its comment now names the step.

**Not taken.** ``global_route -use_cugr`` stopped in its pattern routing
with a failed assertion in ``selectAccessPoints`` on the converter net
``adc_inb`` (signal 6), so the second router could not be compared.

12. Not checked here
--------------------

Trial C moved the converter in the tree database without placing again. No
detailed route has ended, so the routed timing and every check of a routed
layout are still unknown; the stage database of dca527c was not routed in
detail. The placement density trials were judged by a global route alone,
one placement each, and the detailed route was run only on the 0.60
placement. The diodes and jumpers of the stage of dca527c have not been
judged by sign-off's antenna check or the kit's deck. The clock range's
effect on each clock net was read for three leaf nets only.
