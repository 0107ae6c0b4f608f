Routing on from saved wires: repair stage first, then the route's end
=====================================================================

1. Why
------

The route stage stops after router iteration 5 (2 h 25 min at 14 threads),
and a plain ``detailed_route`` on a database that holds wires starts with
iterations that rip up and route every net again: the repair stage's first
iteration of the last layout counted 49,815 violations at 30% of its work,
like a new route (``repairs_shape_revs_ring.rst``, section 6). Neither a
whole route nor a repair after it fits one working session.

2. Probes on the route stage's database
----------------------------------------

The router can be run one step at a time (``detailed_route -single_step_dr``,
then ``drt::step_dr``). Three probes on ``5_2_route.odb`` of the route stage
of 4037b93 (after its iteration 5) read what a step does with saved wires:

=========================================  ========  =============================================
Probe                                      threads   result
=========================================  ========  =============================================
steps around markers (rip-up modes 0       14        nothing done: the router starts with no
and 2) right after start                             markers, so both steps end at once
incremental step (rip-up mode 3)           14        visits the whole chip in 1 min 44 s, keeps
                                                     all 14.81 m of wire and counts 18,599
                                                     violations (the route stage's own count
                                                     after iteration 5: 18,551)
wires of 35 nets removed, then the         4         all 35 nets routed again, 18,732 violations
incremental step                                     counted
=========================================  ========  =============================================

A first step around the markers after the incremental one (window offset 0,
costs 8 and 32, 11 threads) took 22 min and left 14,657 violations, and the
second had come to 13,720 at 70% of its work when that run was stopped.

3. Repair stage on the route stage's wires
------------------------------------------

A first version of the new flow (commit 045c12a) ran the repair stage on the
route stage's wires, before the route's end, so that the route's end would
clear the markers of both. Its repairs on the route stage's extraction were
those of the last layout: design repair with 630 buffers and 598 cells
resized, setup from -2.974 ns to -0.370 ns (21 endpoints,
``u_slice1.u_second_product.carry[44]``, 612 cells resized) and hold from
-0.097 ns to +0.050 ns with 85 buffers, at its new hold margin of 0.05 ns.
Its incremental global route for the 3,841 nets whose pins changed or moved
took 18 min on one thread. The router's incremental step then routes again
every window that holds a changed net, and those nets lie all over the chip:
the step had counted 58,812 violations at 40% of its work and 115,547 at 60%,
after 16 min at 14 threads, like a new route's first iteration, when it was
stopped. A repair of that size costs a new route, so the repair stage now
comes after the route's end and is left out of this run (``ROUTE_REPAIR`` in
``flow/flow.mk``); it serves a repair that touches few nets.

4. Flow
-------

The stages after the route stage are now:

- The route's end (``flow/route_end.tcl``) runs in chunks of three steps
  around the markers, each chunk a run of its own that reads the route
  stage's database or the chunk before and writes ``5_5_route_end_N.odb``,
  so that a route that does not fit a working session goes on from the last
  chunk saved. ``ROUTE_END_CHUNKS`` in ``flow/flow.mk`` sets the number of
  chunks, and the steps' costs rise from chunk to chunk
  (``flow/drt_steps.tcl``).
- The repair stage (``flow/eco.tcl``) runs on the last chunk where
  ``ROUTE_REPAIR`` is 1: repairs on its extraction, the changed nets routed by
  the incremental step and the steps of a first chunk, and antenna diodes, up
  to three rounds, each routed the same way. It writes ``5_6_eco.odb``.
- The finishing step (``flow/route_finish.tcl``) cuts the converter span's
  TopMetal1 blockages back to 2 um around the analog straps
  (``flow/strap_clearance.tcl``: the floorplan's blockages lay over three of
  the four segments of all nine straps, which gave sign-off's 34 shorts on
  ``adc_avdd0``), fills the rows, joins the supply pins of every cell, fill
  included, checks antennas and writes ``6_1_fill.odb`` with its extracted
  timing.

5. Route's end
--------------

The chunks ran on the route stage's database of 4037b93 with the flow of
e0d6ef8 (chunk 0 at 14 threads, chunk 1 at 10 threads beside the finishing
and sign-off runs, chunk 2 at 14 threads). Each step's count is the router's
own, read from ``5_5_route_end_N.log``.

======  ================  ==================  =================  ==============
Chunk   costs DRC/marker  incremental step    steps at offsets   left
                                              0, -2, -4
======  ================  ==================  =================  ==============
0       8 / 32            18,599 (88 s)       14,657 (17 min),   9,929
                                              12,531 (21 min),
                                              9,929 (16 min)
1       16 / 32           9,939 (111 s)       6,352 (9 min),     3,721
                                              4,509 (9 min),
                                              3,721 (6 min)
2       32 / 64           3,736 (85 s)        2,958 (9 min),     2,505
                                              2,677 (12 min),
                                              2,505 (12 min)
