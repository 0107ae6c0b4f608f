Bank cluster rows, rail stacks and the global route of the placement
====================================================================

1. Runs
-------

The netlist of the frozen RTL (118,624 cells and 13,245 flops without buffers
and ties) was placed on several floorplans with the rows of the bank
cluster, and the placement of commit c782732 was taken as the reference.
Each placement was judged by its map of wiring demand
(``make -f flow/flow.mk congestion``), a map of its cells by unit
(``make -f flow/flow.mk units-map``) and a global route of the placed design
(``make -f flow/flow.mk grt-placed GRT_ITERATIONS=5``). That route builds the
clock tree as the flow's tree stage does, without its timing repair, and runs
the route stage's global router with that stage's layers and adjustments and
five rounds of rip-up on ``3_place.odb``. Placement ran with two or four
threads, the global routes with two or four. The core is 2358.72 um and the
die 3084.48 um in every run, since the cell area sets the core.

The runs are listed below. The reference with the new grid was run from the
flow scripts of c782732 with ``flow/pdn.tcl`` of 6a75334, in a folder of its
own.

===========  ============================================================  ===================
Run          Floorplan and grid                                            Flow
===========  ============================================================  ===================
reference    N1 and N2 centred over a 130 um channel, ``u_obj4`` and       c782732
             ``u_rec`` above S1, ``u_link`` alone in the middle band;
             TopMetal1 stripes at 40 um, stacks across the stripe
ref. + grid  the reference floorplan; TopMetal1 at 80 um, three-cut        c782732, grid of
             stacks                                                        6a75334
run 1        rows N1 to N3 east of the converter's halo, channel of        b71f9ff
             652 um for the whole bank datapath; two-cut stacks
run 3        rows centred, channel held at 431 um so that N2 clears the    6a75334
             converter; three-cut stacks
run 4        bank cluster against the west edge above the converter        3bed8a9
run 5        channel of 290 um for the slices' registers, rows centred     5dd2776
run 6        run 5 with ``u_obj4`` and ``u_link`` both under ``u_obj3``    not kept
final        run 5 with one close TopMetal1 pair just east of the          2237eee
             converter's halo
===========  ============================================================  ===================

Run 2, the centred rows with two-cut stacks, was placed, but its global route
was lost: three flow targets started together rewrote each other's stage
stamps and rebuilt the stages under each other. Run 3 differs from it only in
the width of the stacks. Flow targets are now started one at a time.

2. Results
----------

The figures are those of the global router after five rounds
(``5_1_grt_placed.log``): the overflow by layer and in total, the wire length
that it reports, and the placer's half-perimeter wire length after detailed
placement.

===========  ========  ========  ========  ========  =========  =========  ========  ========
Run          Metal2    Metal3    Metal4    Metal5    TopMetal1  Overflow   Wire (m)  HPWL (m)
===========  ========  ========  ========  ========  =========  =========  ========  ========
reference    1,327     7,066     2,611     1,266     777        13,047     16.81     10.77
ref. + grid  172       97        527       161       168        1,125      14.68     10.20
run 1        22,653    26,870    47,458    6,508     4,373      107,862    18.88     10.76
run 3        4,857     13,145    15,047    5,938     2,385      41,372     17.07     10.30
run 4        2,623     6,560     10,034    1,611     2,150      22,978     16.45     10.56
run 5        463       1,297     1,874     1,056     478        5,168      15.03     9.96
run 6        1,492     5,465     4,850     2,592     778        15,177     15.45     10.02
final        581       1,147     1,694     1,011     412        4,845      14.99     9.94
===========  ========  ========  ========  ========  =========  =========  ========  ========

Longer routes of thirty rounds were started on three of them and stopped
early. The figures below are the sums of the router's congestion reports
every five rounds, which list every overflowed edge when there are fewer
than 20,000. The report after five rounds of a longer route is not the final
report of a five-round route (6,027 against 4,845 on the final floorplan),
so the two tables are compared only within themselves.

===========  ==========  ==========  ==========  ==========
Run          5 rounds    10 rounds   15 rounds   20 rounds
===========  ==========  ==========  ==========  ==========
ref. + grid  1,816       333         not run     not run
run 5        6,640       2,668       2,570       not run
final        6,027       2,619       2,403       2,209
===========  ==========  ==========  ==========  ==========

The final route's rounds had slowed to ten minutes each by the twentieth, and
it was stopped there. Of its 2,209 overflow, 469 lie on edges outside the core,
where nets that find the core full detour through the pad ring.

3. Diagnosis
------------

The rail stacks. Under the reference grid every rail met a TopMetal1 stripe
of its net every 40 um through a stack of vias across the whole 5 um stripe.
``scripts/layout/grid_tracks.tcl`` finds that the stacks took 27.2% of the
Metal2 and Metal4 tracks among the cells, as the global router counts them,
and 16.5% of Metal2 to Metal5. That is why the congestion of the first
routed pass was vertical. With stripes at 80 um and stacks three cuts wide
they take 4.0%, and 3.3% of the four layers, on the final floorplan::

    layer     direction      shapes    length (%)    router (%)
    Metal2    vertical        24506           0.4           4.0
    Metal3    horizontal      24506           0.2           1.2
    Metal4    vertical        24506           0.4           4.0
    Metal5    horizontal      24506           1.1           4.1
    all                                       0.5           3.3

On the reference floorplan the grid alone raised the router's Metal2
resources from 1,410,019 to 1,656,368 and cut the overflow from 13,047 to
1,125 and the wire length from 16.81 m to 14.68 m. Two-cut stacks made the
grid add fill patches on Metal3, which carries no grid, so the stacks are
three cuts wide.

