=============================
Beauly-DME integration notes
=============================

.. sectnum::
   :depth: 2

Chip on the board
=================

Beauly-DME is one flat die, ``beauly_chip``, in a 68-lead QFN. It holds the 59-pad ring, the
converter span of nine bond pads, the converter macro ``u_adc`` and the core. This chapter gives
what the board and the package need. The pins and their functions are specified in the
Beauly-DME interface specification.

Bond order
----------

Every bond pad takes one wire to one lead, with no down-bond. The bonds are counted clockwise
from the north-west corner of the die, seen from its top, and lead *n* is bonded to bond pad
*n*. The usual QFN count runs counter-clockwise seen from the top, so the assembly's bond
diagram must confirm this numbering before the board footprint is drawn from it. The edges fall
on the leads listed below.

=====  ===========  ==================================================================
Edge   Leads        Pads
=====  ===========  ==================================================================
North  1 to 15      two core supply pairs, one I/O pair, ring, stage, reset and status
East   16 to 36     one I/O pair, ``clk_out`` and the board output port
South  37 to 52     two core supply pairs, one I/O pair, scan and test
West   53 to 68     one I/O pair, two core supply pairs, ``clk_core``, and the converter
                    span at leads 57 to 65
=====  ===========  ==================================================================

The full list, with the bond pad, signal, side, pad cell and supply domain of every lead, is
written from the layout by ``scripts/layout/pad_list.tcl``, which also fails when the layout
departs from the pad table of the specification. It stands in ``runs/pad_list.rst`` and in the
hand-off views.

Supply pads
-----------

The supplies are listed below. The voltage ranges are those of the sign-off corners.

=============================  =========  ==============  ====================================
Supply                         Nominal    Range           Pads, and what they feed
=============================  =========  ==============  ====================================
``VDD``, ``VSS``               1.2 V      1.08 to 1.32 V  six pairs, two on each of the north,
                                                          south and west edges; core grid, core
                                                          side of every I/O cell, converter
                                                          ``dvdd`` and ``dvss``
``IOVDD``, ``IOVSS``           3.3 V      3.0 to 3.6 V    four pairs, one on each edge; pad
                                                          drivers and receivers
``adc_avdd0``, ``adc_avss0``,  see below  see below       bare bond pads strapped to the
``adc_avdd1``, ``adc_avss1``                              converter's analog pins, joined to no
                                                          chip supply
=============================  =========  ==============  ====================================

The analog supplies are set by the analog team's note and are not handled by the digital
design.

The static drop is held within 2% of each rail. At the converter's digital supply pins, which
draw 8 mA, the chip grid keeps 1.5% and leaves 0.5% to the macro (section Supplies of the
integration rules below).

Power-up and reset
------------------

The chip has no power-on reset of its own, and the design sets no order between ``VDD`` and
``IOVDD``. The board brings it up as follows.

1. ``rst_n`` is held low while the supplies rise, with ``test_mode`` and ``scan_en`` low. The
   reset asserts asynchronously in all three clock domains, so the outputs are at their reset
   levels as soon as the supplies are up: ``out_valid``, ``ring_sdo``, ``status_active`` and
   ``status_error`` are low and the converter enable is low.
2. ``clk_core``, ``clk_out`` and ``clk_ring`` are started, in any order. Each domain leaves
   reset two edges of its own clock after ``rst_n`` rises, and a domain whose clock is stopped
   stays in reset until its clock runs.
3. ``rst_n`` is released. The first ring edge after the ring domain leaves reset shifts
   normally, and loads are ignored only while that domain is in reset. The configuration is
   written over the ring and reaches the core by the configuration transfer.
4. The converter enable rises at the first core edge after the release, and the first two
   conversions are discarded. Angles, and so ``status_active``, become valid at sample 64 of the
   revolution that starts at the second ``stage_index`` pulse after the release.
5. ``out_valid`` stays low until the first record is queued.

The soft resets ``core_reset`` and ``out_reset`` in ``CTRL`` reset one domain alone and keep the
configuration. Their effects at the pins are given in the interface specification (section
Resets).

