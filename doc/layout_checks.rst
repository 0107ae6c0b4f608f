========================
Beauly-DME layout checks
========================

.. sectnum::
   :depth: 2

The project's own layout checks cover the targets of the chip that the sign-off command does
not measure. Each check is a short script under ``scripts/`` that prints a ``PASS`` or ``FAIL``
line for every item and exits with status 1 on any failure, a missing input included. Each has a
bad input under ``tests/cases/``, under the check's name, on which it must fail. The make targets
are listed below. ``make own-checks`` runs every check and ``make bad-inputs`` every bad input.
The database checks take the final database unless ``LAYOUT_DB`` names another, and CI runs
the four-state run, the floorplan figures, the keep-out, the analog straps, the pad list and the
scan shift, with their bad inputs, on the placed database. CI also runs the bad inputs of the
converter timing on the placed database and of the converter's drop on a synthetic folder,
since their good runs need a clock tree and a sign-off run. The results of every check on the
final database are given in the last section.

=========================  ==========================================================  ==============
Target                     Check                                                       Input
=========================  ==========================================================  ==============
``fourstate``              no control output unknown after reset (four-state run)      RTL
``scan-shift``             every chain shifts exactly its length in test mode          database
``floorplan-figures``      starting utilization, square and core-limited die           placed database
``keepout``                converter halo, routing and grid at its edge                database
``analog-straps``          each analog strap joins its bond pad to its converter pin   database
``pad-list``               bond pads in bond order, pad cells and supplies against     database
                           the specification
``clock-tree``             clock insertion and skew at three corners                   extracted layout
``converter-timing``       setup and hold at the converter's pins and the arrival at   extracted layout
                           its clock pin, slow and fast
``ir-converter``           static drop and current at the converter's supply pins      sign-off run
``ring-chain``             two chips chained on one ``clk_ring`` close with the        constraints
                           board's 4 ns of setup and 1 ns of hold
=========================  ==========================================================  ==============

Each target has a bad-input target of the same name with ``-bad`` added. The four-state run is
described in the document Beauly-DME four-state reset simulation.

Database checks
===============

Five scripts of the project hold the layout to the floorplan, pad ring, keep-out, strap and supply
targets that the sign-off command does not measure. Each prints one ``PASS`` or ``FAIL`` line
for every item, ends with a summary line and exits with 1 when any item fails. A database,
settings file, table or results folder that cannot be read gives a ``FAIL`` line of its own
(``fp_read``, ``keepout_read``, ``strap_read``, ``pad_read`` or ``ir_read``) and exit 1, so a check that cannot
run never passes. The Tcl scripts run in OpenROAD on two threads and take under ten seconds each
on the full chip.

The figures below were measured on the placed database of the base flow (``3_place.odb``).
The floorplan figures, the keep-out and the pad list were also run on the database after clock
tree synthesis (``4_cts.odb``). No routed database and no whole sign-off run existed when they
were taken, so the drop check was run on its own test folders only.

Each check has a bad-input generator in ``tests/cases/`` under the check's name, with a README
that gives the commands. A generator copies a real database or results folder and breaks it in
the ways listed below, and the check is expected to fail on every item that it breaks. The
output of each failing run is quoted.

Floorplan figures
-----------------

The starting utilization is the standard-cell area of the placed scan netlist over the free
row area. Every standard cell but fill counts, so tie cells, clock buffers and repair buffers
are included. The free row area is the row area less the parts of the rows under a macro grown
by its halo or under a hard placement blockage. The halos (40 um for the converter, 20 um for
the SRAMs) are read from the flow's floorplan settings. The script also checks that the die
and the core are square and that the die follows from the core rather than from the pads.

The die follows from the core when its four margins are equal and each is the depth of the pad
ring plus the core ring clearance, rounded up to 30.24 um. The depth of the pad ring is taken
from the die edge to the inner edge of the corner cells, and 30.24 um is the smallest length
that holds whole sites (0.48 um) and whole rows (3.78 um). An edge needs the widths of its pad
cells, or on the west edge the converter's bond pads at their pitch as well, plus two corner
cells. The items and their limits are listed below.

====================  ========================================================================
Item                  Limit
====================  ========================================================================
``fp_target``         the flow sizes the core for ``CORE_TARGET_UTILIZATION`` = 53
``fp_utilization``    53 +- 2% of the free rows
``fp_square``         die and core square
``fp_die_from_core``  four equal margins, at least the pad ring depth plus
                      ``CORE_PAD_CLEARANCE`` and less than that plus 30.24 um
``fp_core_limited``   the length needed by the fullest edge below the die side
====================  ========================================================================

The check is run on a placed database with the flow's floorplan settings::

   scripts/layout/floorplan_figures.tcl 3_place.odb flow/floorplan.mk

The results on both databases are given below.

====================  ======================================  ======================================
Item                  ``3_place.odb``                         ``4_cts.odb``
====================  ======================================  ======================================
``fp_target``         pass, 53%                               pass, 53%
``fp_utilization``    pass, 51.5% (1.921 mm2 over             fail, 56.8% (2.116 mm2 over
                      3.728 mm2)                              3.728 mm2)
``fp_square``         pass, die 3084.48 um, core 2358.72 um   pass, the same
``fp_die_from_core``  pass, margins 362.88 um against         pass, the same
                      320.48 + 40 um
``fp_core_limited``   pass, 2320.96 um needed on the east     pass, the same
                      edge (21 pads), die 3084.48 um
====================  ======================================  ======================================

The 53% target is the starting utilization and is judged on the placed database, where it is
51.5%. The clock tree and the setup repair that follows it added 10.2% to the cell area, which
brings the free rows to 56.8% on ``4_cts.odb``. That figure is recorded for routing and is not
a miss of the starting target. The die is core-limited with 763.52 um to spare on the fullest
edge.

The bad input is a copy of ``3_place.odb`` with the die cut to 2200 um wide and every second
row removed (461 of 922), and a copy of the floorplan settings with
``CORE_TARGET_UTILIZATION = 60``. The check failed on every item::

   FAIL fp_target the flow sizes the core for CORE_TARGET_UTILIZATION = 60%, target 53%
   FAIL fp_utilization 101.2% of the free rows (1.921 mm2 of cells over 1.898 mm2), target 53 +- 2%
   FAIL fp_square die 2200.00 x 3084.48 um, core 2358.72 x 2358.72 um
   FAIL fp_die_from_core margins 362.88/362.88/-521.60/362.88 um (west/south/east/north), pad ring 320.00 um and clearance 40 um rounded up to 30.24 um, 4 corner cells
   FAIL fp_core_limited the pads need a side of 4120.00 um (31 pads on the east edge), the die side is 2200.00 um
   floorplan_figures: 5 of 5 items fail on .../bad_floorplan_figures.odb

Converter keep-out
------------------

The converter ``u_adc`` needs a 40 um halo free of cells, no signal routing over the macro and
the power grid ending at its edge. The halo is the converter's outline grown by 40 um and cut
at the core boundary, since the converter's west edge lies within 7.2 um of it. Pin shapes are read in die
coordinates from the placed instance, and each is grown by the 0.5 um that the LEF leaves open
around it. A shape over the outline may only lie on a pin of its own net. The items and their
limits are listed below, the strap items as the least count.

==========================  ==================================================================  =======
Item                        Counted                                                             Limit
==========================  ==================================================================  =======
``keepout_cells``           standard cells, fill included, that overlap the halo                0
``keepout_routing``         wire and special-wire shapes of any net but ``VDD`` and ``VSS``     0
                            over the outline and off the net's own pins
``keepout_span``            wire shapes of nets other than the nine analog nets between the     0
                            die's west edge and the outline, across the converter's bond pads
