Placement, tree and global route of the reworked design
========================================================

1. Runs
-------

The reworked RTL (track linker rework and its follow-up, clock gates with the
kit's gating cell, converter enable with its own state) was taken through
synthesis, floorplan, placement and the tree with every flow change of this
pass: the new rail stacks, the analog straps on TopMetal1, the pad ring band
blockages, the fixed converter registers, the reset trees, the lockup
placement and the macro clock pins. The runs are listed below. All ran on
the RTL of commit 2f49dd7, with four or six threads. The global routes are
``make -f flow/flow.mk grt-placed`` (the tree as the flow builds it, then
the route stage's global router on ``3_place.odb``), so their overflow
compares floorplans and is not the route stage's own figure.

=========  ==================================================================  ==========
Run        Floorplan                                                           Flow
=========  ==================================================================  ==========
cluster    bank cluster rows N1 to N3 of the corrected plan (``u_obj4`` and     ca72a3a
           ``u_link`` in N3), converter span blocked
cluster'   the same with the converter span left open to routing               ca72a3a,
                                                                               span open
first      SRAM rows of the first floorplan (``u_obj4`` with ``u_rec``          0bf8606
           in the south), new grid, converter span blocked
=========  ==================================================================  ==========

The run ``first`` was made in a scratch copy of the flow before the die-area
check was added back to ``flow/core_size.tcl``. It was then repeated with the
flow of commit 563416d from its synthesis: the tree stage ended at the same
-5.40 ns and -4,783.66 ns, and the global route of the placement at the same
8,722 overflow and 17.53 m of wire. The pictures ``reworked_place.png``
(placed layout), ``reworked_place_rudy.png`` (RUDY map of wiring demand,
``flow/congestion.py``) and ``reworked_place_units.png`` (cells by unit,
``flow/unit_map.tcl``) are those of the landing state (section 4).

2. Global route
---------------

The figures are the router's totals after five rounds
(``5_1_grt_placed.log``), and the sum of the overflow in its congestion report
after five rounds (``congestion_placed-5.rpt``).

=========  ==========  ===========  ==========  ==========
Run        Overflow    Report sum   Wire (m)    Rounds
=========  ==========  ===========  ==========  ==========
cluster    not run     56,625       not run     stopped in round 8
cluster'   74,991      50,294       19.94       5
first      8,722       11,589       17.53       5
=========  ==========  ===========  ==========  ==========

Overflow of ``first`` by layer after five rounds::

    Metal2          913016        489422           53.60%             1 /  5 / 1602
    Metal3          698863        399348           57.14%             9 /  1 / 2021
    Metal4         1258202        651809           51.80%             1 /  8 / 3276
    Metal5         1041312        380299           36.52%             5 /  1 / 1157
    TopMetal1       281536        136191           48.37%             1 /  2 / 666
    Total          4192929       2057069           49.06%            17 / 17 / 8722

On the reworked netlist the cluster rows routed far worse than the first
rows, the reverse of what the corrected plan expected, and with more wire
(19.9 m against 17.5 m). The reworked linker's slices exchange operands (the
offsets, the source m0 and mx, and mx + m0·dx of slice 0) and take the
payload of the token queue, so the cluster puts the queue, the control and
all five slices into the narrow band under row N2, where the run record of the
bank cluster rows already found the overflow of the netlist before the
rework. The first rows leave the middle band open to the linker's control
and queue. The first rows are kept (``flow/macros.tcl`` and
``flow/macro_rows.tcl`` of commit 0bf8606), and the floorplan section of the
specification says why.

3. Tree
-------

The tree stage of run ``first`` (``make -f flow/flow.mk cts``) gave the
figures below. The timing lines come from the stage's log after its bounded
setup repair and from OpenSTA on ``4_cts.odb`` with placement parasitics at
the slow corner.

=====================================================  ==================
Figure                                                 first
=====================================================  ==================
worst setup, flow log (slow)                           -5.40 ns
total negative slack, flow log                         -4,783.66 ns
worst setup, OpenSTA, placement parasitics (slow)      -5.75 ns
worst hold after repair, flow log                      +0.05 ns
clock tree check: ``clk_core`` insertion and skew      3.251 ns and 0.506 ns
at slow, every item                                    pass
``clk_out`` and ``clk_ring`` skew at slow              0.495 ns and 0.026 ns
converter timing check, every item                     pass
``en`` setup at slow, worst hold at fast               +1.656 ns, +0.061 ns
scan shift check, four chains                          pass, 2 lockup latches
=====================================================  ==================

The worst setup endpoints at slow are in the linker: the close path's
``hold_obj`` (235 of the worst 3,000 endpoints), slices 3, 1 and 0 (229, 220
and 198), the token queue's payload (181) and its control, and the
coordinate unit's ``phase_carry`` (-5.48 ns). The worst path runs from the
payload slot select (``u_banks.slot_copy``) through six ``sg13g2_buf_1``
fan-out buffers that placement repair inserted (3.1 ns), the source
multiplexer, and the offset subtraction and clamp of slice 1, whose carry
chain of ``a21oi`` and ``o21ai`` cells takes about 6 ns at slow::

    slot_copy[6]/Q        4.40
    fanout8850/X          7.47   (six buf_1)
    _361453_/Y           13.96   (offset subtraction and clamp)
    offset_held[8]/D     16.66   required 10.91, slack -5.75

The unit timing of the linker met the period without
wire load by 0.2 ns only (run record of the linker rework), so the layout
adds the whole wire delay to paths that had no margin. An earlier tree of the
cluster rows, on an intermediate state of the linker follow-up (commit
9136a51), ended its repair at -3.52 ns, so the first rows cost about 2 ns of
setup in the linker against the cluster, while they remove most of the
overflow.

4. Landing state
----------------

Two changes followed the runs above. The core side from the cell area now
goes to the nearest 30.24 um step instead of up (commit 4c28046), because the
first rows at 2358.72 um measured 51.0% of the free rows in CI, on the edge
of the 53 +- 2% target. On the RTL of 2f49dd7 that gave a 2328.48 um core at
53.0%, whose global route left 12,949 overflow after five rounds. The
linker's layout margin (commit cec5a8c, run record of the linker rework,
section 7) then grew the cell area, and the core went back to 2358.72 um at
52.8%. The flow of commit 666269b gave the figures below, from synthesis, in
the same way as the runs above.