Clocks and port budgets
-----------------------

The three clocks are asynchronous to each other and each enters on its own pad, at the periods
of 8.695 ns (``clk_core``), 20 ns (``clk_out``) and 40 ns (``clk_ring``). The board budgets are
counted from the pad edge of the clock, and the constraints take them as listed below. Every
output drives 10 pF.

===========================  ============  ===========  =========  ==========================
Pins                         Clock         Board side   Chip side  Constraint
===========================  ============  ===========  =========  ==========================
``out_data``, ``out_valid``  ``clk_out``   8 ns         12 ns      output delay 8 ns (max),
                                                                   0 ns (min)
``out_ready``                ``clk_out``   12 ns, held  8 ns       input delay 12 ns (max),
                                           2 ns                    2 ns (min)
``ring_sdi``, ``ring_load``  ``clk_ring``  20 ns, held  20 ns      input delay 20 ns (max),
                                           2 ns                    2 ns (min)
``ring_sdo``                 ``clk_ring``  24 ns        16 ns,     output delay 24 ns (max),
                                                        held 3 ns  -3 ns (min)
===========================  ============  ===========  =========  ==========================

The board side of ``ring_sdo`` is the next chip's ``ring_sdi`` budget with 4 ns of setup and 1 ns
of hold for the trace and the ``clk_ring`` skew between chained chips.

The setup uncertainty is 3% of each period (0.261 ns on ``clk_core``, 0.6 ns on ``clk_out`` and
1.2 ns on ``clk_ring``) and the hold uncertainty 50 ps. The output path of the board port runs
from the ``clk_out`` pad through the test clock mux and the tree to the register and out through
an ``sg13g2_IOPadOut30mA`` into 10 pF. The pad alone takes about 4.1 ns at the slow corner, and
the whole path was estimated at 6 to 7 ns of the 12 ns. The clock trees keep insertion under
3.5 ns and skew under 0.6 ns at every corner.

The measured figures at these ports are listed below. They come from the release run, which
has not been made yet. ``make signoff`` gives them in its timing report.

===========================  ======  ===========  ===========  ===========
Pins                         Corner  Setup slack  Hold slack   Result
===========================  ======  ===========  ===========  ===========
``out_data``, ``out_valid``  slow
``out_data``, ``out_valid``  fast
``out_ready``                slow
``out_ready``                fast
``ring_sdi``, ``ring_load``  slow
``ring_sdi``, ``ring_load``  fast
``ring_sdo``                 slow
``ring_sdo``                 fast
===========================  ======  ===========  ===========  ===========

Converter macro
===============

The converter ``beauly_adc`` is the analog team's hard macro, instance ``u_adc`` of
``beauly_chip``. It digitizes the two collector inputs and delivers two 12-bit codes per
``clk_core`` cycle. Its LEF, Liberty, black-box and simulation views are written by this
project from the analog team's note and are kept in ``ip/beauly_adc``. The LEF, the three
Liberty files and the black-box netlist model are generated by ``ip/beauly_adc/make_views.py``,
which holds every figure below. Sign-off writes them again into ``build/views/beauly_adc`` and
compares them with the committed files (``[[rebuilt]]`` in ``signoff/beauly_chip.toml``), so a
figure changed in one place only fails the run.

Outline and pins
----------------

The macro is 400 um wide and 600 um tall (LEF ``CLASS BLOCK``, ``SIZE 400 BY 600``), placed R0
with its west edge on the core's west boundary at mid-height of the die. The digital pins face
east toward the front end. The pin groups are listed below, with y counted from the macro's
lower edge.

=================  ======  =========  ===============  ==========================================
Pins               Dir     Layer      Edge             Position
=================  ======  =========  ===============  ==========================================
``dout_a[11:0]``   out     Metal3,    east             y 390.60 down to 316.68, bit 11 at the top
                           Metal2
