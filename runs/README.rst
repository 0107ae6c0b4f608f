Flow runs
=========

1. Runs
-------

Every run of the layout flow that decided something is listed below, failed
ones too, with its own record. The figures are those of the flow's own reports
at the stage reached (``3_detailed_place.rpt`` after placement), at the slow
corner with placement parasitics. Setup figures are for all clocks together
unless the record says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 12 10 12 8 14

   * - run
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area mm2
   * - `synth_full_rtl <synth_full_rtl.rst>`_
     - synthesis
     - not judged
     - not judged
     - not judged
     - none
     - none
     - 1.81 cells
   * - `floorplan_metal5 <floorplan_metal5.rst>`_
     - power grid, failed
     - not judged
     - not judged
     - not judged
     - none
     - none
     - 2.01 cells
   * - `place_first <place_first.rst>`_
     - detailed placement
     - -21.14
     - -62,697
     - -0.57
     - 365 (6.6%)
     - none
     - 2.21 cells
   * - `place_second <place_second.rst>`_
     - detailed placement
     - -24.64
     - -48,385
     - not judged
     - 12,412 tiles (7.0%)
     - none
     - 1.88 cells
   * - `place_repair <place_repair.rst>`_
     - setup repair on place_second
     - -10.71
     - -37,298
     - not judged
     - not judged
     - none
     - 1.89 cells
   * - `place_third <place_third.rst>`_
     - detailed placement
     - -9.87
     - -55,463
     - not judged
     - 11,189 tiles (6.1%)
     - none
     - 1.92 cells
   * - `route_first <route_first.rst>`_
     - detailed routing, third iteration not finished
     - -4.26 (tree)
     - -3,045 (tree)
     - +0.05 (tree)
     - 13,278 (global route)
     - 144,687 after two iterations
     - 2.12 cells (tree)
   * - `signoff_first <signoff_first.rst>`_
     - routed, sealed and filled GDS; whole sign-off run
     - -12.20 (sign-off)
     - -7,873 (sign-off)
     - -0.31 (sign-off)
     - 13,278 (global route)
     - 58,224 router markers; 35,903 DRC markers
     - 2.12 cells
   * - `analog_straps_tm1 <analog_straps_tm1.rst>`_
     - detailed placement; global route trial on it
     - not judged
     - not judged
     - not judged
     - 18,326 (trial)
     - none
     - 1.92 cells
   * - `tree_second <tree_second.rst>`_
     - clock tree and repair
     - -4.94 (tree)
     - -2,501 (tree)
     - +0.05 (tree)
     - not judged
     - not judged
     - 2.10 cells (tree)
   * - `reset_tree <reset_tree.rst>`_
     - clock tree, with reset trees and fixed converter registers
     - -5.84 (tree)
     - -3,431 (tree)
     - +0.05 (tree)
     - not judged
     - none
     - 2.11 cells (tree)
   * - `floorplan_rows <floorplan_rows.rst>`_
     - global route of the placed design, five rounds
     - not judged
     - not judged
     - not judged
     - 4,845 (global route of the placement, five rounds)
     - none
     - 1.92 cells
   * - `reworked_place <reworked_place.rst>`_
     - clock tree of the reworked RTL on the first rows; global route of the placed design
     - -5.40 (tree); -4.58 at the landing state
     - -4,784 (tree); -3,148 at the landing state
     - +0.05 (tree)
     - 8,722; 9,947 at the landing state (global route of the placement, five rounds)
     - none
     - 2.09 cells (tree)
   * - `timing_driven_place <timing_driven_place.rst>`_
     - clock tree with timing-driven placement; global route of the placed design and of the
       tree (global-route stage)
     - -0.40 (tree, 03e4e52); -0.27 (tree, 9d4db60)
     - -0.59 (tree, 03e4e52); -0.45 (tree, 9d4db60)
     - +0.05 (tree)
     - 598 (placement, fifteen rounds); 308 with the pocket north of the converter blocked;
       428 (global-route stage, forty rounds, 03e4e52)
     - none
     - not judged
   * - `global_route_capacity <global_route_capacity.rst>`_
     - global route of the tree with the router's capacity, the converter off the core edge and
       row S2 opened (first route of the global-route stage)
     - -0.01 (tree, 1ccaf8f); -0.67 (tree, e007da0); -0.369 (global route, e007da0)
     - -0.01 (tree, 1ccaf8f); -0.67 (tree, e007da0); -1.5 (global route, e007da0)
     - +0.05 (tree); +0.050 (global route)
     - 100 (global-route stage, forty rounds, 1ccaf8f); 0 after seventeen rounds and after
       repair (e007da0)
     - none
     - not judged
   * - `global_route_capacity <global_route_capacity.rst>`_, section 10
     - router share of Metal2 and Metal3 (0.25, 0.05): three global routes alone on the tree of
       97dfa51, one detailed-route iteration on the taken guides, and the global-route stage of
       2ab83e9 ended during its hold repair
     - -3.048 (global route, 2ab83e9)
     - -131.8 (global route, 2ab83e9)
     - -2.491 before hold repair; -1.828 when the run ended
     - 0 after 25 rounds (alone) and after 24 (stage's first route)
     - 228,951 after the first detailed-route iteration (tree database)
     - not judged
   * - `global_route_capacity <global_route_capacity.rst>`_, section 11
     - rebuild of a454abe; paths on global-route parasitics; placement density 0.57, 0.70 with
       padding, 0.66 (taken), 0.72 and 0.66 with a column blockage, and the clock range, each by
       a global route alone; the global-route stage of dca527c; two detailed-route iterations; the step
       that leaves the wires
     - -0.530 after repair (global-route stage, dca527c); -6.000 before repair (0.66, global
       route alone); -1.561 at placement (dca527c)
     - -0.7 after repair (stage, dca527c); -1,402.2 before repair (0.66, alone)
     - +0.051 after repair (stage, dca527c); -0.157 before repair (0.66, alone)
     - 0 after 21 rounds (stage, dca527c) and 16 (0.66, alone); 169 and 114 after 30 (0.57,
       padding)
     - 231,761 after the first detailed-route iteration and 150,859 after the second (tree
       database of a454abe)
     - not judged
   * - `global_route_capacity <global_route_capacity.rst>`_, section 12
     - column east of the converter held at 85% (taken) and 75% in global placement, each by a
       global route alone; the global-route stage of 4ddcb35; 30% of a first detailed-route
       iteration on each, on the stage database of dca527c with its diodes removed and with a
       fresh global route
     - -0.517 after repair (global-route stage, 4ddcb35); -0.24 (tree, 4ddcb35); -1.015 at
       placement (4ddcb35)
     - -12.4 after repair (stage, 4ddcb35); -106.1 at placement (4ddcb35)
     - -0.285 after repair (stage, 4ddcb35)
     - 0 after 23 rounds (stage, 4ddcb35), 16 (85%, alone) and 15 (75%, alone)
     - at 30% of the first iteration: 47,038 (85%), 47,533 (75%), 53,031 (dca527c, alone),
       93,173 (stage of dca527c), 56,046 (its fresh route), 89,210 (stage of 4ddcb35), 50,136
       (its fresh route)
     - not judged
   * - `route_second <route_second.rst>`_
     - global-route stage of cf2e6c1 with guides from a fresh route; detailed routing of it on
       thirteen threads, not ended
     - -0.517 after repair (global-route stage)
     - -12.4 after repair (global-route stage)
     - -0.285 after repair (global-route stage)
     - 0 after 23 rounds (stage's first route) and 16 (route for the guides)
     - 223,397 after the first detailed-route iteration, 148,546 after the second and 11,126
       after the ninth (iteration 8); not ended
     - not judged
   * - `route_third <route_third.rst>`_
     - route stage of cf7065e (router iterations 0 to 5 on the global-route stage of cf2e6c1),
       repair stage started, not ended; trial of row S2 turned and TopMetal1 tracks at 3.28 um
       to the first global route
     - -4.664 routed, before repair; -3.445 after setup repair (43 endpoints)
     - -1,200.4 routed, before repair; -149.7 after setup repair
     - -0.107 routed, before repair; +0.031 after hold repair on estimated nets
     - 0 (stage of cf2e6c1); trial: 8 after 40 rounds with TopMetal1 at 3.28 um, none with
       S2 turned alone
     - 23,071 after iteration 5 (17,022 in the marker report)
     - not judged
   * - `repairs_shape_revs_ring <repairs_shape_revs_ring.rst>`_
     - new layout run after the shape, merge and ring repairs: stages of 258bc4f to global route,
       route stage of 4037b93 (router iterations 0 to 5), repair stage started, not ended;
       sign-off of the route stage with ``--only``
     - -0.349 at global route (7 endpoints); -2.974 routed, before repair; -0.370 after setup
       repair (21 endpoints); -3.071 in sign-off of the route stage
     - -6,855 routed, before repair; -10.7 after setup repair
     - met at global route; -0.097 routed, before repair; +0.033 after hold repair on estimated
       nets; -0.122 at fast in sign-off of the route stage
     - 0
     - 18,551 after iteration 5 (15,586 in the marker report)
     - not judged
   * - `route_end_first <route_end_first.rst>`_
     - route's end in three chunks on the route stage of 4037b93 (flow of e0d6ef8 and 79b2081),
       finishing step, GDS with seal ring and fill; repair stage on the route stage stopped in its
       route; sign-off of the final database with ``--only``
     - -2.966 routed (finishing step); -3.058 in sign-off; -0.370 after the stopped repair
       stage's setup repair
     - -6,927 routed (finishing step)
     - -0.107 routed; -0.133 at fast in sign-off
     - 0
     - 2,505 after the third chunk (2,368 in sign-off's check)
     - not judged
   * - `route_passages <route_passages.rst>`_
     - RTL of f679e33; three placements with the passages thinned, judged at global route; the
       global-route stage repairing on the guides' route; route stage of the 50% placement
       stopped after iteration 1; the band east of passage 1 at 75% (flow of 5ec3eed and
       2605503): route stage, one chunk of the route's end, finishing step, GDS with seal ring
       and fill, sign-off of the final database with ``--only``
     - -1.679 routed (finishing step); -0.595 on the guides' route after repair (-2.894
       before); -0.034 for the 50% placement
     - -569.4 routed (finishing step); -1.70 on the guides' route after repair
     - -0.083 routed; +0.036 on the guides' route after repair
     - 0
     - 31,540 after iteration 5 and 18,360 after one chunk (15,051 in the marker report); 50%
       placement: 260,295 after iteration 0, 190,992 after iteration 1
     - not judged

2. Other records
----------------

Three records follow the RTL rather than the layout. ``cell_count.rst`` gives
the cell count of the first synthesis by unit and the choice of
``CORDIC_ITERATIONS``. ``pre_layout_timing.rst`` gives each unit's worst path
before layout (``scripts/timing/unit_sta.sh``) before and after its fixes.
``linker_rework.rst`` records the rework of the track linker after
``route_first``, with its cells, unit timing and rates before and after.
The congestion picture of the third placement, a RUDY map of wiring demand
made by ``flow/congestion.py``, is ``place_third_rudy.png``.
``floorplan_rows.png``, ``floorplan_rows_rudy.png`` and
``floorplan_rows_units.png`` are the placed layout, its RUDY map and its cells
by unit on the floorplan of ``floorplan_rows``, and
``floorplan_reference_units.png`` the cells by unit of the placement before
it, made by ``flow/unit_map.tcl``. ``place_density_066.png``,
``place_density_066_rudy.png`` and ``place_density_066_units.png`` are the
same three pictures of the placement at a target density of 0.66 (flow of
dca527c). ``place_column_085.png``, ``place_column_085_rudy.png`` and
``place_column_085_units.png`` are the same three pictures with the column
east of the converter held at 85% (flow of 4ddcb35). ``route_markers_a454abe.png`` maps the markers of a second
detailed-route iteration on the 0.60 placement, drawn by
``scripts/layout/marker_map.py``.
``route_fourth.png`` is the layout saved by the route stage of 4037b93 after
router iteration 5, drawn by ``flow/picture.py`` from its DEF, and
``route_fourth_markers.png`` maps its 15,586 markers in bins of 100 um,
drawn by ``scripts/layout/marker_map.py`` and scaled to 640 pixels.
``route_end_sealed.png`` and ``route_end_sealed_small.png`` are the routed,
sealed and filled layout of ``route_end_first`` at 1600 and 500 pixels, drawn
by ``make -f flow/flow.mk picture-final``, and ``route_end_markers.png`` and
``route_end_markers_last.png`` map the router's markers after its first and
third chunk in bins of 100 um (``scripts/layout/marker_map.py``, scaled to
640 pixels).
``route_passages_place.png`` and ``route_passages_rudy.png`` are the placement
and its RUDY map with the passages and the band held thinner (flow of
5ec3eed), ``route_passages_sealed.png`` and ``route_passages_sealed_small.png``
its routed, sealed and filled layout at 1600 and 500 pixels (``flow/picture.py``
on ``6_sealed.gds``), and ``route_passages_markers.png`` maps the router's
markers after the one chunk of its route's end in bins of 100 um
(``scripts/layout/marker_map.py``, scaled to 640 pixels).
``route_third.png`` is the layout saved by the route stage of cf7065e after
router iteration 5, drawn by ``flow/picture.py`` from its DEF, and
``route_third_markers.png`` maps its 17,022 markers in bins of 100 um.
``route_sealed.png`` and ``route_sealed_small.png`` are the routed, sealed
and filled layout of ``signoff_first`` at 1600 and 500 pixels, drawn by
``make -f flow/flow.mk picture-final``.
``ir_new_grid.rst`` gives the static drop of the current grid, measured by
the sign-off drop check and OpenROAD's solver on the global-route stage
database of dca527c, with what that database leaves out.
``signoff.csv`` holds the figures of each whole sign-off run, written by the
sign-off command's ``--record`` option.
``finishing_first.rst`` traces the pad exit, seal ring and fill density
markers of ``signoff_first`` to the router's wires in the pad ring and to the
fill's distance from wires, and shows the fixes of ``flow/pad_ring.tcl`` and
``flow/seal_fill.py`` on that layout with the kit's decks, without a new
route.

3. RTL freeze
-------------

The RTL is frozen at commit 52a7828, the RTL of ``place_third`` and
``route_first``. At freeze the chip testbench covers 99.03% of the RTL's
lines (2,348 of 2,371) and 96.60% of its branches (882 of 913), as the
sign-off coverage check measured it, and CI runs that check. From here on an
RTL change needs a reason from a report, a review or a failing test. The
setup misses of ``route_first`` in the linker banks, the linker controller
and the segment builder are such reasons. The linker's were taken up in
``linker_rework.rst``; the segment builder's are left for a later pass.

The RTL is frozen again at commit cec5a8c, the last change of the linker
rework, whose reasons are in ``linker_rework.rst``. At that commit the chip
bench passes its twelve runs with the workload at 115.01 Msample/s, the
mutant scores are 26 of 30 and 18 of 20, and the coverage is 99.03% of lines
and 97.34% of branches (``signoff run --only lock,design,bench,mutants,coverage``);
the Murphi envelope run of the reworked pipeline loses no token or record at
one segment every four cycles (``doc/spec_protocol.rst``). The linker's aim of
about 25,000 cells is not met: it stands at 39,936 cells, and is left open.

4. Rebuilding
-------------

Each run is rebuilt from a clean checkout with the make rules of the flow,
which restart from the saved database of the first stage whose inputs changed.

::

    make -f flow/flow.mk place            # synthesis, floorplan, placement
    make -f flow/flow.mk check-place      # constraints, macros, supplies
    make -f flow/flow.mk check-floorplan  # floorplan and scan targets
    make -f flow/flow.mk picture          # placed layout as a PNG
    make -f flow/flow.mk congestion       # RUDY map of the placed design as a PNG
    make -f flow/flow.mk units-map        # placed cells coloured by unit as a PNG
    make -f flow/flow.mk grid-tracks      # signal tracks taken by the grid's rail stacks
    make -f flow/flow.mk grt-placed       # tree and global route of the placement, no repair
    make -f flow/flow.mk final            # tree, routing, the route's end, GDS with seal ring and fill
    make -f flow/flow.mk picture-final    # routed layout as a PNG
    make signoff SIGNOFF_FLAGS=--record   # whole sign-off run and the own checks
