Second clock tree: gating cells, lockup latches and macro clock pins
====================================================================

1. Run
------

The RTL of commit 986b912, which puts the kit's gating cell
``sg13g2_slgcp_1`` behind ``clkgate``, was synthesized and placed again with
the flow of commit c9af8dc, and the tree stage of commit 89f30b9 was run on
that placement with four threads or fewer::

    make -f flow/flow.mk place NUM_CORES=4
    make -f flow/flow.mk cts NUM_CORES=3

The RTL change after freeze has its reason in the design review (cases F4
and F5) and in the gating setup miss of ``signoff_first``. The tree database
(``4_cts.odb``, md5 54e47a55142a6689f2e9de0348430056) was then judged by the
project's own checks with placement parasitics, and by the timer at one
corner per session with ``constraints/func.sdc``::

    make clock-tree LAYOUT_DB=4_cts.odb SPEF_DIR=-placement
    make converter-timing LAYOUT_DB=4_cts.odb SPEF_DIR=-placement
    make scan-shift LAYOUT_DB=4_cts.odb

The tree database of the first pass (``route_first``, RTL 52a7828,
``4_cts.odb`` with md5 6670c55f2ba8f3e1490b52c303bf5146), checked the same
way, is the reference below.

2. Clock gates
--------------

The two gates of the ring unit were a latch and an AND gate. The tree
builder took the latch as a leaf of the core tree and the AND gate as a node,
so the enable reached the AND gate about half a cycle after its clock. Both
gates are now single cells, which synthesis keeps although the platform
lists them as not to be used. The tree builder passes through each gate and
builds a tree below it, and the timer checks the enable against the gate's
own clock pin. The gating setup of both gates, from the timer's report at
each corner, is given below.

=====================  ==============  ==============  ==============
Gate                   Slow (ns)       Typical (ns)    Fast (ns)
=====================  ==============  ==============  ==============
``u_config_gate``      +3.140          +5.164          +6.353
``u_snapshot_gate``    +4.237          +5.823          +6.764
=====================  ==============  ==============  ==============

The first pass missed by 1.82 ns at the slow corner on its routed layout.
The figures here rest on placement parasitics, so the sign-off item
``slack:gating_setup`` is still to be judged on a routed layout.

Simulations take the cell from a model of the project
(``tb/cells/sg13g2_slgcp_1.v``). The ring unit bench, the twelve chip runs
(``make bench``), the four-state run and the nine unit benches pass with it.
The sign-off command, which builds its own models from Liberty, passed
``design`` and ``bench`` (``signoff run --only design,bench``), and
``gatesim`` passed all twelve runs on the synthesized netlist. Its runs on
the final netlist could not start, since no routed layout exists for this
RTL::

    ERROR gatesim      12 of 13 items passed, 160 s
            error final/build: files.odb: there is no file build/flow/results/ihp-sg13g2/beauly_chip/base/6_final.odb

Coverage (``signoff run --only coverage``) is 99.03% of lines (2,345 of
2,368) and 96.60% of branches (880 of 911), the latch's lines and branch
having left the RTL, and the mutants check (``--only mutants``) caught 26 of
30 mutants and 18 of 20 in control logic.

3. Lockup latches
-----------------

The stitch traces each flop's clock to the pad or mux that starts it and
passes through gating cells, so the flops behind the two gates now belong to
the core tree. The chains change tree twice (core to ring, ring to output)
and carry two lockup latches, against four before.

The skew of ``clk_out`` and ``clk_ring`` in the first pass came from the
lockup latches. Each latch stood at the first flop of the next tree, far from
the flops of the test clock mux that clocks it. The tree builder copied the
mux for that one distant sink (``CTS-0041`` on ``clonenet_1_u_core.clk_out_muxed``
and ``clonenet_1_u_core.clk_ring_muxed``), so the latch's gate stood on a net
of its own outside the balanced tree, about 1 ns ahead of the latest flop
(``clk_out`` skew 1.031 ns at the slow corner). The
stitch now places each latch at the launching flop. The tree builder made no
copy of either mux in this run, and both latches are sinks of the balanced
trees.

4. Macro clock pins and buffer distance
---------------------------------------