``range_a``        in      Metal3     east             y 309.96
``clk``            in      Metal2     east             y 303.24
``en``             in      Metal3     east             y 296.52
``range_b``        in      Metal2     east             y 289.80
``dout_b[11:0]``   out     Metal2,    east             y 283.08 down to 209.16, bit 0 at the top
                           Metal3
``dvdd``           supply  TopMetal1  east             x 390 to 400, y 430 to 570
``dvss``           supply  TopMetal1  east             x 390 to 400, y 30 to 170
analog             inout   TopMetal1  west             20 x 20 um, pitch 66.67 um
=================  ======  =========  ===============  ==========================================

The 28 digital pins stand at a pitch of 6.72 um (16 Metal3 tracks), alternately on Metal3 and
Metal2, each 0.5 um wide and 2 um deep, all in the middle third of the east edge. The analog
pins are, from north to south, ``avdd0``, ``avss0``, ``ina``, ``refp``, ``vcm``, ``refn``,
``inb``, ``avss1`` and ``avdd1``, each joined to the chip port ``adc_<pin>``.

The LEF obstructs the whole macro on every layer from Metal1 to TopMetal2 and leaves a 0.5 um
gap around each digital pin and a 2 um gap around each supply and analog pin, so no signal can
be routed over the macro. Every pin is on a signal layer (Metal1 to TopMetal1), the analog pins
included, and TopMetal2 is obstructed over the whole outline.

Interface timing
----------------

The analog team's note gives one figure for every corner. The Liberty views carry the same
figures at the slow (``slow_1p08V_125C``), typical (``typ_1p20V_25C``) and fast
(``fast_1p32V_m40C``) corners, as listed below.

====================================  ==========  ===============================================
Arc                                   Value       Liberty
====================================  ==========  ===============================================
``en``, ``range_a``, ``range_b``      5.65 ns     ``setup_rising`` to ``clk``
setup
same pins, hold                       0 ns        ``hold_rising`` to ``clk``
``dout_a``, ``dout_b`` late           5.65 ns     ``rising_edge`` arc, ``sdf_cond "late"``
``dout_a``, ``dout_b`` early          0 ns        ``rising_edge`` arc, ``sdf_cond "early"``
====================================  ==========  ===============================================

Each output pin has two ``rising_edge`` arcs from ``clk``, so that setup checks use the late
arc and hold checks the early one. OpenSTA merges two arcs of the same pin and type unless they
differ in ``sdf_cond``, so each carries its own. This was checked with OpenSTA 3.1.0 on a
netlist of one kit flop driving ``en`` and one capturing ``dout_a[0]``, with ideal clocks at
8.695 ns and the slow and fast views. The arrivals below are from those reports.

==========  ===============================  ===========  ===========  =========
Corner      Path                             Check        Arrival      Slack
==========  ===============================  ===========  ===========  =========
slow        ``u_adc/clk`` to ``u_cap/D``     setup        5.650 ns     2.794 ns
slow        ``u_adc/clk`` to ``u_cap/D``     hold         0.000 ns     0.107 ns
slow        ``u_en/CLK`` to ``u_adc/en``     setup        0.340 ns     2.705 ns
fast        ``u_adc/clk`` to ``u_cap/D``     setup        5.650 ns     2.936 ns
fast        ``u_adc/clk`` to ``u_cap/D``     hold         0.000 ns     0.055 ns
==========  ===============================  ===========  ===========  =========

With two arcs that differ only in their tables, the hold check used 5.65 ns and showed 5.7 ns
of false slack.

The margins at the pins follow from the core period. Because the three views carry the same
figures, sign-off takes the converter as a view of one corner, and the constraints derate its
arcs by 10% each way. The derate acts on the clock-to-output delay but not on the setup figure.
The margins at the slow corner, after 0.261 ns of setup uncertainty, are derived below.

===================================  ===========================  ========  ==========================
Path                                 Derivation                   Margin    Left for
===================================  ===========================  ========  ==========================
``dout`` to the capture registers    8.695 − 1.10 x 5.65 − 0.261  2.22 ns   wire across the halo,
                                                                            register setup