The rows. Row N2 is a wall of 1689 um across a 2359 um core. Signals between
the north channel and the rest of the core cross it on TopMetal1 over the
SRAMs or pass through its gap and ends, and N3 thickens the wall under part
of it. A channel sized for the whole bank datapath (run 1, 652 um) forced the
rows east of the converter and left only 95 um ends and the 80 um gap, and
the overflow gathered under N2 and N3. Held at 431 um (run 3) the channel let
the rows centre, but the west end of N2 then opened only into the pocket
above the converter, which has no way south. Standing the cluster against the
west edge (run 4) gave the gap and the east end all of N2's free width. A
channel sized for the slices' registers alone (run 5, 290 um) lifts N2 far
enough above the converter that its west end opens onto the middle band as
well, and the slices' arithmetic spreads through the gap and both ends. The
overflow that remains lies in the west half, around ``u_obj2`` and
``u_link`` and above the converter. The nets that cross the overflowed edges
belong mostly to the linker: the token queue's slots, the bank pipeline's
payload and anchors, and the 320-bit close record. Moving ``u_link`` beside ``u_obj4`` under ``u_obj3`` (run 6) opened the area
under ``u_obj2`` but tripled the overflow, so ``u_link`` stays under the
east end of ``u_obj2``.

The unit maps (``floorplan_rows_units.png`` for the final floorplan,
``floorplan_reference_units.png`` for the reference) colour each 10 um tile
by the unit with the most cell area in it, and draw the macros in grey. The
colours are listed below.

=======================  ===========  =======================  ===========
Unit                     Colour       Unit                     Colour
=======================  ===========  =======================  ===========
front end                red          linker, other            blue
coordinate unit          orange       linker bank datapath     purple
CORDIC                   yellow       finisher                 magenta
segment builder          green        record FIFO              brown
linker queue             cyan         output port              maroon
ring interface           mint         rest of the core         grey
=======================  ===========  =======================  ===========

On the final floorplan the units stand in data-flow order from west to east:
the front end and coordinate unit in the south-west, the CORDIC and the
segment builder in the west of the middle band, the linker's queue and
control in its centre, the finisher in the east and the record FIFO and
output port at ``u_rec``. The linker's control, not the segment builder,
stands above the segment tables, which it writes and reads. The placed
layout is ``floorplan_rows.png`` and its map of wiring demand
``floorplan_rows_rudy.png``.

Fence regions were tried for the front end, coordinate unit and CORDIC (the
converter's column), the segment builder and the linker's control. The
placer counted every fixed macro of the die against each region and
diverged::

    [INFO GPL-0015] Region area:                1066141.440 um^2
    [INFO GPL-0017] Fixed instances area:       1835719.200 um^2
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.4800.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The flow therefore gives the placer no regions.

4. Checks on the chosen floorplan
---------------------------------

The project's floorplan checks were run on the final database
(``build/flow_final``, flow of commit 2237eee) with the commands below, and
all passed. The bad floorplan failed the floorplan check on each of its five
faults. ::

    make -f flow/flow.mk check-place check-floorplan check-floorplan-bad
    scripts/layout/floorplan_figures.tcl 3_place.odb flow/floorplan.mk
    scripts/layout/grid_tracks.tcl 2_floorplan.odb

Their figures are given below::

    check_place: constraints, macros and supplies pass        (func and shift)
    FIGURE north_pair_gap_um  120.32
    FIGURE cells_in_halos     0
    FIGURE utilization_pct    51.4
    FIGURE chain_lengths      3311/3312/3312/3310
    FIGURE lockup_latches     4
    check_floorplan: floorplan and scan targets met
    PASS fp_utilization 51.4% of the free rows (1.918 mm2 of cells over 3.732 mm2), target 53 +- 2%
    PASS fp_square die 3084.48 x 3084.48 um, core 2358.72 x 2358.72 um
    check-floorplan-bad: every fault was found

The floorplan step reported ``Channel: 290.3 um derived, 290.3 um used`` and
``Converter supply: 7 straps to dvdd and dvss``.

5. What failed or went unchecked
--------------------------------

- Global routing does not end without overflow on the final floorplan of
  today's netlist (4,845 after five rounds, 2,209 after twenty), and no
  detailed routing was started. The reference rows
  with the new grid route with less overflow. They keep ``u_obj4`` in the
  south, which the design review found to put every 320-bit bank operation
  across the core, and they were not taken for that reason.
- The global route of the placed design builds the tree without the flow's
  timing repair and skips the router's pin access, so its figures compare
  floorplans but are not those of the route stage.
- Timing was not judged, and the tree, static drop and sign-off checks were
  not run on these placements. The static drop of the new grid is estimated
  in the specification, not measured.
- In runs 1 to 5 the converter's ``dvss`` had no supply strap. With the
  TopMetal1 stripes every 80 um the VSS TopMetal2 stripes began 88 um east of
  the converter, beyond the 80 um that the strap step looks, and it drew no
  strap to ``dvss`` (``Converter supply: 4 straps``, against 7). It showed
  when the placed layout of run 5 would not load in KLayout, which stops on
  the empty special wire left on VSS. The final run places one close pair of
  stripes just east of the halo and has all seven straps. The routing
  figures of runs 1 to 5 do not depend on it.
- Repair buffers on wires from the bank channel over the converter landed
  over 400 um from a free row in run 4 and stopped detailed placement, whose
  displacement limit is now 500 um. The tree stage's detailed placement has
  no such limit and was not run on these floorplans.
