First routed layout and whole sign-off run
==========================================

1. Run
------

The placed and tree databases of ``route_first`` (RTL of commit 52a7828) were
routed again with the flow of commit 847bc57, which stops the detailed router
after its first iteration. The finishing stage then wrote ``6_final.odb`` and
the GDS, and ``flow/seal_fill.sh`` drew the seal ring and the fill into
``6_sealed.gds``. On that layout the whole sign-off run and the project's own
checks were run with the commands of ``make signoff``, but with the sign-off
run and the own checks side by side to save time. The converter drop check and
its bad input, which read the sign-off run's grid results, ran once those were
written::

   make -f flow/flow.mk final
   signoff run signoff/beauly_chip.toml -j 12 --out build/signoff/beauly_chip --record
   make -k fourstate scan-shift floorplan-figures keepout pad-list clock-tree converter-timing \
     fourstate-bad scan-shift-bad floorplan-figures-bad keepout-bad pad-list-bad \
     clock-tree-bad converter-timing-bad PAD_LIST=runs/pad_list.rst
   make ir-converter ir-converter-bad
   make analog-straps analog-straps-bad

The analog strap check was written during the run, because the sign-off
parasitics check could not judge the straps, and ran last.

The run's figures are in ``runs/signoff.csv``, which the command wrote. The
times of the stages are listed below.

====================================  =========  ==========
Stage                                 Threads    Time
====================================  =========  ==========
Global route (five rounds)            13         9 min
Detailed route (iteration 0)          13         49 min
Finishing, GDS, seal ring and fill    1          12 min
Sign-off run                          12         3 h 18 min
Own checks and bad inputs             2          12 min
====================================  =========  ==========

2. Routing
----------

Global routing gave the same guide as in ``route_first``, with an overflow of
13,278. The detailed router's first iteration ended with 204,690 violations,
as before, and the route was written as it stood. The wire length is 13.92 m.
The sign-off command's own run of the router's checker on ``6_final.odb``
counts 58,224 markers, fewer than the router's own count, because it leaves
out the tile-edge markers and the rechecks. The rules with the most markers
are listed below (``routing/violations.txt`` of the run).

===========================  ==========
Rule and layer               Markers
===========================  ==========
Metal spacing, Metal2        18,140
Short, Metal2                12,882
Short, Metal4                6,344
Metal spacing, Metal4        5,930
Short, Metal3                3,630
Metal spacing, Metal5        2,431
Metal spacing, TopMetal1     2,065
Short, TopMetal1             2,060
Cut short, TopVia1           1,904
Short, Metal5                1,772
Other rules                  1,066
Total                        58,224
===========================  ==========

3. Sign-off run
---------------

The run ended with ``SIGNOFF FAIL``. The table gives each check's verdict and
its main figure. Every failing item is in ``signoff/pending`` with its figure.

=============  ========  ==========================================================================
Check          Verdict   Figure
=============  ========  ==========================================================================
lock           pass      limits as locked
design         pass      14 items
bench          pass      17 items
coverage       pass      3 items
mutants        pass      2 items
structure      pass      7 items
size           open      118,624 cells without buffers and ties, at most 93,000
placement      pass      3 items
antenna        fail      2,292 nets over the ratio, worst 383.5 against 200 (Metal5)
crossings      pass      9 items
equiv          pass      6 items
rtl            pass      7 items
gatesim        pass      24 items
grid           pass      11 items
parasitics     fail      the nine analog nets have no parasitics, at every corner
electrical     fail      slew at 3,949 pins (7.52 ns against 2.51 ns), capacitance at 1,738 pins
                         (924 fF against 300 fF), slow corner
slack          fail      setup -12.20 ns (4,441 endpoints), recovery -2.46 ns, hold -0.31 ns,
                         func at slow; recovery -7.64 ns in shift
corners        pass      12 items
exceptions     pass      3 items
clocks         fail      clock slew 328.7 ps against 150 ps at 5 pins, typical corner
constrained    pass      19 items
sdc            pass      24 items
macros         pass      19 items
power          pass      177.9 mW, of which 19.4 mW in the converter
ir             pass      1.18% at u_adc/dvdd, limit 2%
routing        fail      58,224 router markers over 23 rules (section 2), 56,049 shorts in the
                         trace, nine analog straps above TopMetal1
lvs            fail      2,993 shorts, 20 wires on the inner Metal2 of macros, no opens
drc            fail      35,903 markers over 38 rules, 3 of 41 rules clean (below)
=============  ========  ==========================================================================

The DRC check ended the run, 3 h 18 min after its start. One part of the
extra rules (the front-end rules) ran for over three hours on its own, while
the main deck took 14 minutes. Its markers fall into four
groups, listed below.

