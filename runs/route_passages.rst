Layout with thinned passages
============================

1. Sources and changes
----------------------

This run lays out the RTL of f679e33, in which the record's ``revs`` counts
the revolutions from an object's first segment to its last, together with
the repairs of shape, revolutions and ring budget that the layout of the
route's end already held. Three changes of the flow come with it.

* ``flow/converter_straps.tcl`` (1a8cb20) read each analog strap's shapes
  through one ``dbWirePathShape`` that the path iterator fills anew at every
  step, and kept the shape objects to read later, so every shape of a strap
  read as its last segment. On the floorplan of 4037b93 the four segments of
  ``adc_avdd1`` all read as the one into the pin. Each shape is now read at
  its own step. The new floorplan has 358 span blockages (349 before), and
  none reaches a strap segment. ``strap_clearance``, run on it as a probe,
  cuts only 11 TopMetal1 blockages inside the converter's footprint, 0.5 um
  from the strap ends, where no wire fits, so the finishing step no longer
  calls it.
* Global placement thins the two passages that held 78% of the last markers
  of the route's end (section 2).
* The global-route stage repairs once more on the fresh route that its
  guides come from (section 3).

2. Three placements judged at global route
------------------------------------------

The last markers of the route's end lay in two passages for vertical wires:
south of the converter's south-east corner, and past the west end of the
south bank row, which the nets between the south channel and the middle band
must go around (1,037 nets had pins on both sides of ``u_obj4``'s row on the
tree database of 4037b93). Most of them were Metal2 shorts, where pin access
shares the vertical tracks with the wires passing through. Global placement
now sees each passage through a partial blockage, removed after global
placement as the column's is. Partial blockages must not overlap, so the
column east of the converter is split around them:

=======================  ========  ===========================
Window (um)              density   purpose
=======================  ========  ===========================
806 1260 1210 1910       85%       column, north of passage 1
806 860 960 1000         85%       column, west of passage 2
690 1000 1210 1260       50%       passage 1
960 560 1210 1000        50%       passage 2
=======================  ========  ===========================

Three placements of the same synthesis, each in a build folder of its own
at 5 threads, were taken through the global-route stage. The fill of the
passages is the cell area over the area of (700 to 1,200, 1,000 to 1,200) um
and of (1,000 to 1,200, 600 to 1,000) um on the tree database; setup is at
slow, all clocks.

==================  ============  ============  ============
Figure              no windows    60%           50%
==================  ============  ============  ============
passage 1 filled    63.2%         42.4%         35.3%
passage 2 filled    46.5%         27.8%         23.7%
HPWL after          11.05 m       11.36 m       11.35 m
placement
tree setup (TNS)    -1.09 ns      -0.80 ns      -0.28 ns
                    (-6.12 ns)    (-3.08 ns)    (-0.98 ns)
first global        17.09 m,      17.71 m,      17.79 m,
route               no overflow   no overflow   no overflow
stage's repair      stopped at    -0.057 ns     -0.352 ns
                    -3.04 ns,
                    legalization
                    failed
guides' route       n/a           17.60 m       17.94 m
before its repair   n/a           -1.773 ns     -3.615 ns
(TNS)                             (-130.0 ns)   (-514.1 ns)
after its repair    n/a           -0.541 ns     -0.034 ns
(TNS), hold                       (-1.6 ns),    (-0.117 ns),
                                  +0.008 ns     -0.019 ns
==================  ============  ============  ============

Without the windows the stage's setup repair stalled at -3.04 ns and the
legalization after it could not place two of its buffers (DPL-0036), which
ended that run. The 50% placement went on to the route stage: its tree and
its guides' route after repair read the best setup, for 2% more wire than at
60%.

3. Repair on the guides' route
------------------------------

The guides come from a fresh global route after all the stage's repairs, so
that they follow one route of the repaired netlist. The stage had timed only
the routes that its repairs left. A probe on the global-route stage database
of 4037b93 routed it afresh as the stage's hook does and read setup
-1.797 ns (TNS -840.7 ns) at slow, where the stage had reported -0.349 ns
and the routed chip read -2.966 ns. One net there, ``_132876_``, with a
bounding box of 466 um across ``u_obj4`` and the south channel, took 2.4 mm
of guides under the segment SRAMs and around the west end of the row, and
2.47 mm of routed wire; its ``inv_1`` driver took 3.1 ns on the routed chip.

``flow/post_global_route.tcl`` now times that route, runs the design and
timing repair once more on it, legalizes, and routes only the changed nets
again before it writes the guides. On the 50% placement the repair inserted
595 buffers in 499 nets and resized 84 cells for slew and capacitance, then
149 buffers and 341 resized cells for setup, and took the guides' route from
-3.615 ns to -0.034 ns. The incremental route left no overflow, and no net
was over the antenna ratio on it. The stage took 65 min at 5 threads.