``keepout_grid_outline``    ``VDD`` and ``VSS`` shapes inside the outline other than the        0
                            stubs on ``dvdd`` and ``dvss``
``keepout_grid_halo``       ``VDD`` and ``VSS`` shapes above Metal1 in the halo that are not    0
                            straps level with ``dvdd`` or ``dvss``
``keepout_strap_dvdd``      ``VDD`` shapes that land on ``dvdd``                                1
``keepout_strap_dvss``      ``VSS`` shapes that land on ``dvss``                                1
==========================  ==================================================================  =======

The check is run on any database from the floorplan on::

   scripts/layout/keepout.tcl 3_place.odb

Every item passed on both databases, with the counts below.

==========================  ======================================  ======================================
Item                        ``3_place.odb``                         ``4_cts.odb``
==========================  ======================================  ======================================
``keepout_cells``           0 of 133,838 cells                      0 of 139,834 cells
``keepout_routing``         0 off the pins, 9 on the pins           0 off the pins, 9 on the pins
``keepout_grid_outline``    0                                       0
``keepout_grid_halo``       0, with 180 Metal1 rail pieces          0, with 180 Metal1 rail pieces
``keepout_strap_dvdd``      4 ``VDD`` shapes                        4 ``VDD`` shapes
``keepout_strap_dvss``      3 ``VSS`` shapes                        3 ``VSS`` shapes
==========================  ======================================  ======================================

In those databases the nine shapes on the pins were the TopMetal2 straps of the analog pins.
No signal net is routed at these stages, so ``keepout_routing`` covered only the special nets and must be run
again on the routed database. Item ``keepout_span`` was added after the first routed layout,
whose wires over the converter had all come through that span. On the floorplan database of
the TopMetal1 straps (run record ``analog_straps_tm1``) every item passed, and
``keepout_routing`` counted the nine TopMetal1 straps on the pins. The rows stop 20 um from every macro, so Metal1 rails reach into
the converter's 40 um halo. They carry no cell, because a hard placement blockage covers the
halo, and they are counted but not judged.

The bad input is a copy of the database with one cell moved 10 um east of the converter, a
Metal4 wire of a signal net drawn across it and a Metal3 wire of the same net in its span, a
TopMetal2 ``VDD`` stripe into it, a Metal5 ``VSS`` stripe in its north halo, and the three
``VSS`` stubs on ``dvss`` removed. On the floorplan database of the TopMetal1 straps the check
failed on the six items that were broken::

   FAIL keepout_cells 1 of 120424 standard cells within 40 um of u_adc, limit 0, first: _230446_
   FAIL keepout_routing 1 wire shapes over u_adc off its own pins, limit 0 (9 land on its pins, 10 routed signal nets), first: _000027_ on Metal4 at 412.78 1539.74
   FAIL keepout_span 1 wire shapes of other nets between the die edge and u_adc across its 9 bond pads, limit 0, first: _000027_ on Metal3 at 212.78 1569.74
   FAIL keepout_grid_outline 1 supply shapes inside u_adc besides the stubs on its pins, limit 0, first: VDD on TopMetal2 at 662.88 1439.84
   FAIL keepout_grid_halo 1 stripe shapes in the halo off the dvdd and dvss straps, limit 0, 180 Metal1 rail pieces in the halo, first: VSS on Metal5 at 462.88 1849.84
   PASS keepout_strap_dvdd 4 grid shapes of VDD land on u_adc/dvdd, at least 1
   FAIL keepout_strap_dvss 0 grid shapes of VSS land on u_adc/dvss, at least 1
   keepout: 6 of 7 items fail on .../bad_keepout.odb

Analog straps
-------------

The nine analog nets, from ``adc_ina`` to ``adc_avss1``, are joined to their bond pads by 20 um
TopMetal1 straps, drawn as fixed ordinary wires of their nets so that the extraction reads them
(Beauly-DME converter integration notes, section Analog pins).
``scripts/layout/analog_straps.tcl`` reads each strap from the net's wire. Item ``strap_NET``
passes when the following hold.

- The net has a wire and no special wire shapes.
- No shape of the wire lies above TopMetal1.
- The wire's shapes form one connected piece, joined where they touch or overlap on a shared
  layer or through a via.
- That piece lands on the net's bond pad, on the port's own pin and on its converter pin
  (``u_adc/ina`` for ``adc_ina``).
- It touches no strap or pin of the other eight nets.
- On every layer that it uses, it stands at least that layer's spacing (1.64 um on TopMetal1)
  from every ``VDD``, ``VSS``, ``IOVDD`` or ``IOVSS`` shape within 10 um of the straps. A strap
  that crosses the core ring where the ring is not opened fails here.

Each line also gives the strap's centre-line length, narrowest width and nearest supply shape.
The check is run on any database from the floorplan on::

   scripts/layout/analog_straps.tcl 6_final.odb

On the floorplan database of the TopMetal1 straps (run record ``analog_straps_tm1``) every item
passed. Each strap is four wire shapes in one piece, 20 um wide, from 245.04 um (``adc_vcm``)
to 318.37 um (``adc_avdd0``) long. The nearest supply shapes are the cut ends of the ring, 23.33
um from ``adc_avdd0`` and ``adc_avdd1``.

The bad input is a copy of the database in which five straps are broken. The wire of
``adc_avdd1`` is removed. The jog of ``adc_avdd0`` is removed, so that its two runs stand 55 um
apart. The strap of ``adc_vcm`` is moved 30 um north, where it still lands on its bond pad but
misses its port pin and its converter pin. The strap of ``adc_refn`` is drawn again as special
wiring on TopMetal2, as in the first layout. A piece of the ``VDD`` ring is put back across the
strap of ``adc_inb``. The check failed on exactly those five items, as
``bad_analog_straps.expected`` lists::

   FAIL strap_adc_inb 4 wire shapes in 1 piece, length 287.39 um, narrowest 20.00 um, 0.00 um from VDD on TopMetal1, rule 1.64 um
   FAIL strap_adc_refn no wire on adc_refn, 4 special wire shapes on TopMetal2, which extraction does not read
   FAIL strap_adc_vcm 4 wire shapes in 1 piece, length 245.04 um, narrowest 20.00 um, misses port pin adc_vcm, misses u_adc/vcm
   FAIL strap_adc_avdd0 3 wire shapes in 2 pieces, length 282.88 um, narrowest 20.00 um, limit 1 piece
   FAIL strap_adc_avdd1 no wire on adc_avdd1
   analog_straps: 5 of 9 items fail on bad.odb

The length counts the long sides of the wire shapes less the overlap at each joint, so a stub
off the path is counted too. Spacing among the straps, via cut coverage and contact with signal
nets are left to the sign-off decks, and the span's routing blockages keep signal nets out.

Pad list
--------

The pad list script writes the 68 bond pads in bond order as a table and checks the pad ring
against the pad ring table of the specification (Floorplan, pad ring, power grid and clocks,
section Pad ring). Bond 1 is the first pad east of the north-west corner, and the count runs
clockwise. Each ring pad is placed at its own bond pad, whose centre gives the position. The
converter's nine bond pads stand alone in its span. In the specification's table, the converter
span stands for these bond pads in the order of the converter's analog pins up its west edge.
Each bond pad takes one wire to the lead of the same number in the 68-lead QFN. The list gives
for every lead its bond pad, signal, side, pad cell and supply domain, read from the layout, with
the bond pad's centre. The items and their limits are listed below.

=====================  ============================================================================
Item                   Limit
=====================  ============================================================================
``pad_count``          68 bond pads, 59 of them ring pads and 9 the converter's, and no ring pad
                       without a bond pad
``pad_nets``           every pad on the port or supply of its name
``pad_cells``          ``sg13g2_IOPadIn`` on every input, ``sg13g2_IOPadOut30mA`` on every
                       output, the cell of its supply on every supply pad, and a bare
                       ``bondpad_70x70`` for each converter pad