The tree builder balances the nine SRAM clock pins, the second port of
``u_rec`` and ``u_adc/clk`` only among themselves. The tree step
``flow/macro_clock_pins.tcl`` moves each of them onto a net of the register
tree of the same root that drives fewer than 8 loads, and removes the
emptied macro tree (6 cells). With buffers 300 um apart in place of 100 um,
the core tree has at least 9 buffers from root to leaf, and insertion is
3.369 ns at the slow corner. The stage's own lines are::

    Macro clock: u_core.u_linker.u_seg1.u_macro/A_CLK onto clknet_leaf_1714_adc_clk_regs, 3.018 ns at its buffer (latest register 3.326 ns), 151 um away
    Macro clock: u_adc/clk onto clknet_leaf_465_adc_clk_regs, 3.030 ns at its buffer (latest register 3.326 ns), 114 um away
    Macro clock: 11 pins moved, 6 cells of the macro tree removed

The clock check passes every item. Its figures are given below in ns, with
the first pass's in brackets.

==========  ======  ===============  ===============
Clock       Corner  Insertion        Skew
==========  ======  ===============  ===============
clk_core    slow    3.369 (4.026)    0.561 (1.796)
clk_core    typ     2.473 (2.922)    0.503 (1.287)
clk_core    fast    1.950 (2.291)    0.466 (1.014)
clk_out     slow    2.051 (3.029)    0.333 (1.031)
clk_out     typ     1.456 (2.120)    0.287 (0.696)
clk_out     fast    1.102 (1.594)    0.259 (0.513)
clk_ring    slow    2.232 (3.332)    0.154 (0.791)
clk_ring    typ     1.595 (2.409)    0.107 (0.530)
clk_ring    fast    1.212 (1.866)    0.083 (0.386)
==========  ======  ===============  ===============

The SRAM clock pins arrive between 2.882 ns (``u_link``) and 3.197 ns
(``u_obj3``) at the slow corner, and ``u_adc/clk`` at 3.077 ns. The skew of
``clk_core`` lies between register sinks (``u_segbuild.seg_myy[26]`` at
2.808 ns and ``u_linker.u_banks.old_age5[72]`` at 3.369 ns), so the tree
builder's own register spread uses 0.561 ns of the 0.6 ns limit.

5. SRAM read paths
------------------

An earlier trial had moved each macro pin onto the nearest register leaf
net, after which the SRAM read paths went from +0.18 to -0.85 ns. The cause
was found on a tree built from the same placement in a session of its own
(same command and settings as the flow, no repair), by applying three
choices of net to it. The figures are at the slow corner in ns.

=================================  ==============  ==============  ==============
Figure                             Own macro tree  Nearest leaf    Net chosen by
                                   (as built)                      the flow
=================================  ==============  ==============  ==============
``u_seg1`` clock arrival           2.336           3.152           3.064
``u_seg1`` read slack              -0.073          -0.794          -0.707
``u_seg0`` read slack              +0.304          -0.408          -0.334
Worst read slack of the others     +1.012          +0.264          +0.379
Hold misses at SRAM inputs         31              298             251
Worst hold at SRAM inputs          -0.193          -0.807          -0.679
Hold misses in all                 259             486             437
=================================  ==============  ==============  ==============

The read slack follows the SRAM clock one for one. On its own tree an SRAM
was clocked about 0.8 ns before the flops, and that lead was part of every
read path. Balanced with the flops, the SRAM loses it, and its inputs,
whose hold is 0.85 to 1.05 ns at the slow corner, need the same 0.8 ns more
delay, which is why hold repair now adds about 500 buffers where it added
292. The binding read path is from ``u_seg1`` into the linker's
``peek_end`` register, as the timer reports it on the tree database::

    0.007    3.064 ^ u_core.u_linker.u_seg1.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
    6.667    9.730 v u_core.u_linker.u_seg1.u_macro/A_DOUT[33] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    1.376   11.106 ^ _409909_/Y (sg13g2_a21oi_1)
    0.467   11.573 v _409911_/Y (sg13g2_a22oi_1)
    0.000   11.573 v u_core.u_linker.peek_end[9]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
   -0.707   slack (VIOLATED)