=====================================================  ==================
Figure                                                 666269b
=====================================================  ==================
core, die, utilization of the free rows                2358.72 um,
                                                       3084.48 um, 52.8%
global route of the placement, overflow after five     9,947, 18.05 m
rounds, wire
worst setup and total, flow log after the tree (slow)  -4.58 ns,
                                                       -3,147.51 ns
worst setup and total, OpenSTA (slow)                  -4.91 ns,
                                                       -4,049.92 ns
clock tree check, every item                           pass
``clk_core`` insertion and skew at slow                3.301 ns, 0.535 ns
``clk_out`` and ``clk_ring`` skew at slow              0.353 ns, 0.147 ns
converter timing check, every item                     pass
``en`` setup at slow, worst hold at fast               +1.635 ns, +0.033 ns
scan shift check                                       pass, 2 lockups
floorplan check and floorplan figures                  pass
=====================================================  ==================

The worst endpoints moved from the slices' offsets and the close path to the
second products of slice 0 (-4.91 ns at ``u_slice0.u_second_product.sum``),
the token queue's payload slots and control, the slices 3, 0 and 1, and the
walker's window entries, wrap keys and ``best_last``. The layout margin of the
unit timing script (1.2 ns) is far less than what the layout costs these
paths, which cross the core between the north channel, the middle band and
``u_obj4`` in the south.

5. What failed or went unchecked
--------------------------------

- Placed timing misses the aim of 5% of the period (-0.43 ns) by about
  4.5 ns, in the linker. The layout margin added to the RTL (section 4) gained
  0.8 ns only; the paths between the slices, the queue and the walker need
  their placement held together, or more cycles.
- Global routing of the kept floorplan still ends with overflow after five
  rounds (9,947 at the landing state), so no detailed route was started. On
  the run ``first`` a route of twenty rounds (stopped there) brought the sum
  of its congestion report from 11,589 after five rounds to 6,515, 6,049 and
  4,590 after ten, fifteen and twenty.
- The tree stage's repair is still bounded to 10% of the failing endpoints
  (``flow/cts.mk``), which suits a design that misses by several ns.
- The scan shift check failed on its first run on the tree database, because
  the analog nets are now dont_touch and the check cuts the converter from
  them in its copy of the database. The check now clears dont_touch in that
  copy (commit 96ba14b) and passes.
