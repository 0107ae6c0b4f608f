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

==========================  ================  ================
Router figure               4037b93           50% windows
==========================  ================  ================
iteration 0 at 30%          45,103            56,907
after iteration 0           211,789 (39 min)  260,295 (45 min)
after iteration 1           134,840 (19 min)  190,992 (25 min)
Metal2 shorts after 1       85,598            123,236
Metal2 spacing after 1      34,037            45,431
wire after iteration 1      14.80 m           15.04 m
==========================  ================  ================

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

The route stage ran on this database at 14 threads (flow of 2605503, 2 h
36 min). Its router iterations counted violations as follows, against the
route stages of 4037b93 and of the 50% placement (stopped after its
iteration 1):

===========================  ================  ===========  ================
Router figure                4037b93           50%          50%, band at 75%
===========================  ================  ===========  ================
iteration 0 at 30%           45,103            56,907       51,311
iteration 0 at 60%           88,177            110,801      100,498
iteration 0 at 80%           135,130           171,035      153,341
after iteration 0            211,789           260,295      236,930 (40 min)
after iteration 1            134,840           190,992      162,734 (20 min)
after iteration 2            120,899           not run      147,629 (17 min)
after iteration 3            50,699            not run      70,565 (31 min)
after iteration 4            28,475            not run      43,265 (25 min)
after iteration 5            18,551            not run      31,540 (20 min)
markers in the report        15,586            not run      19,587
wire                         14.81 m           not run      14.85 m
===========================  ================  ===========  ================

The gap to 4037b93 grew from 12% after iteration 0 to 70% after iteration
5, so the later iterations, which route again only around the markers,
cleared less of this layout's violations.

7. Route's end and finishing step
---------------------------------

One chunk of the route's end (``ROUTE_END_CHUNKS=1``, the flow's default
being three) ran on the route stage's wires at 14 threads, with the costs of
chunk 0 (8 and 32), in 53 min:

.. list-table::
   :header-rows: 1

   * - Layout
     - incremental step
     - steps at offsets 0, -2, -4
     - left
   * - 4037b93
     - 18,599 (88 s)
     - 14,657, 12,531, 9,929
     - 9,929
   * - taken
     - 31,600 (89 s)
     - 25,500 (15 min), 21,655 (18 min), 18,360 (18 min)
     - 18,360 (15,051 in the report)

The markers of the router's reports (``marker_map.py --window``) fall as
follows in the two passages, in the column east of the converter, and in the
100 um bin at (2,400 to 2,500, 2,100 to 2,200) um, the south-east corner of
``u_obj3``, where the wires from the north channel to the middle band turn
round that row's east end:

==========================  ==============  ==============  =========  ==========
Window                      4037b93,        4037b93,        taken,     taken,
                            chunk 0         chunk 2         route      chunk 0
                                                            stage
==========================  ==============  ==============  =========  ==========
passage 1                   1,378           966             555        310
passage 2                   2,196           1,054           261        179
column east of converter    3,198           1,146           4,050      2,693
corner of ``u_obj3``        134             9               2,430      2,400
whole report                9,929           2,505           19,587     15,051
==========================  ==============  ==============  =========  ==========

On the route stage of 4037b93 the two passages held 1,496 and 2,403 markers,
the column 4,150 and the corner of ``u_obj3`` 267. The windows thus took the
markers of both passages down by seven to twelve times, and the corner of
``u_obj3`` rose nine-fold, with 1,288 Metal2 shorts, 477 Metal2 spacing, 238
Metal4 and 182 Metal5 shorts at the route stage; the steps of chunk 0 took it
only to 2,400. Its cells are fewer than on 4037b93 (65.2% of the bin against
74.0% on the tree database), but the guides carry more wire through it, as
guide area per area of the bin:

===========  =======  =======  =======  =======  =========
Layout       Metal2   Metal3   Metal4   Metal5   TopMetal1
===========  =======  =======  =======  =======  =========
4037b93      16.85    15.29    12.55    6.86     1.66
taken        19.78    15.99    14.86    12.96    1.87
===========  =======  =======  =======  =======  =========

The named nets among its markers belong to ``u_slice3``, the finisher and
the linker's ``close_data``. Like passage 2, this corner lies at the end of
a bank row whose SRAMs face their pins into a channel (``u_obj3`` faces the
north channel, ``u_obj4`` the south one), so that the nets between that
channel's slice logic and the middle band go round the row's end; passage 1
lies south of the converter's south-east corner. With cells held out of the
two passages, the global router took more wire through the third place;
this run does not tell whether the windows or the repair on the guides'
route moved it there. A floorplan with the bank rows' pins facing the middle
band, which would take those nets off the rows' ends, is a change of the
floorplan's specification and has not been tried on detailed routing.

The finishing step (5 min) placed 404,210 fill cells, read 2,071 nets over
the antenna ratio and gave setup -1.679 ns (TNS -569.4 ns) and hold
-0.083 ns at slow on its own extraction, against -2.966 ns (TNS -6,927 ns)
and -0.107 ns on the final database of 4037b93. The worst path,
``u_finisher.moment_busy`` to ``u_finisher.anchor_x[19]``, loses 1.05 ns,
1.11 ns and 1.15 ns on three single-strength drivers (``inv_1``, ``inv_1``,
``buf_1``) of long routed nets. The repair after routing (``ROUTE_REPAIR``)
did not run. The report and GDS took 6 min and the seal ring and fill about
3 min. ``route_passages_sealed.png`` and ``route_passages_sealed_small.png``
draw the sealed and filled GDS (``flow/picture.py``, as ``make -f
flow/flow.mk picture-final`` draws it), and ``route_passages_markers.png``
maps the markers after chunk 0 (``scripts/layout/marker_map.py``, bins of
100 um, scaled to 640 pixels, black is 2,400).

