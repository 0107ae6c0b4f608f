Analog straps on TopMetal1
==========================

1. Cause
--------

In the first routed layout (``signoff_first``) the converter's nine analog pins
and their straps to the bond pads were on TopMetal2 and drawn as special
wiring. The sign-off command failed on both::

   routing    top_layer   nine nets above TopMetal1 (adc_ina to adc_avss1)
   parasitics             the nine analog nets have no parasitics, at every corner

TopMetal2 is above the signal layers, and the command's extraction reads no
special wiring. The same layout had 105 signal wire shapes over ``u_adc``.
Of these, 103 lie at the macro's south-west and north-west corners, on 19
nets of the linker and the coordinate unit, and each of those nets also runs
through the free span between the die edge and the converter. The global
route, handed on with 13,278 overflow, had sent 4,652 guide segments of 411
nets through that span. Where those nets turned back into the core, their
guides cut the macro's corners through gcells that its obstruction leaves
without capacity, and the single detailed-routing iteration left the wires in
the obstruction. The other two shapes are a Metal2 jog of ``adc_dout_b[9]``,
0.19 um past the 0.5 um opening around its pin.

2. Fix
------

- The LEF puts the analog pins on TopMetal1 and obstructs TopMetal2 over the
  whole macro (``ip/beauly_adc/make_views.py``). The synthesized database
  carries the LEF, so a LEF change now restarts the flow at synthesis.
- ``flow/converter_straps.tcl`` draws each strap as a fixed TopMetal1 wire of
  its net on a 20 um non-default rule, and ``flow/pad_ring.tcl`` no longer
  makes the nets special. The port pin moves onto the strap across the pad's
  east edge, because ``extract_parasitics`` stopped with ``ODB-0420
  tmg_conn::detachTilePins: tilepin inside iterm`` on a port pin inside the
  bond pad's pin.
- Both TopMetal1 rails of the core ring are cut along the converter's west
  edge. A Metal5 jumper would leave 1.24 um for its return cuts between the
  ring and the macro, one column, as the integration notes derive.
- Routing blockages fill the span on Metal2 to TopMetal1 (301 boxes), 2 um
  clear of the pads, straps and supply metal.
- The strap check reads the nets' wires and holds them to TopMetal1 and to
  the supply spacing, the keep-out check has an item for the span, and the
  fill step keeps clear of the straps on TopMetal1.

A small design routed by ``global_route`` and ``detailed_route`` showed that
the global router leaves a net that already has a wire, that the detailed
router keeps a fixed wire as drawn (a routed one it redrew at default width),
and that KLayout's DEF reader, which the stream-out uses, draws the path's
20 um rule.

3. Runs and figures
-------------------

The flow was rebuilt on two threads from synthesis to placement, and the
checks were run on the floorplan and placed databases::

   make -f flow/flow.mk place FLOW_DIR=build/flow NUM_CORES=2
   make -f flow/flow.mk check-floorplan check-place FLOW_DIR=build/flow NUM_CORES=2
   make analog-straps analog-straps-bad keepout keepout-bad pad-list floorplan-figures LAYOUT_DB=...
   make seal-fill-bad

The table below compares the first routed layout with the placed database of
this change. No signal net is routed in the latter.

=================================  ===========================  ===========================
Figure                             First routed layout          This change, placed
=================================  ===========================  ===========================
analog pins and straps             TopMetal2, special wiring    TopMetal1, fixed wires
strap shapes above TopMetal1       27                           0
core ring at the straps            closed (straps above it)     cut from 1239.84 to 1839.84 um
nearest supply shape to a strap    not checked                  23.33 um (ring ends, TopMetal1)
own strap check                    9 of 9 pass                  9 of 9 pass, bad copy fails on
                                                                exactly its 5 straps
own keep-out check                 105 shapes over ``u_adc``    7 of 7 items pass
pad list, floorplan figures        pass                         pass, 51.5% of the free rows
floorplan and placement checks     not rerun                    pass
=================================  ===========================  ===========================

An extraction of the floorplan database with the platform's rules
(``extract_parasitics``, as the sign-off command runs it) gave each of the
nine nets its port, its bond pad and its converter pin, with 25.2 fF
(``adc_vcm``) to 31.2 fF (``adc_avdd0``) and 3.57 to 4.15 ohm. The rules hold
resistance tables of minimum-width wires only, so the resistance is about ten
times that of a 20 um strap, which the LEF's 0.021 ohm per square puts at
0.26 to 0.33 ohm.

A global route was then run on the placed database with the route stage's
settings (``flow/fastroute.tcl``, ``flow/pre_global_route.tcl``, five
congestion rounds, overflow allowed), once as built and once with the span's
blockages removed. The guide figures count segments of nets that have no pin
on ``u_adc``. The first column is the route stage of the first routed layout,
which ran on the tree database.

===================================  ===============  ==============  ==============
Figure                               First layout     Placed, span    Placed, span
                                                      open            closed
===================================  ===============  ==============  ==============
Overflow                             13,278           11,863          18,326
Wire length (m)                      16.91            15.81           17.12
Guide segments in the span (nets)    4,652 (411)      3,025 (395)     322 (21)
Guide segments over ``u_adc``        443 (101)        332 (92)        417 (75)
Guide segments over 7.2 um inside    206 (45)         135 (40)        294 (52)
``u_adc`` (nets)
Where those lie                      west corners     west corners    east corners
Runtime on two threads                                2 min 28 s      2 min 34 s
===================================  ===============  ==============  ==============

Closing the span keeps the digital nets away from the analog straps, but on
a route with overflow the global router crosses the blockages anyway and
cuts the macro's east corners instead of its west ones, with 54% more
overflow in this trial. The blockages hold in the detailed router only. A
layout with no wire over the converter therefore needs a global route without
overflow, or a detailed route run until its markers are gone.

4. Not checked
--------------

- No tree, routing or sign-off run was made on this change, so the sign-off
  items ``routing:top_layer`` and ``parasitics`` stay in ``signoff/pending``
  until a routed layout is judged. Spacing, DRC and LVS of the straps and of
  the cut ring ends were not run.
- Whether the detailed router leaves wires over the converter from the east
  corners' guides is not known.
- The global route trial ran on the placed database, not on the tree
  database that the route stage reads.
- The seal ring and fill step ran on its test chip only.