enable and range registers to        8.695 − 5.65 − 0.261         2.78 ns   register clock-to-output,
``en``, ``range_a``, ``range_b``                                            wire across the halo
===================================  ===========================  ========  ==========================

The capture, range and enable registers are therefore placed within 60 um of the pins, with no
logic between pin and register except hold delay on the 24 capture inputs, which the early arc
of 0 ns needs at the fast corner. The clock pin is a sink of the ``clk_core`` tree and is
balanced with those registers.

Measured at the pins
--------------------

``make converter-pins`` writes the timing and the static drop at the converter's pins as tables
from the final extracted layout: ``scripts/layout/converter_timing.tcl`` at the slow and fast
corners and ``scripts/layout/ir_converter.py`` on the grid results of the sign-off run, with
8 mA drawn. The figures below come from the release run, which has not been made yet, so the
tables hold no figures. On the tree database, with placement parasitics, every timing item
passed (Beauly-DME layout checks, section Converter interface timing). The slack of each output is given with the sign-off derate (6.215 ns)
and against 5.65 ns after ``u_adc/clk``, and the worst bit of each bus is listed.

================  ======  ===========  ===========  ===========
Pins              Corner  Setup slack  At 5.65 ns   Hold slack
================  ======  ===========  ===========  ===========
``dout_a[11:0]``  slow
``dout_a[11:0]``  fast
``dout_b[11:0]``  slow
``dout_b[11:0]``  fast
``en``            slow
``en``            fast
``range_a``       slow
``range_a``       fast
``range_b``       slow
``range_b``       fast
================  ======  ===========  ===========  ===========

The arrival of the rising ``clk_core`` edge at ``u_adc/clk`` is compared below with its arrival
at the 27 capture, range and enable registers, against the skew limit of 0.6 ns.

======  =============  ===================  =================  ==========
Corner  ``u_adc/clk``  Registers, earliest  Registers, latest  Apart
======  =============  ===================  =================  ==========
slow
fast
======  =============  ===================  =================  ==========

The static drop at the digital supply pins is listed below, against the chip's share of
18 mV (1.5% of 1.2 V).

==============  ==========  =========  ============
Pin             Drop (mV)   Drop (%)   Current (mA)
==============  ==========  =========  ============
``u_adc/dvdd``
``u_adc/dvss``
==============  ==========  =========  ============

Assumptions for the analog team
-------------------------------

The note gives the outline, the pin names and directions, the 5.65 ns of data valid and of
setup at the clock pin, and the 8 mA of the digital supply. It gives no figure for the items
below. The views and the chip's sign-off use the assumed values, which the analog team is asked
to confirm or replace.

=================================  ================================================================
Item                               Assumed value
=================================  ================================================================
``clk`` capacitance                10 fF at every corner
``en``, ``range_*`` capacitance    5 fF
input transition limit             0.5 ns on ``clk``, ``en``, ``range_a``, ``range_b``
output drive                       an output slew of 0.15 ns plus 2.2 x 1 kohm x load
output load limit                  0.3 pF per ``dout`` pin, with the clock-to-output time
                                   independent of the load up to it
antenna                            gate area 0.18 um2 on each input, diffusion area 0.5 um2 on
                                   each output
``dout`` while ``en`` is low       unknown (X) after every edge, so the front end uses no code
                                   captured then
settling                           conversions 0 and 1 after ``en`` rises are not valid, the
                                   front end discards them
range timing                       a range select sampled at edge k applies to the conversion
                                   made at edge k + 1, delivered after that edge
enable timing                      ``en`` sampled high at edge k makes a conversion at edge k
digital pin layers                 alternately Metal3 and Metal2, 0.5 um wide and 2 um deep, at a
                                   pitch of 6.72 um in the middle third of the east edge
analog pin layers                  TopMetal1, 20 x 20 um on the west edge, because every signal
                                   of the chip stays on Metal1 to TopMetal1