``pad_supplies``       ``iovdd``, ``iovss``, ``vdd`` and ``vss`` of every I/O cell on
                       ``IOVDD``, ``IOVSS``, ``VDD`` and ``VSS``
``pad_order_EDGE``     the pads of each edge in the order of the specification's table (north and
                       south from west to east, east and west from south to north)
=====================  ============================================================================

The check and the pad list are run from a placed database::

   scripts/layout/pad_list.tcl 3_place.odb doc/spec_floorplan.rst runs/pad_list.rst

Every item passed on ``3_place.odb`` and on ``4_cts.odb``, and both gave the same list. The
edges fall on the bond numbers below.

=====  ===========  ==================================================================
Edge   Bonds        First and last pad
=====  ===========  ==================================================================
North  1 to 15      ``vdd_0`` to ``vss_1``
East   16 to 36     ``out_ready`` to ``out_data[0]``
South  37 to 52     ``vss_3`` to ``vdd_2``
West   53 to 68     ``iovdd_3`` to ``vss_5``, with the converter span at bonds 57 to 65
=====  ===========  ==================================================================

The bad input is a copy of a database with pads in which ``ring_sdi`` and ``ring_load`` (with
their bond pads) and the converter's bond pads of ``ina`` and ``refp`` have traded places,
``out_data[9]`` stands on an ``sg13g2_IOPadOut4mA``, the ``iovdd`` pin of ``stage_gate`` is open,
and ``test_mode`` has lost its bond pad. ``make pad-list-bad`` requires the check to fail on
exactly the six items that were broken, and it did on a copy of ``4_cts.odb``::

   FAIL pad_count 67 bond pads (58 ring pads, 9 converter pads), limit 68 (59 and 9), without a bond pad: u_pad_test_mode
   PASS pad_nets 0 pads on a net other than their name's
   FAIL pad_cells 1 pads of another cell than their port's direction or supply needs, first: u_pad_out_data_9 is sg13g2_IOPadOut4mA, not sg13g2_IOPadOut30mA
   FAIL pad_supplies 1 I/O cells without iovdd, iovss, vdd and vss on IOVDD, IOVSS, VDD and VSS, first: u_pad_stage_gate on iovdd - iovss IOVSS vdd VDD vss VSS
   FAIL pad_order_north 15 pads on the north edge against 15 in the datasheet, first difference at place 4: layout u_pad_ring_load, datasheet u_pad_ring_sdi
   PASS pad_order_east 21 pads on the east edge against 21 in the datasheet
   FAIL pad_order_south 15 pads on the south edge against 16 in the datasheet, first difference at place 10: layout u_pad_scan_out_0, datasheet u_pad_test_mode
   FAIL pad_order_west 16 pads on the west edge against 16 in the datasheet, first difference at place 10: layout u_pad_adc_ina, datasheet u_pad_adc_refp
   pad_list: 6 of 8 items fail on .../bad_pads.odb

Static drop at the converter's supply pins
------------------------------------------

The converter's digital supply draws 8 mA, and the static drop at its pins ``dvdd`` and ``dvss``
must stay within the chip's share of the ``ir_drop_pct`` of the chip's limits, which the script
reads from the limits file (see below). The script reads the ``ir`` folder of a whole sign-off run. It holds
one voltage file for each supply net, with a row for every instance pin (columns ``Instance``,
``Terminal``, ``Layer``, ``X location``, ``Y location``, ``Voltage``), and one current file with
every grid segment (``Node0`` and ``Node1`` layer and location, ``Current`` in A). Sign-off solves
the grid at the typical corner by default, so the supply is 1.2 V. A power
net that peaks above its supply or below 90% of it, or a ground net below 0 V, means the folder
was solved at another supply, and the script stops with ``ir_read``.

The current items check the load that the solver applied at each pin. The pin joins the grid as
a strip of nodes on one vertical line through the point that the voltage file gives, and the
currents of the segments that leave that strip are summed. The items and their limits are
listed below.

========================================  ===================================================
Item                                      Limit
========================================  ===================================================
``ir_dvdd``, ``ir_dvss``                  18.0 mV (1.5% of 1.2 V) from the pin's rail
``ir_current_dvdd``, ``ir_current_dvss``  8 mA +- 10% into the pin
========================================  ===================================================

The check is run after a whole sign-off run, and ``--supply`` gives another corner's supply::

   scripts/layout/ir_converter.py build/signoff/beauly_chip/ir

The converter's power is counted once. Its Liberty views carry no leakage, and sign-off adds the
configuration's ``macro_mw.beauly_adc`` of 9.6 mW to the instance, so the solver draws 8 mA
through the converter's pins (section on the whole sign-off run below).

No sign-off run existed, so the check was not run on a real folder, and on the missing folder it
failed as it must::

   FAIL ir_read no NET.voltage.csv in build/signoff/beauly_chip/ir

The limit is now the chip's share of the drop, 1.5% of the supply (18 mV at 1.2 V): the rail's
2% less the 0.5% that the integration notes leave to the drop inside the macro. With
``--table FILE`` the script also writes the drop and current at each pin as a table for the
notes.