4. Route stage of the 50% placement
-----------------------------------

The route stage started on this database at 14 threads and was stopped after
its iteration 1, because every count stood well above that of the layout of
4037b93 (route stage of the route's end, 14 threads):

==========================  ===============  ===============
Router figure               4037b93          50% windows
==========================  ===============  ===============
iteration 0 at 30%          45,103           56,907
after iteration 0           211,789 (39 min) 260,295 (45 min)
after iteration 1           134,840 (19 min) 190,992 (25 min)
Metal2 shorts after 1       85,598           123,236
Metal2 spacing after 1      34,037           45,431
wire after iteration 1      14.80 m          15.04 m
==========================  ===============  ===============

The cells that the windows held out of the passages went next to them. Cell
area per 100 um bin on the tree database, against the layout of 4037b93,
rose by 21 to 26 points just east of passage 1 and north of ``u_obj4`` (the
bins at 1,300 and 1,400 um in x, 1,000 um in y, to 85% and 84%), and by 12 to
24 points in the bins at 1,300 to 1,500 um in x, 900 um in y, while most bins
of the passages fell by 21 to 38 points. The thinned passages
thus moved the crowding beside them, where Metal2 carries both the pin access
of the fuller rows and the wires to ``u_obj4``'s west end. The guides'
repair adds to it (595 and 149 buffers), and this run cannot tell the two
apart.

5. Band east of passage 1 held at 75%
-------------------------------------

A fifth window holds the band from 1,210 to 1,600 um in x and 880 to
1,200 um in y at 75%. Placed (placement and tree at one thread), the band is
56.4% full against 74.0% at 50% alone, the passages 35.5% and 23.0%, the
fullest core bins 83% (86% before), and the tree reads -0.36 ns (TNS
-0.69 ns) at slow. Its first global route took 17.57 m with no overflow, and
the antenna repair took 2,430 nets over the ratio to none.

Its first global-route stage stopped in the hook's timing repair with
GRT-0228, an edge usage of 65535 where 3,400 is allowed, after the guides'
route had read -2.894 ns (TNS -115.0 ns). The hook ran both repairs inside
one incremental route, which the stage itself never does: it runs each
repair on its own, the resizer routing the nets that it changes, and wraps
only the legalization after it in an incremental route. The runs on the 50%
and 60% placements had passed the same steps. The hook now follows the
stage's order (2605503), and the stage was run again.

The second run of the stage (55 min at 14 threads) repaired on the guides'
route as the stage does: 518 buffers in 456 nets and 51 resized cells for
slew and capacitance, then 47 buffers and 185 resized cells for setup. The
guides' route (17.53 m, no overflow) went from -2.894 ns (TNS -115.0 ns),
hold -0.106 ns, to -0.595 ns (TNS -1.70 ns), hold +0.036 ns. The stage's
first route and its antenna repair matched the stopped run's figures.

The guides spread over the two passages as follows, as guide area per area
of the window on each layer (passage 1 is (700 to 1,200, 1,000 to 1,260) um,
passage 2 (960 to 1,210, 560 to 1,000) um):

===============  ====================  ====================  ====================
Metal2 / Metal3  4037b93               50%                   50%, band at 75%
===============  ====================  ====================  ====================
passage 1        14.61 / 12.84         13.59 / 10.48         12.24 / 10.09
passage 2        12.20 / 12.07         9.49 / 9.58           8.64 / 9.26
===============  ====================  ====================  ====================

``route_passages_place.png`` and ``route_passages_rudy.png`` draw this
placement and its wiring estimate (``make -f flow/flow.mk picture
congestion``).

6. Route stage of the taken placement
-------------------------------------

The route stage started on this database at 14 threads. Its first router
iteration counted violations as follows, against the same points of the
route stages of 4037b93 and of the 50% placement:

=====================  ========  ===========  ===================
Iteration 0 at         4037b93   50%          50%, band at 75%
=====================  ========  ===========  ===================
30% of its work        45,103    56,907       51,311
60%                    88,177    110,801      100,498
80%                    135,130   171,035      153,341
end of the iteration   211,789   260,295      236,930
=====================  ========  ===========  ===================

The band's window took back about half of what the passages alone had added,
and the counts stay 12% to 14% above those of 4037b93. The stage was in its
iteration 1 when this record was written, so none of its later iterations,
no route's end, finishing step, GDS or sign-off belong to this run yet.

7. Not run
----------

Routed timing, the route's end, the finishing step, the final stage, DRC,
LVS and every sign-off check were not run on the current sources. The
figures of the last final database, that of 4037b93 with the route's end of
79b2081, stay in ``signoff/pending``.