analog pin order                   as in the pin table, north to south
supply pins                        ``dvdd`` and ``dvss`` on TopMetal1, 10 x 140 um each on the
                                   east edge, outside the digital span, as in the pin table
digital supply load                8 mA from ``dvdd`` into ``dvss`` (9.6 mW at 1.2 V), constant
                                   and the same at every corner; sign-off takes it from the
                                   macro power of the chip's limits, so the Liberty views carry
                                   no leakage, to avoid counting it twice
drop inside the macro              0.5% of the supply, from its pins to its cells (see Supplies)
timing at every corner             the note's single figure (5.65 ns) stands unchanged in the
                                   slow, typical and fast views
sign-off derate                    because the three views are one figure, the constraints
                                   derate the converter's delay arcs by 10% each way (late
                                   6.215 ns), as for a typical-only view; the setup figure is
                                   not derated
=================================  ================================================================

The simulation model ``ip/beauly_adc/beauly_adc.sv`` behaves as above. It reads the input
levels of each conversion from the package ``beauly_adc_pkg`` of the testbench, returns
min(level, 4095) in the high-gain range and min(level / 4, 4095) in the low-gain range, counts
conversions, and drives X on ``dout`` after an edge with ``en`` low.

Integration rules
=================

The layout flow places and connects the macro by the rules below. The blockages and the
separate supply connection follow "Integrating High Speed IP at 5nm" (section "Challenges of
integrating high speed blocks", items II and III), and the placement on the grid follows
"Floorplan: A Comprehensive Step-by-Step Guide" (section 4, "Macro placement").

Placement and keep-out
----------------------

The macro stands R0 with its west edge on the core boundary, centred on the die's height, so
that it clears the SRAM rows N2 and S2. A hard placement blockage covers a 40 um halo around
it on the three sides that face the core, and no standard cell, tap or filler cell stands in
it. Routing blockages over the macro cover every layer from Metal1 to TopMetal2. Signal wires
reach the digital pins only from the east across the halo, on Metal2 and Metal3.

The span between the die's west edge and the macro, across the nine bond pads, is also closed
to signal routing, so that no digital wire passes under or beside the analog straps and bond
pads. Routing blockages fill it on Metal2 to TopMetal1 and keep 2 um clear of the bond pads, the
straps and the supply metal that stand in it.

The blockages over the macro are hard for the detailed router, but the global router reads them
only as gcells without capacity, and a global route that is handed on with overflow crosses
them. In the first routed layout such a route ran 411 nets through the open span and cut the
macro's west corners with them, and the single detailed-routing iteration left 103 wire shapes
in the macro's obstruction there. Closing the span ends that path, but on an overflowed route
the crossings move to the macro's east corners (run record ``analog_straps_tm1``). No wire over
the macro therefore needs a global route without overflow, or a detailed route run until its
markers are gone.

Supplies
--------

The core grid of Metal5, TopMetal1 and TopMetal2 stripes ends at the halo and does not
cross the macro. ``dvdd`` and ``dvss`` are fed by dedicated straps. Each TopMetal2 stripe of
the grid that lies in front of a supply pin, on that pin's net, is carried across the halo,
and a TopMetal1 stub from the pin meets it just outside the macro through a via array. The
pins are 10 um wide and 140 um long, so several stripes land on each. The 8 mA of ``dvdd``
flows through those straps only.

The requirements hold the static drop within 2% per rail, including at the converter's supply
pins. Since the drop inside the macro adds to the drop of the chip grid at its pins, the 2%
is shared out as follows.

===================================  ==========  ====================================
Level                                Share       Held by
===================================  ==========  ====================================
chip grid, pad to ``dvdd``/``dvss``  1.5%        chip IR analysis at the macro pins
macro grid, pin to converter cells   0.5%        the analog team
===================================  ==========  ====================================

At 1.2 V the chip share is 18 mV. A TopMetal1 stub 10 um wide and 22 um long has 2.2
squares at 0.021 ohm, so even with all 8 mA in one stub it drops 0.4 mV, at a current density
of 0.8 mA/um against a limit of 15. The share inside the macro is an assumption for the analog
team to confirm.

Analog pins
-----------

The nine analog pins are joined to their 70 um bond pads in the converter's span of the west
pad ring by 20 um TopMetal1 straps. The span holds no I/O cell, and the pad ring rails end at
both of its sides. The bond pads are named ``u_pad_adc_<pin>`` and are created by the flow.
Each strap runs west to east from its pad, turns once and lands on the whole pin. Pads and
pins are both in pin order, and a strap that travels further turns nearer the macro, so no two
straps cross. No tap or filler cell is placed under the strap path.

The straps are drawn by the floorplan stage, after the power grid, as fixed wires of their nets
on the non-default rule ``analog_strap`` (TopMetal1, 20 um wide). They are ordinary wiring, not
special wiring, so the extraction reads them. Global routing leaves a net that already has a
wire, and the detailed router keeps a fixed wire, so neither changes them. The nets are marked
``dont_touch`` so that the resizer leaves them. The port pin of each analog net is a 20 um
square on the strap, across the bond pad's east edge. The extraction stops with an error on a
port pin that lies wholly inside the bond pad's own pin.

The straps cross the west side of the core ring, whose two TopMetal1 rails (10 um wide, 2 um
apart) end 4.0 um before the macro's west edge. The rails are cut along the macro's west edge
(its full 600 um), and the straps pass through the opening on TopMetal1. The alternative, a
Metal5 jumper under the rails, was rejected by the kit's rules below.

========  =========================================================  =========
Rule      Meaning                                                    Value
========  =========================================================  =========
TM1.b     TopMetal1 space                                            1.64 um
TV1.a     TopVia1 width                                              0.42 um
TV1.b     TopVia1 space                                              0.42 um
TV1.c     Metal5 enclosure of TopVia1                                0.10 um
TV1.d     TopMetal1 enclosure of TopVia1                             0.42 um
M5.f      Metal5 space where a line is over 10 um wide, run over     0.60 um
          10 um
========  =========================================================  =========

A jumper has to come back up to TopMetal1 between the inner rail and the macro. Its TopMetal1
landing stands 1.64 um off the rail, and its cuts stand 0.42 um inside the landing. Its Metal5
stands 0.60 um off the macro's Metal5 obstruction, because both are wider than 10 um, and the
cuts 0.10 um inside that Metal5. That leaves 4.0 − 1.64 − 0.42 − 0.60 − 0.10 = 1.24 um for the
cuts, room for one column (two columns need 1.26 um), with no margin to the 5 nm grid. Every
strap would also carry two via steps in series. The opening needs only TM1.b at its cut ends,
which stand 23.33 um from the nearest strap. It costs the grid nothing, because the grid
already ends at the halo and no stripe reaches the ring along the macro, while the two rail
pieces remain fed by the supply pads above and below the span and by the TopMetal2 sides of the
ring.

``scripts/layout/analog_straps.tcl`` checks each strap: one piece of ordinary wiring on
TopMetal1 or below, joining the bond pad, the port pin and the converter pin, touching no other
analog net, and at least the layer's spacing from every supply shape. The last item fails where
the ring is not opened.

Views
=====

The views are listed below. ``python3 ip/beauly_adc/make_views.py`` writes the LEF, the
Liberty files and the black-box model again from the figures in the script, beside itself or
into the folder that it is given (``make converter-views`` writes ``build/views/beauly_adc``).

==============================  ==================================================
File                            Content
==============================  ==================================================
``beauly_adc.lef``              abstract, pins and obstructions
``beauly_adc_slow.lib``         timing at ``slow_1p08V_125C``
``beauly_adc_typ.lib``          timing at ``typ_1p20V_25C``
``beauly_adc_fast.lib``         timing at ``fast_1p32V_m40C``
``beauly_adc_blackbox.v``       ports only, for tools that read the hand-off netlist
``beauly_adc.sv``               simulation model, needs ``tb/beauly_adc_pkg.sv``, written by hand
==============================  ==================================================