======  ================  ==================  =================  ==============

The costs of 8 and 32 took a fifth to a sixth of the markers a step, and
doubling the DRC cost took a third in the first step of chunk 1. After chunk
0 the marker report (``5_5_route_end_0.rpt``) held 9,929 markers, 8,132 of
them on Metal2 (5,503 shorts, 2,628 spacing), and 32.2% in the column east of
the converter (806 to 1,210 um in x, 860 to 1,910 um in y). The fullest bins
of 100 um were those of the route stage: (800, 1,100) with 645, (1,100, 600)
544, (700, 1,100) 537, (800, 1,800) 528 and (1,100, 900) 492, so the steps
cleared the markers elsewhere first. ``route_end_markers.png`` maps them
(``scripts/layout/marker_map.py``, bins of 100 um, black is 645, north up).

After chunk 2 the report (``5_5_route_end_2.rpt``) holds 2,505 markers, 1,487
on Metal2 (1,057 shorts, 430 spacing), 385 on Metal3, 348 on Metal5 and 273
on Metal4, and they now gather in two places. The bins at (700, 1,100) and
(800, 1,100), south of the converter's south-east corner, hold 898 (36%), and
the six bins between (1,000, 600) and (1,100, 900) hold another 1,054 (42%);
the column east of the converter holds 45.7%. Later steps took fewer markers
a step (a tenth in each of the last two, 12 min each). That points to the
wiring those two places must carry rather than to the router's schedule; it
has not been checked against their routing demand. ``route_end_markers_last.png`` maps them (black is 552).

6. Final database and sign-off
------------------------------

The finishing step on chunk 2 cut 28 TopMetal1 span blockages into 72 around
the 36 strap segments, placed the fill, joined every supply pin and read
2,134 nets over the antenna ratio. Its own extraction gave setup -2.966 ns
(TNS -6,927 ns) and hold -0.107 ns at slow, against -2.974 ns and -0.097 ns on
the route stage, so the route's end changed the routed timing little. The
final stage then wrote ``6_final.odb`` and the GDS, and ``flow/seal_fill.sh``
the sealed and filled ``6_sealed.gds`` (``route_end_sealed.png`` and
``route_end_sealed_small.png``, drawn by ``make -f flow/flow.mk
picture-final``). The stages took 5 min for the finishing step, 6 min for the
report and GDS and 2.5 min for the seal ring and fill.

Sign-off judged that final database in three ``signoff run --only`` runs side
by side (6, 4 and 3 threads). Lock, design, bench, mutants and coverage ran in
CI on a fresh clone of 79b2081 (34 passed, 0 failed, 17.2 min). DRC was not
run: the first pass's DRC ran over three hours. Levels, goals, faults and
record need a whole run and were not run.

=============================  ========  ==========================================
Check                          verdict   figure
=============================  ========  ==========================================
gatesim, size, equiv, rtl,     pass      every item; the grid now passes its 11
structure, crossings, macros,            items, since the finishing step joins the
grid, rebuilt, placement,                fill cells' supply pins
corners, parasitics, sdc,
constrained, exceptions,
power, ir
frozen                         n/a       nothing listed
routing                        open      2,368 markers over 9 rules (Metal2 shorts
                                         962, spacing 428; Metal3 shorts 340,
                                         Metal5 304, Metal4 234), 807 shorts in the
                                         trace, no open net, no strap short
antenna                        open      2,134 nets over the ratio, worst 306.7 on
                                         Metal3
slack                          open      setup -3.058 ns at slow in func (1,797
                                         endpoints), hold -0.133 ns at fast (44),
                                         recovery -4.300 ns in shift, status_error
                                         -0.023 ns, ring_sdo -0.492 ns in shift
electrical                     open      2,007 pins over slew and 1,291 over
                                         capacitance at slow
clocks                         open      466.4 ps of clock slew at 4 pins at typical
lvs                            open      no open net, 146 shorts (first pass:
                                         2,993), one wire touching the inner Metal3
                                         of an RM_IHPSG13_1P_512x64_c2_bm_bist at
                                         (1131.43, 874.76) um; 54 min at 4 threads
drc                            not run
=============================  ========  ==========================================

The power check gives 178.5 mW in func at typical (83.6 mW in the clock
network, 9.8 mW in the macros), and the drop check 1.23% on VDD and 1.00% on
VSS. Every open item stands in ``signoff/pending`` with these
figures. The own
checks on the final database: ``make keepout``, ``make analog-straps``,
``make pad-list`` and ``make converter-timing`` pass every item. ``make
clock-tree`` fails four: on the routed and extracted tree the insertion at
slow reaches 3.916 ns at ``u_linker.u_banks.close_data[86]`` against 3.5 ns,
and the skew is 1.320 ns at slow, 0.958 ns at typical and 0.729 ns at fast
against 0.6 ns. The check passed on the tree stage with placement
parasitics; the routed leaf nets are detoured, as the clock slew misses show.