The generator's synthetic folder holds a ``VDD`` and a ``VSS`` file with the converter pin at
its place in the layout, 6 mV from its rail, fed by two stubs of 4 mA, next to a cell and a pad.
The check passed on it::

   PASS ir_dvdd 6.00 mV (0.50% of 1.2 V) at u_adc/dvdd (757.88, 1739.84), limit 18.0 mV (1.5%, the rail's 2% less 0.5% inside the macro)
   PASS ir_dvss 6.00 mV (0.50% of 1.2 V) at u_adc/dvss (757.88, 1339.84), limit 18.0 mV (1.5%, the rail's 2% less 0.5% inside the macro)
   PASS ir_current_dvdd 8.00 mA into u_adc/dvdd over 2 segments, expected 8 mA +- 10%
   PASS ir_current_dvss 8.00 mA into u_adc/dvss over 2 segments, expected 8 mA +- 10%

The bad inputs are copies of a results folder. In the first, ``dvdd`` is moved 30 mV down,
``dvss`` 30 mV up and every current doubled, as when the converter's power is counted twice. The
second has lost the row of ``u_adc/dvss``. ``make ir-converter-bad`` requires the first to fail
on all four items and the second to stop the check, and CI runs it on the synthetic folder
(``make ir-converter-bad-synthetic``), since it has no grid results. Made from the synthetic
folder, they failed as listed::

   FAIL ir_dvdd 36.00 mV (3.00% of 1.2 V) at u_adc/dvdd (757.88, 1739.84), limit 18.0 mV (1.5%, the rail's 2% less 0.5% inside the macro)
   FAIL ir_dvss 36.00 mV (3.00% of 1.2 V) at u_adc/dvss (757.88, 1339.84), limit 18.0 mV (1.5%, the rail's 2% less 0.5% inside the macro)
   FAIL ir_current_dvdd 16.00 mA into u_adc/dvdd over 2 segments, expected 8 mA +- 10%
   FAIL ir_current_dvss 16.00 mA into u_adc/dvss over 2 segments, expected 8 mA +- 10%
   ir_converter: 4 of 4 items fail on .../bad_ir
   FAIL ir_read no row of u_adc/dvss in the voltage files of .../bad_ir_pin

Limitations
-----------

The pad order is read from the specification's pad ring table. The script finds it by its
heading (``Edge``, ``Pads in order``) and assumes the directions stated above, so a change of
that table's heading or direction must be made in the script as well.

The keep-out reads the converter's pins in any orientation, but it takes the supply straps as
horizontal, level with ``dvdd`` and ``dvss``. This holds while the converter stands R0 or MX with
its supply pins on a vertical edge.

The current items assume that only the converter draws from the strip of nodes at its pin, and
the strip tracing has been run only on the synthetic folder. The drop items do not depend on
it.

Clock insertion and skew
========================

``scripts/layout/clock_tree.tcl`` measures the three clock trees at the slow, typical and fast
corners of the kit (``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, with the
SRAMs at ``fast_1p32V_m55C``). It reads the functional constraints with the clocks propagated
and takes, at every clock pin of a flop, latch or macro, the latest arrival of the rising clock
edge from the clock pad. ``clk_out`` and ``clk_ring`` are timed from their own pads through
the test clock muxes, which the constraints hold in their functional position. Arrivals include
the late derate of 5%. A clock pin that is tied to a constant is left out and counted.

The insertion delay of a clock is its latest arrival, and its skew is the spread of the latest
arrivals over all of its sinks. The converter's clock pin ``u_adc/clk`` and the SRAM clock pins
count as sinks of ``clk_core`` like any register. The items and their limits are listed below.

==============================  ===============================================================
Item                            Limit
==============================  ===============================================================
``sinks/CORNER``                every clock pin that is not tied off is reached by a clock
``converter_sink``              ``u_adc/clk`` is a sink of ``clk_core`` at every corner
``insertion/CLOCK/CORNER``      at most 3.5 ns from the clock pad
``skew/CLOCK/CORNER``           at most 0.6 ns
``parasitics/CORNER``           every driver in the clock trees has parasitics (SPEF only)
==============================  ===============================================================

The check runs on a database with a clock tree, with parasitics either estimated from the
placement or read from one SPEF per corner (``slow.spef``, ``typ.spef`` and ``fast.spef`` in one
folder, as written by ``scripts/layout/extract.tcl``)::

   scripts/layout/clock_tree.tcl 4_cts.odb constraints/func.sdc clock_tree.rpt -placement
   scripts/layout/clock_tree.tcl 6_final.odb constraints/func.sdc clock_tree.rpt SPEF_FOLDER

A SPEF whose net names do not match the database would leave tree nets without wires and make
the tree look fast. With SPEF files the check therefore fails on any driver in a clock tree
that has no parasitics. The nets from the clock ports to their pads are bond pads and are left
out, as are the open outputs of the tree builder's dummy loads. The report lists each clock at
each corner, the arrival at every macro clock pin, and the five earliest and five latest sinks.
The check takes about two minutes on the chip.

The check was run on the database after clock tree synthesis and the repair that follows it
(``4_cts.odb`` of the base flow), with placement parasitics. It failed on seven items. The
figures are listed below in ns.

=========  ======  ======  ========  ======  ======  ==============================
Clock      Corner  Sinks   Earliest  Latest  Skew    Items
=========  ======  ======  ========  ======  ======  ==============================
clk_core   slow    12549   2.230     4.026   1.796   insertion and skew fail
clk_core   typ     12549   1.635     2.922   1.287   skew fails
clk_core   fast    12549   1.277     2.291   1.014   skew fails
clk_out    slow    348     1.998     3.029   1.031   skew fails
clk_out    typ     348     1.424     2.120   0.696   skew fails
clk_out    fast    348     1.081     1.594   0.513   pass
clk_ring   slow    365     2.542     3.332   0.791   skew fails
clk_ring   typ     365     1.879     2.409   0.530   pass
clk_ring   fast    365     1.480     1.866   0.386   pass
=========  ======  ======  ========  ======  ======  ==============================

Every one of the 13,262 clock pins is reached by its clock, and ``u_adc/clk`` is a sink of
``clk_core`` at all three corners. The skew comes from the macros and the lockup latches. The
tree builder gives the macro clock pins a tree of their own, and the nine SRAM clock pins and
``u_adc/clk`` arrive 1.3 to 1.8 ns before the latest flops at the slow corner (``u_adc/clk``
at 2.396 ns). With the macro pins and the lockup latches left out, the same database gives a
skew of 0.403, 0.426 and 0.428 ns on ``clk_core``, 0.134 to 0.137 ns on ``clk_out`` and 0.029 to
0.033 ns on ``clk_ring``. That run was made with a copy of the script for diagnosis only. The
insertion of ``clk_core`` at the slow corner misses its limit on the flops alone.

The bad input is a copy of ``4_cts.odb`` with twelve ``sg13g2_dlygate4sd3_1`` cells in front of
``u_adc/clk`` and an open clock pin on ``u_core.u_linker.u_banks.u_obj0.u_macro``. The check
failed on every item that the faults touch and exited with 1::

   FAIL sinks/slow 13262 clock pins, 0 tied off, 1 reached by no clock u_core.u_linker.u_banks.u_obj0.u_macro/A_CLK
   FAIL sinks/typ 13262 clock pins, 0 tied off, 1 reached by no clock u_core.u_linker.u_banks.u_obj0.u_macro/A_CLK
   FAIL sinks/fast 13262 clock pins, 0 tied off, 1 reached by no clock u_core.u_linker.u_banks.u_obj0.u_macro/A_CLK
   FAIL insertion/clk_core/slow 9.683 ns at u_adc/clk, limit 3.5 ns
   FAIL skew/clk_core/slow 7.467 ns from u_core.u_linker.u_banks.u_obj2.u_macro/A_CLK to u_adc/clk, limit 0.6 ns
   FAIL insertion/clk_core/typ 6.406 ns at u_adc/clk, limit 3.5 ns
   FAIL skew/clk_core/typ 4.791 ns from u_core.u_linker.u_banks.u_obj2.u_macro/A_CLK to u_adc/clk, limit 0.6 ns
   FAIL insertion/clk_core/fast 4.603 ns at u_adc/clk, limit 3.5 ns
   FAIL skew/clk_core/fast 3.343 ns from u_core.u_linker.u_banks.u_obj2.u_macro/A_CLK to u_adc/clk, limit 0.6 ns

The failures of the good database on ``clk_out`` and ``clk_ring`` were printed again.

The check was run again on the tree database of the run ``tree_second``, in which the macro
clock pins stand on the register tree, the lockup latches at their launching flops and the tree
buffers 300 um apart. Every item passed. The figures are listed below in ns.

=========  ======  ======  ========  ======  ======
Clock      Corner  Sinks   Earliest  Latest  Skew
=========  ======  ======  ========  ======  ======
clk_core   slow    12546   2.808     3.369   0.561
clk_core   typ     12546   1.971     2.473   0.503
clk_core   fast    12546   1.484     1.950   0.466
clk_out    slow    347     1.718     2.051   0.333
clk_out    typ     347     1.169     1.456   0.287
clk_out    fast    347     0.842     1.102   0.259
clk_ring   slow    365     2.077     2.232   0.154
clk_ring   typ     365     1.488     1.595   0.107
clk_ring   fast    365     1.129     1.212   0.083
=========  ======  ======  ========  ======  ======

The SRAM clock pins arrive between 2.882 and 3.197 ns at the slow corner and ``u_adc/clk`` at
3.077 ns, inside the register arrivals. The earliest sink of ``clk_out`` is the clock pin of the
record FIFO's read port. The bad input made from this database failed on the same nine items.

Converter interface timing
==========================

``scripts/layout/converter_timing.tcl`` judges the interface timing at the 27 digital pins of
``u_adc`` at the slow and fast corners. The outputs ``dout_a`` and ``dout_b`` are judged at the
registers that capture them, and the inputs ``en``, ``range_a`` and ``range_b`` at the
converter's own setup and hold arcs. Both sides are timed against the ``clk_core`` arrival at
``u_adc/clk``, so the skew between the converter's clock pin and the registers is included.
The timer takes the converter's figures from its Liberty views, and the constraints derate
those arcs by 10%, so data leave the converter 6.215 ns after its clock pin in the setup check.
The items and their limits are listed below.

==============================  ===============================================================
Item                            Limit
==============================  ===============================================================
``liberty``                     every late clock-to-output arc at least 5.65 ns, every setup
                                arc of ``en``, ``range_a`` and ``range_b`` at least 5.65 ns
``setup/CORNER/PIN``            slack of the worst path through the pin at least 0
``hold/CORNER/PIN``             slack of the worst path through the pin at least 0
``valid/CORNER/PIN``            the judged setup path of an output passes ``u_adc/clk`` and the
                                pin, so that its slack can be given against 5.65 ns
``clock/CORNER``                the ``clk_core`` arrival at ``u_adc/clk`` within 0.6 ns of its
                                arrival at every capture, range and enable register
``parasitics``                  every driver on the judged paths has parasitics (SPEF only)
==============================  ===============================================================

A pin that does not exist, or has no timed path, fails its item, and a parasitics folder that
lacks a corner's SPEF stops the check before it reads the database. The setup slack of each
output is also given against 5.65 ns after ``u_adc/clk``: the delay of the derated arc, taken
from the path, is replaced by 5.65 ns. Besides its report the check writes
``REPORT.rst``, with the slack of every pin at both corners and the clock arrivals, as tables
for the integration notes. ``make converter-pins`` joins it with the drop table of
``ir_converter.py``. The check is run like the
clock check, with a folder that holds ``slow.spef`` and ``fast.spef`` for the routed chip::

   scripts/layout/converter_timing.tcl 4_cts.odb constraints/func.sdc converter_timing.rpt -placement
   scripts/layout/converter_timing.tcl 6_final.odb constraints/func.sdc converter_timing.rpt SPEF_FOLDER

The report gives the setup and hold slack of every pin at both corners, with the register at
the other end of the path. The check takes about two minutes on the chip.

The check was run on ``4_cts.odb`` of the base flow with placement parasitics. The Liberty arcs
match the requirement. It failed on three items, and the worst slack of each group is listed
below in ns.

======================  ==================  ==================  ==================  ===================
Pins                    Setup, slow         Setup, fast         Hold, slow          Hold, fast
======================  ==================  ==================  ==================  ===================
``dout_a``, ``dout_b``  0.943 (dout_a[4])   1.550 (dout_a[11])  -0.003 (dout_b[0])  0.020 (dout_b[0])
``en``                  -2.004              0.837               3.536               1.290
``range_a``             -0.053              1.593               2.035               0.721
``range_b``             0.037               1.636               1.966               0.689
======================  ==================  ==================  ==================  ===================

The ``en`` pin is driven by ``u_core.u_cordic.g_angle[4].z_in[0]``, a CORDIC register that
synthesis merged with the enable register. Its output reaches ``en`` through two
``sg13g2_buf_1`` fanout buffers that take 2.6 ns at the slow corner. The range registers stand
about 680 um from the converter's pins, against the 60 um of the floorplan. The clocks of all
three registers arrive about 1.4 ns after the clock of ``u_adc/clk``, which is the macro skew
of the clock check above. These paths must be fixed in the RTL or the flow and judged again on
the routed chip. The enable now has a register of its own, and the flow fixes the 27 registers
beside the pins. On the tree database of that flow every item passes (run record
``reset_tree``).

The bad input is a copy of ``4_cts.odb`` with six ``sg13g2_dlygate4sd3_1`` cells, placed 1 mm
east of the converter, between ``u_adc/dout_a[5]`` and its capture register, and with
``u_adc/range_b`` left open. (Six more delay cells now stand in front of the clock pin of the
capture register of ``dout_b[7]``, and ``make converter-timing-bad`` also runs the check with a
parasitics folder that holds ``slow.spef`` alone, which must stop it; see the end of this
section.) The check failed on every item that the faults touch and exited with 1::

   FAIL setup/slow/dout_a[5] slack -4.305 ns, u_core.u_frontend.capture_a[5]$_DFF_PN0_/D
   FAIL setup/slow/range_b no timed path
   FAIL hold/slow/range_b no timed path
   FAIL setup/fast/dout_a[5] slack -0.826 ns, u_core.u_frontend.capture_a[5]$_DFF_PN0_/D
   FAIL setup/fast/range_b no timed path
   FAIL hold/fast/range_b no timed path

The three failures of the good database were printed again. The ``liberty`` item has no bad
input, since the converter views are read from the project's own folder.

On the tree database of the run ``tree_second``, with ``u_adc/clk`` on the latest leaf net near
it, the check failed only on ``setup/slow/en`` (-0.354 ns). ``range_a`` and ``range_b`` meet
setup by 1.059 and 1.182 ns at the slow corner, and every data bit meets setup by at least
1.517 ns and hold by at least 0.130 ns there (0.020 ns at the fast corner). The ``en`` pin is still driven by the merged CORDIC
register through fanout buffers.

The check was run again with the clock items, the slack against 5.65 ns and the tables, on
``4_cts.odb`` of the flow of commit 03e4e52 (timing-driven placement, tree without macro
obstructions) with placement parasitics. Every item passed. The worst slack of each pin group
is listed below in ns, with the output setup slack at 5.65 ns in parentheses.

======================  ==============================  ==============================  ===========  ===========
Pins                    Setup, slow                     Setup, fast                     Hold, slow   Hold, fast
======================  ==============================  ==============================  ===========  ===========
``dout_a``              1.618 (2.183), ``dout_a[11]``   1.894 (2.459), ``dout_a[11]``   0.185        0.076
``dout_b``              1.629 (2.194), ``dout_b[0]``    1.902 (2.467), ``dout_b[0]``    0.178        0.067
``en``                  1.601                           2.304                           0.751        0.229
``range_a``             1.626                           2.315                           0.733        0.220
``range_b``             1.483                           2.256                           0.875        0.277
======================  ==============================  ==============================  ===========  ===========

``u_adc/clk`` is reached 3.088 ns after the clock pad at the slow corner and 1.694 ns at the fast
corner. The 27 interface registers are reached between 2.986 and 3.014 ns, and between 1.594
and 1.625 ns, so the converter's clock pin stands at most 0.102 ns from any of them.

The bad input below was made from the tree database of the same flow before its tree setting
(run TD of the timing-driven placement record, obstruction-aware tree), on which the good
check had also passed with ``u_adc/clk`` at most 0.075 ns from its registers.
The bad input made from the same database failed as listed below, and the run with a
parasitics folder that holds ``slow.spef`` alone stopped before it read the database::

   FAIL setup/slow/dout_a[5] slack -3.520 ns, u_core.u_frontend.capture_a[5]$_DFF_PN0_/D
   FAIL hold/slow/dout_b[7] slack -3.431 ns, u_core.u_frontend.capture_b[7]$_DFF_PN0_/D
   FAIL setup/slow/range_b no timed path
   FAIL hold/slow/range_b no timed path
   FAIL setup/fast/dout_a[5] slack -0.446 ns, u_core.u_frontend.capture_a[5]$_DFF_PN0_/D
   FAIL hold/fast/dout_b[7] slack -1.511 ns, u_core.u_frontend.capture_b[7]$_DFF_PN0_/D
   FAIL setup/fast/range_b no timed path
   FAIL hold/fast/range_b no timed path
   FAIL clock/slow u_adc/clk at 3.061 ns, 26 registers from 2.986 ns (u_core.u_frontend.capture_a[11]$_DFF_PN0_) to 6.587 ns (u_core.u_frontend.capture_b[7]$_DFF_PN0_), 3.526 ns apart at most, limit 0.6 ns
   FAIL clock/fast u_adc/clk at 1.666 ns, 26 registers from 1.594 ns (u_core.u_frontend.capture_a[11]$_DFF_PN0_) to 3.176 ns (u_core.u_frontend.capture_b[7]$_DFF_PN0_), 1.510 ns apart at most, limit 0.6 ns
   FAIL converter_timing cannot read .../spef_slow_only/fast.spef

The capture register of ``dout_b[7]``, clocked 3.5 ns late, also fails hold, and
``range_b``'s register drops out of the clock items, which count 26 registers.

Parasitic extraction
====================

``scripts/layout/extract.tcl`` writes the parasitics of the routed chip for the two timing
checks above. It extracts the routed database with OpenRCX and the platform's rules
(``rcx_patterns.rules``), and writes one SPEF per corner into a folder::

   scripts/layout/extract.tcl 6_final.odb SPEF_FOLDER

The kit's rules describe the typical process only. The slow and fast files therefore scale
every resistance and capacitance as listed below, which is about the spread that sign-off
takes for its RC corners.

=============  =======  ==================================
File           Factor   Used at
=============  =======  ==================================
``typ.spef``   1.00     typical corner
``slow.spef``  1.11     slow corner, setup and insertion
``fast.spef``  0.89     fast corner, hold
=============  =======  ==================================

The script fails on a database that holds no routed signal wire, and on an empty SPEF file.
The extraction reads a copy of the database and writes nothing back to it.

No routed database of the chip existed when the figures above were taken. The extraction, and
the SPEF branch of both timing checks, have therefore not been run on the chip, and the
interface timing and the clock figures are still open for the extracted layout.

Scan shift simulation
=====================

Every flop of the chip is on one of four scan chains, from ``scan_in[3:0]`` to ``scan_out[3:0]``.
The chains are stitched by location after global placement, and a lockup latch is inserted
wherever a chain passes from one clock tree to another. The scan shift simulation takes a layout
database, traces each chain from its scan input pad to its scan output pad, and then shifts a
pseudo-random pattern through all four chains in test mode. The simulation uses the kit's Verilog
cell models, except for the gating cell ``sg13g2_slgcp_1``, which takes the model in ``tb/cells``,
the kit's SRAM models and the converter's black-box model. The check runs on the
placed database and again on every later one, since the clock tree adds clock buffers and hold
buffers inside the chains and routing repair can add more.

Trace
-----

The trace reads the database in OpenROAD. From the net of each ``scan_in`` port it follows the
scan data through pad cells, buffers and delay cells to the next chain element, which is the scan
input (``SCD``) of a scan flop, the data input of a lockup latch or a ``scan_out`` port. It then
continues from the output of that element. The trace of a chain fails in the cases listed below.

======================  ===========================================================================
Case                    Condition
======================  ===========================================================================
break                   no chain element follows a net, or an element's output is open
fork                    more than one chain element follows a net
loop                    the chain reaches an element that it has already passed
wrong end               the chain ends on the ``scan_out`` port of another chain
tree change             two flops in a row start from different clock trees and no lockup latch
                        stands between them
lockup phase            the gate (``GATE_N``) of a lockup latch is not on the launching flop's
                        clock tree, or is on its inverted clock
======================  ===========================================================================

A clock tree is named by the cell or port that starts it, passing buffers, inverters and clock
gates, as the stitch names it. The tree builder clones the test clock muxes, so two root cells of
the same type on the same inputs are taken as one tree. A lockup latch on the launching clock is
open while that clock is low, so it holds the launched bit through the high phase until the edge
of the capturing tree. A zero-delay simulation cannot tell this from a latch on the capturing
clock, which is why the phase is checked on the connections.

The trace also counts the flops on the four chains against every flop in the database. A flop on
no chain fails the check by itself only when every chain passes, because a broken chain leaves its
own tail off the chain.

Shift netlist
-------------

The netlist that is simulated is the database's own, reduced to the cells that can reach a
clock, reset, scan enable or scan data pin of a flop, any input of a latch, or a ``scan_out``
pad. No other cell can change the shift. The functional data input (``D``) of every flop is left
open, so it reads unknown, and a flop that takes its data input during the shift turns its chain
unknown. On the globally placed database a shift of 6,688 cycles took 17 minutes 43 seconds in
Icarus with the whole netlist (120,839 cells) and 2 minutes 37 seconds with the reduced one
(13,293 cells).

Every flop and latch output reaches its net 10 ps after the cell. Without it the simulation
races. Each buffer of a clock tree delays the edge by one simulator step, so a flop whose clock
passes more buffers than that of the flop before it takes that flop's new bit. On the tree
database with buffers 300 um apart, whose leaves stand at several depths, three chains lost
between 1 and 169 bits in this way. The tree's timing in shift is judged by the ``shift`` mode
of sign-off, not here.

Testbench
---------

The testbench ``scan_shift_tb`` holds the chip in shift mode with the pin values below.

===================  =============================================================================
Pin                  Value
===================  =============================================================================
``test_mode``        1
``scan_en``          1
``rst_n``            1, so no flop is reset and every flop starts unknown
``clk_core``         25 MHz (40 ns), first rising edge at 20 ns
``clk_out``,         0, since the test clock muxes take ``clk_core`` for every tree
``clk_ring``
``scan_in[n]``       unknown until the first bit, then a new bit 10 ns after each rising edge
``scan_out[n]``      sampled 35 ns after each rising edge
other inputs         0
===================  =============================================================================

Each chain gets its own 31-bit maximal-length sequence (x\ :sup:`31` + x\ :sup:`28` + 1) with its
own seed. The shift lasts the longest traced chain plus 512 cycles, so every chain is filled once
and then shifts out at least 512 bits, each of which has passed through every stage of the chain.
A chain of traced length L passes when both conditions below hold.

- The first known bit at ``scan_out[n]`` is sampled exactly L cycles after the first bit is
  driven. This is the length check, and it relies on the flops starting unknown.
- Every bit sampled from then on equals the bit driven L cycles earlier.

For a chain that fails, or that has no traced length because its trace failed, the testbench
reports the cycle of the first known bit and the delay at which ``scan_out`` repeats ``scan_in``,
if there is one.

Running the check
-----------------

The check is run as ``scripts/scan/run.sh DATABASE.odb WORK_DIR``. A database that a running flow
may still be writing is copied out first. The script writes ``report.txt``, the logs and the
reduced netlist into the work folder, and exits with status 0 on ``SCAN PASS`` and 1 on
``SCAN FAIL``. OpenROAD runs with two threads, and Icarus with one. A missing tool, model or
database, a trace or build that stops, a simulation that ends before its report or reports fewer
than four chains, and a time-out are failures. The lines of the report are listed below.

=======================  ==========================================================================
Line                     Meaning
=======================  ==========================================================================
``trace_n``              trace of chain n, with its flops, lockup latches and buffers, or the
                         case that breaks it
``flops``                flops on the four chains against every flop in the database
``netlist``              cells kept for the shift and cells cut
``shift_n``              shift of chain n: bits compared, or bits wrong with what ``scan_out``
                         shows
``time``                 seconds for the trace, the build and the shift, and the cycles shifted
``SCAN PASS``,           verdict, with the number of ``FAIL`` lines
``SCAN FAIL``
=======================  ==========================================================================

Results
-------

The check was run on the placed and the clock-tree databases of the same flow run. Both pass.
The figures are given below. Run times were taken with four checks and the flow sharing the
machine. A later run on ``3_place.odb`` alone beside the flow took 2 minutes 14 seconds in all
(trace 17 s, build 3 s, shift 114 s).

==========================  =========================  =========================
Figure                      ``3_place.odb``            ``4_cts.odb``
==========================  =========================  =========================
Chain lengths (flops)       3311, 3312, 3311, 3311     3311, 3312, 3311, 3311
Lockup latches              0, 0, 0, 4                 0, 0, 0, 4
Buffers on the chains       211, 257, 241, 222         280, 259, 249, 266
Flops on the chains         13,245 of 13,245           13,245 of 13,245
Cells kept for the shift    18,927 of 134,249          22,861 of 140,245
Bits compared per chain     512 or 513                 512 or 513
Cycles shifted              3824                       3824
Trace, build, shift (s)     16, 3, 96                  18, 4, 157
Result                      ``SCAN PASS``              ``SCAN PASS``
==========================  =========================  =========================

The clock-tree stage added 123 buffers to the chains, 69 of them on chain 0 and 44 on chain 3,
and 10 of the buffers on the chains are now delay cells. The tree builder cloned the test clock
muxes, which put ``scan_lockup_1`` on the clone of the ring clock mux while its launching flop
stays on the original. The trace takes the two as one tree.

The check was run again on the placed and tree databases of the run ``tree_second``, in which
the chains pass through the clock gates and each lockup latch stands at its launching flop. Both
pass, with chains of 3311, 3313, 3312 and 3309 flops, two lockup latches in chain 3 and 512 to
516 bits compared per chain. The tree builder made no clone of either clock mux in that run.

Bad input
---------

``tests/cases/scan/damage.tcl`` writes a copy of a database with one fault in every chain, as
listed below.

=======  ====================================================================  =================
Chain    Fault                                                                 Found by
=======  ====================================================================  =================
0        the tenth flop takes its own output at its scan input                 trace (break)
1        the fifth flop is clocked through an added inverter                   shift
2        the twentieth flop has its scan enable tied low                       shift
3        the first lockup latch is gated by the clock of the flop after it     trace (phase)
=======  ====================================================================  =================

The check was run on the damaged copy of ``3_place.odb`` and fails with exactly one ``FAIL`` line
for each chain. The damaged copy of ``4_cts.odb`` gives the same four lines. The report of the
first run follows.

.. code-block:: text

   FAIL trace_0 chain 0 breaks after u_core.u_finisher.u_shape.y\[17\]$_DFFE_PN0P_, as no scan input follows (9 flops from scan_in[0])
   PASS trace_1 3312 flops, 0 lockup latches and 257 buffers from scan_in[1] to scan_out[1]
   PASS trace_2 3311 flops, 0 lockup latches and 241 buffers from scan_in[2] to scan_out[2]
   FAIL trace_3 chain 3 has lockup latch scan_lockup_0 on the tree of u_core.u_clkmux_ring.u_mux, but the launching flop u_core.u_finisher.u_shape.divisor_triple\[18\]$_DFFE_PN0P_ is on that of u_pad_clk_core
   NOTE flops 9943 of 13245 flops on the four chains
   NOTE netlist 18929 cells kept for the shift, 115322 cut
   NOTE shift_0 no traced length, scan_out stays unknown
   FAIL shift_1 length 3312, 278 of 512 bits wrong, scan_out is known from cycle 3311 and repeats scan_in 3311 cycles later
   FAIL shift_2 length 3311, 513 of 513 bits wrong, scan_out stays unknown
   NOTE shift_3 no traced length, scan_out is known from cycle 3311 and repeats scan_in 3311 cycles later
   NOTE time trace 16 s, build 4 s, shift 66 s, 3824 cycles
   SCAN FAIL (4 failures)

The inverted clock makes chain 1 shift one cycle short, and the tied scan enable lets the
unknown data input into chain 2. The misplaced lockup latch of chain 3 shifts correctly in the
simulation, which shows why the trace checks its phase.

Limits
------

The simulation has no delays, so it shows the order of the chains and the logic of shift mode,
not their timing at 25 MHz, which the sign-off timing check covers in the ``shift`` mode. Capture
cycles, the ``scan_en`` transition and the functional logic are not simulated. The check has not
yet been run on the routed database ``6_final.odb``.

Seal ring and fill
==================

The flow's GDS (``6_final.gds``) holds the cells and wires of ``beauly_chip``. The step
``flow/seal_fill.sh`` reads it and writes ``6_sealed.gds`` with the kit's seal ring and the
density fill added. Every added shape is drawn in the top cell ``beauly_chip`` itself, so the
result holds the cells of the database in the same places, with no wrapper and no new cell. The
step runs in KLayout with the kit's technology (``klayout -n sg13g2``) on two threads
(``SEAL_FILL_THREADS`` sets another count). ``make -f flow/flow.mk final`` starts it after
``do-gds``::

   flow/seal_fill.sh INPUT.gds OUTPUT.gds

The step fails and leaves no output when the top cell holds no die area (189/4), when the GDS
already holds a seal ring, when a cell has neither a layout nor a LEF size, when the kit's PCell
library is not loaded, and when a fill layer receives no shape at all.

Seal ring
---------

The seal ring is the ``sealring`` PCell of the kit's ``SG13_dev`` library. It is sized so that its
EdgeSeal boundary (39/4) is the die area, 3084.48 um square, which puts the ring between 32.2 um
and 36.4 um inside the die edge. Its shapes are moved into the top cell. The bond pads begin
70 um inside the die edge, so 33.6 um lie between ring and pads, where Pad.dR recommends 25 um.

Fill patterns
-------------

Fill is drawn on the filler datatype (22) of each layer, on a grid that starts at the die's lower
left corner. The GatPoly square covers the Activ square with 0.2 um to spare on every side
(GFil.j asks 0.18 um), so the two are drawn together. On every metal a square pattern fills the
open areas. Top metal squares stand 3.2 um apart, because the kit's own fill script uses 3.05 um
rather than the minimum of 3.0 um (TM1Fil.b), which it found to give stray markers. There a
second, smaller square takes the room that the first leaves. The squares are listed below.

================  ===========  ==========  ============  ============  ==============
Layer             Square (um)  Pitch (um)  Second (um)   Pitch (um)    From wires (um)
================  ===========  ==========  ============  ============  ==============
Activ             4.6          5.8                                     1.1
GatPoly           5.0          5.8                                     1.1
Metal1 to Metal5  4.0          5.6                                     0.42
TopMetal1, 2      8.0          11.2        5.0           8.2           3.2
================  ===========  ==========  ============  ============  ==============

The routed core leaves few openings wide enough for a 4 um square, so Metal1 to Metal5 get a gap
fill as well. The room left at 0.42 um from every wire and square is cut into cells of 2.38 um,
0.42 um apart, and each piece of a cell that is at least 1.0 um wide is drawn. The pieces stand
0.42 um from metal (MFil.c) and stay under 5.0 um (MFil.a2). Two wires that reach into one cell
from opposite corners can leave a piece with a neck or a notch that is too narrow corner to
corner, so every piece is checked for its own width of 1.0 um (MFil.a1) and space of 0.42 um
(MFil.b), and dropped when it fails. The cells repeat at 2.8 um,
and on Metal1 at the row height of 3.78 um in y, so that their gaps fall on the rails and the
room between the rails of filler cells stays whole. The rows lie on that grid because the die
margin is a whole number of rows.

The fill is computed from the wires of the GDS that it is given, so each new route gets its own
fill at the same distances.

Keep-outs
---------

Fill is drawn only inside the seal ring and at least 5 um from its inner edge. Each placed cell
(standard cell, SRAM, I/O cell, corner or bond pad) is taken as one box per fill layer, drawn
around everything of the cell that the fill must keep clear of. A cell that holds no more than
two shapes on a metal, as the filler cells hold their rails on Metal1, is taken shape by shape
there. Metal fill therefore enters the standard-cell rows on Metal1 only between filler rails,
stays off the SRAMs on Metal1 to Metal4 and off the I/O cells on every metal, and covers the
SRAMs on Metal5 and above. The wires and vias of the top cell are kept clear of shape by shape.
The keep-outs are listed below with the rule or reason for each.

=====================================  ==================  =============  ===============================
Keep-out                               Fill layers         Distance (um)  Rule or reason
=====================================  ==================  =============  ===============================
seal ring, inner edge                  all                 5.0            Seal.b (4.9)
own layer, drawn, pin and slit         Metal1 to Metal5    0.42           MFil.c
own layer, drawn, pin and slit         TopMetal1, 2        3.2            TM1Fil.c, TM2Fil.c (3.0)
TRANS                                  Metal1 to Metal5    1.0            MFil.d
TRANS                                  TopMetal1, 2        4.9            TM1Fil.d, TM2Fil.d
NoMetFiller, nofill of the layer       each                0
Activ, GatPoly, Cont, pSD, nSD:block,  Activ, GatPoly      1.1            AFil.c, AFil.d, AFil.e, GFil.d,
SalBlock, NWell, nBuLay, TRANS                                            GFil.e, GFil.f
PWell:block                            Activ, GatPoly      1.5            AFil.i
outline of every cell                  Activ, GatPoly      0.5            no device layer over a cell
bond pad opening (dfpad)               Activ, GatPoly      11.2           Pad.d1R
bond pad opening (dfpad)               metals              as wires       no fill under a pad
converter ``u_adc``, outline           metals              as wires       routing blockage on every layer
converter ``u_adc``, outline           Activ, GatPoly      5.0            converter layout not known
analog straps of the converter span    all                 5.0            no tap or filler cell under
                                                                          the strap path
=====================================  ==================  =============  ===============================

The converter rows follow the integration rules of the Beauly-DME converter integration notes
(section Integration rules). The converter has no layout in the GDS, so its outline is read from
``ip/beauly_adc/beauly_adc.lef`` and the halo from ``CONVERTER_HALO`` in ``flow/floorplan.mk``. Its
40 um halo is free of cells, which a placement blockage ensures, but front-end fill stands in it.
The fill keeps 5 um from the outline, beyond every front-end filler spacing of the kit, because the
converter's own shapes near its edge are not known. Without fill in the halo the 800 um window at
the converter's north-west corner ((0, 1200) to (800, 2000)) would stay under the 25% of AFil.g2
even with the converter's layout in place at 25% Activ. The analog straps are the TopMetal1 wires of
the top cell that join a bond pad to the macro.

Results
-------

The step was run on the GDS of the first routed layout (``6_final.gds`` of the run
``signoff_first``), which holds 605,178 cells and the detailed router's wiring. It took 142 s on
two threads. The densities below were measured on the result by the kit's density deck
(``run_drc.py --density_only``), and the run record "Pad exits, seal ring and fill density on the
first routed layout" gives the figures before the gap fill.

=========  ========  ===========  ================  ===================================
Layer      Fill (%)  Density (%)  Global limit (%)  800 um windows
=========  ========  ===========  ================  ===================================
Activ      7.6       37.6         35 to 55          2 below 25 (AFil.g2), lowest 17.1
GatPoly    9.0       19.4         15 or more        no rule
Metal1     17.9      46.0         35 to 60          1 below 25 (M1Fil.h), lowest 22.3
Metal2     17.6      36.8         35 to 60          3 below 25 (M2Fil.h), lowest 20.5
Metal3     14.1      46.0         35 to 60          1 below 25 (M3Fil.h), lowest 21.7
Metal4     15.8      50.5         35 to 60          pass
Metal5     25.0      52.9         35 to 60          pass
TopMetal1  5.1       46.5         25 to 70          no rule
TopMetal2  9.6       39.9         25 to 70          no rule
=========  ========  ===========  ================  ===================================

Every failing window contains the converter, which is an empty box of 400 um by 600 um in this
GDS and takes no fill. It covers 20% to 37.5% of those windows, and the rest of each window lies
between 27% and 40%. The windows pass once the converter's own layout, with its fill, is in the
GDS. The converter then needs at most 21% Activ and 13% of each metal.

The kit's main deck, restricted to its filler and seal ring tables (AFil, GFil, MFil, TM1Fil,
TM2Fil and Seal rules), found no marker on the whole die in 18 minutes. The extra rule deck
(``sg13g2_maximal.drc``) was run on two clips of the result, 400 um square in the core and 600 um
by 300 um over the converter's north-west corner, its halo and the strap span. Its filler rules
marked only shapes that the clip edge cuts.

Not checked
-----------

- The extra rule deck ran on the two clips only, not on the whole die.
- No LVS was run with the fill in place.
- The seven 800 um windows over the converter fail, as stated above.
- The layout has not been routed again with the pad ring blockages, so the fill has not yet met
  the wiring of a route that keeps out of the pad ring.

Results on the final database
=============================

The own checks were run on the first routed layout (``6_final.odb`` of the run ``signoff_first``,
layout of flow commit 847bc57), with the own-check and bad-input targets, and the clock and converter
checks on the project's extraction of it at the three RC corners. The floorplan figures are judged
on the placed database of the same run. Every bad input failed on the items that it breaks. The
results of the good runs are listed below.

======================  ========  ==============================================================
Check                   Result    Figures
======================  ========  ==============================================================
``fourstate``           pass      every control output known after reset
``scan-shift``          pass      3311, 3312, 3311 and 3311 flops, each chain shifts its length
``floorplan-figures``   pass      51.5% of the free rows, die 3084.48 um square
``keepout``             fail      105 signal wire shapes over the converter, off its pins
``analog-straps``       pass      nine straps, 235.04 to 308.37 um long, 20 um wide
``pad-list``            pass      68 bond pads in the specification's order
``clock-tree``          fail      7 items, listed below
``converter-timing``    fail      8 items, listed below
``ir-converter``        fail      16.00 mA into each supply pin, drop 1.18% at ``dvdd``
======================  ========  ==============================================================

Of the 105 wire shapes over the converter, 103 lie at its south-west and north-west corners, on
19 nets of the linker and the coordinate unit. Every one of these nets came through the free
span between the die edge and the converter, where the overflowed global route had sent it
around the macro, and its guide cut the macro's corners through gcells that the obstruction
leaves without capacity. The converter's LEF obstructs every routing layer there, so these are
shorts that the detailed router left on that guide, and the sign-off routing check counts them
among its markers. The other two are a Metal2 jog of ``adc_dout_b[9]`` that reaches 0.19 um
past the 0.5 um opening around its pin, left by the single detailed-routing iteration. The span
is now closed by routing blockages, and an overflowed global route then cuts the macro's east
corners instead (run record ``analog_straps_tm1``).

The clock figures are given below, in ns, from the extracted layout.

==========  =======  ==========  ======
Clock       Corner   Insertion   Skew
==========  =======  ==========  ======
clk_core    slow     4.972       2.673
clk_core    typ      3.333       1.835
clk_core    fast     2.341       1.320
clk_out     slow     3.023       1.001
clk_out     typ      1.945       0.644
clk_out     fast     1.319       0.450
clk_ring    slow     3.392       0.782
clk_ring    typ      2.221       0.504
clk_ring    fast     1.513       0.347
==========  =======  ==========  ======

The skew of ``clk_core`` runs from the SRAM clock pins of the macro tree to the latest flop in
the linker's banks, and the skew of ``clk_out`` and ``clk_ring`` from a lockup latch to the latest
flop. At the converter's pins, ``en`` misses setup by 2.395 ns, ``range_a`` by 0.238 ns and
``range_b`` by 0.193 ns at the slow corner, and ``dout_a[3]``, ``dout_b[0]`` and ``dout_b[1]``
miss hold by 0.008 to 0.051 ns. Every other data bit meets setup with about 1 ns to spare.

The drop check read the sign-off run's results, in which the converter's supply current was
counted twice, once from the Liberty views' leakage and once from the limits' macro power. With
the views' leakage set to zero (commit 45397da), the same check on ``signoff run --only power,ir``
of the same layout passes with 8.00 mA into each pin and 0.93% drop at ``dvdd``.