=================================================  ========  ======================================
Group                                              Markers   Rules
=================================================  ========  ======================================
Router spacing, shorts, widths and vias            35,387    24, and one V2.a marker; mostly
                                                             M2.b (21,045), M4.b (7,488), M5.b
                                                             (2,971), TM1.b (1,685), TV1.a (1,004)
Exit length of wires at the pads                   458       Pad.fR on Metal2 to Metal5
Seal ring Via2 at the east edge                    10        Seal.c1.Via2, Seal.d.Via2, V2.a
Fill density                                       48        AFil.g2, M1Fil.h to M5Fil.h, M2.j
=================================================  ========  ======================================

The routing check also fails its ``top_layer`` item, on the nine analog
straps. They run on TopMetal2 because the converter's analog pins are on that
layer, and the check counts them as signal nets although they are listed as
analog ports. The row for it in ``signoff/pending`` names the check's limit,
and the own strap check stands in for it.

The power and drop figures of this run count the converter's supply twice,
because its Liberty views then carried the 9.6 mW that the limits add as the
macro's power. Commit 45397da takes it out of the views. The synthesised
netlist is the same byte for byte, and ``signoff run --only power,ir`` on the
same layout then gave 168.3 mW, 9.8 mW in the converter and 0.93% of drop at
``u_adc/dvdd``.

4. Own checks
-------------

The own checks ran on ``6_final.odb``, the clock and converter checks on the
project's extraction of it at three RC corners. Every bad input failed as
expected.

====================  ========  ===================================================================
Check                 Verdict   Figure
====================  ========  ===================================================================
fourstate             pass      every control output known after reset
scan-shift            pass      3311, 3312, 3311 and 3311 flops, every chain shifts its length
floorplan-figures     pass      51.5% of the free rows, square die of 3084.48 um (placed database)
keepout               fail      105 signal wire shapes over ``u_adc``; no cell in the halo, grid
                                ending at its edge
analog-straps         pass      nine straps, each joining its bond pad to its converter pin
pad-list              pass      68 bond pads in the specification's order
clock-tree            fail      ``clk_core`` 4.97 ns insertion and 2.67 ns skew at slow; ``clk_out``
                                1.00 ns and ``clk_ring`` 0.78 ns skew at slow
converter-timing      fail      ``en`` -2.40 ns, ``range_a`` -0.24 ns, ``range_b`` -0.19 ns setup;
                                ``dout_a[3]`` -0.05 ns hold, slow corner
ir-converter          fail      16.0 mA into each supply pin (8 mA expected), drop 1.18%; passes
                                with 8.00 mA and 0.93% after commit 45397da
====================  ========  ===================================================================

5. Causes
---------

The chip is about four times the planned size, and its linker banks, queue and
controller cross the overflowed edges of the global route. The detailed
router's single iteration leaves their nets with long detours, so the nets'
loads grew far above what the placement estimated. This is the common cause of
the routing markers, the LVS shorts, the slew and capacitance misses, and most
of the setup miss, which grew from -4.26 ns after the tree to -12.20 ns. The
worst setup path runs from the queue's head pointer to ``load_overlaps``.

The recovery misses come from the reset distribution. The release of the core
reset fans out through a chain of single-strength buffers, one of which drives
562 fF and takes 2.4 ns. In the shift mode the ``rst_n`` pad drives every flop
through the same buffers.

The clock tree balances the macro tree (SRAM clock pins and ``u_adc/clk``)
apart from the register tree, which reaches 4.97 ns at the slow corner. The
SRAM clock pins are clocked up to 2.67 ns before the latest flop.

The converter's LEF obstructs every layer from Metal1 to TopMetal2, so the
105 wire shapes over it are the detailed router's own shorts. They lie along
the converter's south edge (``u_adc`` stands from 1239.84 um up), on nets of the
linker's queue and the coordinate unit, where the router left them on the
overflowed guide. The converter's ``en`` is driven from a register that
synthesis merged with one of the CORDIC's, far from the converter.

The density windows fail because the fill is kept away from every signal wire,
so the routed core leaves too little room for it.

6. What failed or went unchecked
--------------------------------

- Every failing item above is open, and the chip is not signed off.
- Antenna repair was off, and the detailed route has one iteration only.
- The converter has no layout, so LVS and DRC treat it as a black box, and
  the density windows that contain it are low for that reason as well.
- No ECO was run on the routed database.

7. Next pass
------------

The size is the root cause. The linker's bank datapath (the 320-bit record in
five bank slices) has to shrink before routing can converge, and the RTL change
has its reason in this record and in ``route_first``. The same pass should put
drive ``en`` from a register of its own
beside the converter, build the reset distribution as a buffered tree, balance
the macro clock tree against the register tree, turn antenna repair back on,
and let the fill come closer to the wires.