The read data pass through the select between ``u_seg0`` and ``u_seg1``
(1.84 ns) before a register that does not stand at either SRAM, whose own
clock arrives at 2.670 ns. The other banks, whose outputs go straight into
registers, keep +0.38 ns or more.

The flow therefore lands each SRAM on the tree net, leaf or inner, whose
clock arrives closest to 0.5 ns before the latest register. That gains 0.04
to 0.13 ns on every read path over the nearest leaf and cuts the hold misses
at the SRAM inputs by 47. It cannot go further, because the earliest tree net
within reach of a pin arrives 0 to 0.31 ns after that aim (2.826 ns in the
flow's run), and an inner net leads its leaves by one buffer only.

Useful skew on the capture registers was tried in the same session. Each
of the 15 failing ``peek_end`` and ``peek_id`` registers with a later leaf
net within 200 um was moved onto it, which delayed its clock by 0.008 to
0.047 ns only, since those leaves are balanced with its own. The paths that
start at ``peek_end`` already miss by 0.13 ns, so a delay cell would only
move the miss, and the step was not kept. The read paths of ``u_seg0`` and
``u_seg1`` need the SRAM outputs registered at the pins ahead of the select,
as the memory section of the architecture requires, which is a change of the
linker RTL.

6. Timing and cells
-------------------

The figures below come from the stage's log for the flow's constraints (test
pins free, two corners) and from the timer for ``func`` at one corner per
session, all with placement parasitics.

======================================  ===================  ===================
Figure                                  First pass           This run
======================================  ===================  ===================
Worst setup, flow, after repair         -4.26 ns             -4.94 ns
Total negative slack, flow              -3,045 ns            -2,501 ns
Worst hold, flow                        +0.05 ns             +0.05 ns
Buffers inserted (setup, hold)          526, 292             443, 507
Cells resized                           1,417                1,244
Worst setup, func, slow                 -4.530 ns            -5.146 ns
Worst setup, func, typical              not judged           -0.266 ns
Worst setup, func, fast                 not judged           +1.632 ns
Worst hold, func, slow                  -0.003 ns            +0.033 ns
Worst hold, func, fast                  not judged           -0.007 ns
SRAM read, ``u_seg1``, slow             +0.177 ns            -0.707 ns
Converter ``en`` setup, slow            -2.004 ns            -0.354 ns
Cell area                               2.116 mm2            2.101 mm2
======================================  ===================  ===================

The worst setup path is in the linker (``u_linker.u_queue.head_pointer[10]``
to ``u_linker.overlaps[2]``), as before, on a new placement. The hold miss
at the fast corner is one path into ``u_ringif.cfg_min_gap[2]``, which the
flow's hold repair, made with the flow's constraints, left at -7 ps under
``func``. The
converter's ``en`` is still driven by a CORDIC register that synthesis
merged with the enable register, 2.6 ns of buffers from the pin. The leaf
nets near the converter arrive at about 3.0 to 3.1 ns, and letting
``u_adc/clk`` reach 400 um in place of 200 um found one 0.06 ns later, which
gained 0.035 ns on ``en``, so the reach was left at 200 um.
``range_a`` and ``range_b`` meet setup by 1.06 and 1.18 ns, and every data
bit meets setup and hold.

7. Scan shift
-------------

The scan shift passes on the placed and the tree databases, with chains of
3311, 3313, 3312 and 3309 flops and two lockup latches in chain 3. On the
tree database it first failed on chains 0 to 2, which came out 1, 90 and
104 bits short. The simulation has no delays, so each clock buffer delays
the edge by one simulator step, and with leaves at several depths a flop
clocked through more buffers than the flop before it took that flop's new
bit. The shift netlist now gives every flop and latch output 10 ps, and the
check's bad input still fails on exactly its four faults.

8. What failed or went unchecked
--------------------------------

- The read paths from ``u_seg0`` and ``u_seg1`` miss setup by 0.33 and
  0.71 ns at the slow corner (section 5).
- Converter ``en`` misses setup by 0.354 ns at the slow corner.
- Setup misses by 5.15 ns in the linker at the slow corner, as in every
  earlier pass.
- Every figure rests on placement parasitics. No routed layout, extraction
  or sign-off run was made on this tree, so ``slack:gating_setup`` and the
  clock figures of the extracted layout are still open.
- The ``shift`` mode was not timed.