8. Sign-off of the final database
---------------------------------

Sign-off judged the final database in five ``signoff run --only`` runs side
by side (3, 2, 2, 2 and 4 threads), with the open items as they stood for
the final database of 4037b93:

.. list-table::
   :header-rows: 1

   * - Check
     - final database of 4037b93
     - this layout
   * - lock, design, bench, coverage, mutants
     - pass
     - pass (7 min 25 s)
   * - gatesim, size, structure, crossings, equiv, grid, macros, rebuilt
     - pass
     - pass
   * - rtl
     - pass
     - fail: 2,776 of 15,007 registers and 50 of 2,405 macro inputs unmatched or differing (below)
   * - placement, corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass
   * - setup
     - -3.058 ns at slow in ``func``, 1,797 endpoints
     - -1.744 ns at slow in ``func``, 1,570 endpoints (TNS -616.6 ns)
   * - hold
     - -0.133 ns at fast, 44 endpoints
     - -0.137 ns at fast, 14 endpoints; -0.012 ns at typical, 1 endpoint
   * - recovery in ``shift``
     - -4.300 ns, 14,195 endpoints
     - -0.779 ns, 69 endpoints
   * - outputs
     - ``ring_sdo`` -0.492 ns in ``shift``; ``status_error`` -0.023 ns in ``func``
     - ``ring_sdo`` -0.296 ns in ``shift``; ``func`` meets every output
   * - slew at slow, typical, fast
     - 2,007, 95 and 17 pins
     - 752, 16 and 2 pins
   * - capacitance at slow, typical, fast
     - 1,291, 859 and 487 pins
     - 1,036, 639 and 279 pins
   * - clock slew
     - 4 pins over at typical
     - pass (the open item has no miss left)
   * - antenna
     - 2,134 nets
     - 2,071 nets
   * - router markers
     - 2,368 over 9 rules
     - 17,460 over 15 rules (Metal2 shorts 8,227, Metal2 spacing 4,006, Metal4 shorts 2,021)
   * - shorts in the trace
     - 807
     - 4,214; no open net
   * - power, ir
     - pass
     - pass; static drop 1.15% on VDD and 1.05% on VSS
   * - LVS
     - 146 shorts, no open
     - not ended (below)
   * - DRC
     - not run
     - not ended (above)

The ``rtl`` check proves next states under a pairing of the RTL's registers
with the netlist's. On this netlist 166 registers of the RTL and 23 of the
netlist were left without a partner, among them ``u_linker.cache_count[0]``
to ``[2]`` and ``u_linker.close_inflight``, although the synthesized netlist
holds registers of those names (``u_core.u_linker.cache_count[0]$_DFFE_PN0P_``)
as the netlist of 4037b93 does, where every register was paired. 51
registers read as differing (``u_linker.cache``, ``sweep_pointer``,
``sweeper``, ``sweeps_owed`` and ``u_banks.merge_copy``), 2,725 as unmatched
and 12 as undecided. The bench passes on the synthesized and the final
netlist (``gatesim``), and the final netlist is proved equal to the
synthesized one (``equiv``). The RTL changed since 4037b93 only in
``linker_slice_first``; why the pairing failed was not found, so the item
stays open and is not put down to the check.

The project's own checks on this final database: the pad list and the
analog straps pass, and so does the converter's interface timing
(``make converter-timing``). The keep-out fails on one item: two Metal2
shapes of ``u_slice2.base_my[1]`` lie over the converter's south-east corner
at (765.26, 1239.32) um, off its pins. The clock tree fails as on 4037b93:
``clk_core`` reaches 3.794 ns at slow at ``u_linker.u_queue.slot_payload[199]``
against 3.5 ns, and its skew is 1.291, 0.939 and 0.690 ns at slow, typical
and fast against 0.6 ns.

9. Not run
----------

Chunks 1 and 2 of the route's end, the repair after routing and its antenna
diodes were not run on this layout. The run of power, drop and LVS
(``signoff run --only power,ir,lvs``, two threads) was killed by the kernel
for want of memory 30 minutes after its start, while LVS extracted the GDS
beside the DRC run (12 GB), CI and two other sign-off runs; power and drop
had passed, and LVS did not end, so the open items for LVS still give the
figures of 4037b93. It was not started again, since it takes about 55
minutes. DRC (``signoff run --only drc``, two threads) was started on the
sealed GDS beside the other runs and had not ended when this record was
written, 70 minutes after its start; the first
pass's took 3 h 18 min. The kit's deck has therefore not judged this layout,
and the open item for DRC still gives the first pass's markers.

No whole sign-off run was made. The ``goals`` check needs the figures of a
whole run and stopped with an error in the ``--only`` run, and the
``record`` check compares with ``runs/signoff.csv``, which only a whole run
with ``--record`` writes: it failed on the synthesized cell count (230,460
against 244,760 of the first whole run), and its other figures were not
compared. The five ``--only`` runs read the open items as they stood for
4037b93. With the open items rewritten for this layout, the timing group
and the logic group (without ``levels``, ``goals``, ``faults`` and
``record``) were run again and ended with ``SIGNOFF PARTIAL``, every
failure on an open item (the clock slew's item, which had no miss left, is
removed).
