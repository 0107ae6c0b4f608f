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
