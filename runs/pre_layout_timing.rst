Pre-layout timing of the units
==============================

1. Output path
--------------

1.1 Run
~~~~~~~

The finisher, the record FIFO and the output port were each synthesized
alone by Yosys 0.69 and timed by OpenSTA at the slow corner, with 3% clock
uncertainty, a derate of 1.05 late and 0.95 early, ports at 0 ns and no wire
load. The finisher and the FIFO's write side run at 8.695 ns, the port and
the FIFO's read side at 20 ns. The FIFO's two clocks were timed as
asynchronous groups against the SRAM's slow Liberty. Placement and routing
cost about 1 ns, so every register-to-register path must keep 1.2 ns of
slack here.

``scripts/timing/unit_sta.sh`` covers only the sample path units, so the
output path was timed by the same steps run by hand, with two settings taken
from the flow's own synthesis. Adders are mapped by the flow's Kogge-Stone
map (``$FLOW_HOME/platforms/common/lcu_kogge_stone.v``), and ABC runs the
flow's area script at 8695 ps, which buffers large fanouts. The finisher was
also timed by the Tcl of ``unit_sta.sh``, as written and with the adder map
added.

1.2 Cause and fix
~~~~~~~~~~~~~~~~~

The centroid path was the worst under the flow's adder map and under the
script as written. One step shifted the mean by ``22 - h``, added the
rounding term, added the anchor and saturated. The Tcl of ``unit_sta.sh``
reported it before the change as::

    SUMMARY finisher, slack in ns, margin 1.2
      register   -4.325  half[0]_reg/Q -> center_x[1]_reg/D

The centroid now takes two steps. The first shifts ``8 Mx`` right by ``q``
and adds one, and the second adds ``16 ax``, halves and saturates. The
result equals the rounded form of the specification, so the model and the
vectors are unchanged.

The subtraction of the squared means had 0.72 ns of slack under the flow's
adder map. It chose between
``cxx`` and ``cyy`` before a 48-bit subtractor and clamped after it. The
subtractor now always reads ``cxx`` while ``cxx`` and ``cyy`` swap, and the
clamp moved to the step that forms ``S`` and ``U``. The three shape inputs are
rotated through ``cyy`` in the same way, which narrows the shifter's input
multiplexer.

For area, the shape phase now sums the gain divisor one term per CORDIC step
with one adder instead of a seven-input adder, and the operand shifter also
scales the three second moments, which removes a 50-bit shifter.

The multiplier stages were not changed. Their slack moved between 0.37 and
1.76 ns from one mapping to the next, because ABC maps each path only as fast as
its 8695 ps target needs.

1.3 Results
~~~~~~~~~~~

The worst register-to-register slack in ns before and after the changes is
given below for each setup.

==========  ========================  =========  =========
Unit        Setup                     Before     After
==========  ========================  =========  =========
finisher    flow adder map            -0.557     +1.408
finisher    ``unit_sta.sh`` Tcl       -4.325     -1.670
finisher    same, flow adder map      -1.861     -0.136
recfifo     flow adder map            +4.072     +4.072
outport     flow adder map            +17.578    +17.578
==========  ========================  =========  =========

The FIFO's worst path runs from its word counter to the SRAM's write enable,
and the port's from its word counter to the send register. After the change
the finisher's worst path under the script is::

      register   -1.670  cxx[1]_reg/Q -> cxx[46]_reg/D

The size of each unit follows. The cells exclude buffers and ties and come
from a plain mapping with ABC at 8695 ps.

==========  ============  ===========  ============  ===========
Unit        Cells before  Cells after  Flops before  Flops after
==========  ============  ===========  ============  ===========
finisher    12993         12557        1236          1267
recfifo     711           711          193           193
outport     725           725          270           270
==========  ============  ===========  ============  ===========

The 31 added flops of the finisher are the centroid's intermediate register
and the two extra bits of ``cxx`` and ``cyy``. Under the flow's adder map and
area script the finisher has 15311 cells before and 15199 after.

1.4 Not checked
~~~~~~~~~~~~~~~

The finisher does not keep 1.2 ns under the Tcl of ``unit_sta.sh``. That
script maps adders with Yosys's default carry chain, and a lone registered
48-bit subtraction there has -0.073 ns against +2.018 ns with the flow's
adder map. The remaining paths under it are the 48-bit subtractions of the
moment phase (``cxx`` to ``cyy``) and the three partial products of the
multiplier. The FIFO and the port were not timed by the project script,
since it has one clock of 8.695 ns. Hold was not judged before layout.

2. Sample path
--------------

2.1 Run
~~~~~~~

Each of the four sample path units was synthesized alone and timed by
``scripts/timing/unit_sta.sh UNIT``, with the setup of section 1 and every
path held to 1.2 ns of slack. The CORDIC was mapped as the core instantiates
it, with 16 iterations and a 40-bit sideband. ABC maps for 7.2 ns and buffers
large fanouts with the platform's driver and load, because unbuffered register
outputs gave clock-to-output times of 4 ns that layout never sees.

The first figures were taken with Yosys's own carry chains. The script now
maps carry chains with the flow's Kogge-Stone map, because section 1 found for
the finisher that the flow builds adders about 2 ns faster. Both sets of
figures are given. The units were changed against the first, slower mapping.

2.2 Cause and fix
~~~~~~~~~~~~~~~~~

ABC rebuilt every inferred adder above about 30 bits as a ripple chain of
about 0.2 ns per bit, and merged a carry-select pair back into one adder
behind the lower carry. The long paths were the 48-bit phase accumulator of
the coordinate unit, the residual stage of the CORDIC and the 44-bit moment
accumulators of the segment builder. The first run reported::

    SUMMARY coord, slack in ns, margin 1.2
      register   -0.288  phase[1]_reg/Q -> phase[35]_reg/D
    SUMMARY cordic_rot, slack in ns, margin 1.2
      register   -2.236  residual[3]_reg/Q -> out_x[0]_reg/D
    SUMMARY segbuild, slack in ns, margin 1.2
      register   -0.604  wxy_low_3[1]_reg/Q -> seg_mxy[44]_reg/D

The phase now adds its halves by carry select. The upper half plus one and
the upper increment plus one are kept in registers, so ABC cannot fold the
two upper adders into one. Saturation is taken from the carry of the selected
half. The small-period test of the divider is registered when the divider
starts, and the reload compare is made by halves. The radius base takes the
carry into a registered copy of its upper 16 bits plus one, which is safe
because two indexes are never one cycle apart.

The CORDIC's residual stage now forms its two products in one stage and adds,
rounds and saturates in the next. The stage this needs comes from the gain,
which moved onto the radius (section 2.4). The output adders and the gain sum
are written as Kogge-Stone adders.

Each segment accumulator now adds the two halves of its product and its own
value in one carry-save step and one Kogge-Stone adder, instead of two adders
in a row. The front end was not changed for timing.

None of these changes moved a latency, and the coordinate unit and the
segment builder give the same results as before. After the changes the
script reports::

    SUMMARY coord, slack in ns, margin 1.2
      register    2.284  phase[25]_reg/Q -> phase[32]_reg/D
    SUMMARY cordic_rot, slack in ns, margin 1.2
      register    2.095  residual[5]_reg/Q -> x_turn[24]_reg/D
    SUMMARY segbuild, slack in ns, margin 1.2
      register    1.649  load_3_reg/Q -> seg_myy[42]_reg/D

2.3 Results
~~~~~~~~~~~

The worst register-to-register slack in ns of each unit is given below. The
first two columns use Yosys's carry chains and the last the flow's map.

==========  ==========  ==========  ===============
Unit        Before      After       After, flow map
==========  ==========  ==========  ===============
frontend    +2.373      +2.237      +2.663
coord       −0.288      +1.719      +2.284
cordic_rot  −2.236      +1.639      +2.095
segbuild    −0.604      +1.439      +1.649
==========  ==========  ==========  ===============

Before the changes the coordinate unit also missed the margin from an input,
with +0.577 ns from ``cfg_pitch`` to the radius base. Under the flow map every
input and output path of the four units now keeps more than 3 ns.

2.4 Area
~~~~~~~~

The gain stage of the CORDIC held two 27 by 26 bit constant products, about
4,500 cells. The gain is now applied to the radius in the first stage, as a
carry-save sum of the ten signed digits of the gain constant, completed by one
29-bit adder in the second stage. Iteration 0 then only sets the signs of the
two components. The iterations now work on values 0.61 times as large, so
each truncation weighs about 1.6 times more in the result. The guard bits
therefore went from 5 to 6, and *x* and *y* keep their 27 bits. The worst
error over the 1,380,000 sample revolution is now 0.654 LSB at 12, 16 and 18
iterations, against 0.659 before.

Yosys built each conditional add or subtract of the iterations as two adders
and a multiplexer. Each iteration output now adds the shifted operand, inverted
for a subtraction, with the direction as carry, and the angle path selects the
arctangent constant before its single adder. This saved about 1,000 cells. The
front end and the divider take their clamps and compares from the sign of the
subtraction that they already need.

The number of cells of each unit without buffers and ties follows.

==========  ===========  ==========  ===============
Unit        Before       After       After, flow map
==========  ===========  ==========  ===============
frontend    1,896        1,882       1,962
coord       5,387        5,949       6,309
cordic_rot  16,019       11,025      11,956
segbuild    10,446       10,644      10,763
Total       33,748       29,500      30,990
==========  ===========  ==========  ===============

The earlier figure of 15,329 cells for the CORDIC was taken with a 1-bit
sideband. The core's 40-bit sideband takes 760 flops over the 19 stages and
carries only fields that the segment builder reads. The timing fixes cost
about 560 cells in the coordinate unit and 200 in the segment builder.

2.5 Not checked
~~~~~~~~~~~~~~~

The CORDIC before the changes was not mapped with the flow's adder map,
because ABC had not finished after 20 minutes. Hold was not judged. The cell
counts come from this script and not from the flow, which maps full adders to
their own cells. The chip testbench records depend on the CORDIC's results and
must be regenerated from the model before the chip bench can pass again.

3. Track linker
---------------

3.1 Run
~~~~~~~

The linker was synthesized alone with the two SRAM macros that it
instantiates read as their slow Liberty views, and timed by OpenSTA with the
clock, uncertainty, derate, boundaries and 1.2 ns margin of
``scripts/timing/unit_sta.sh``, which gained a ``linker`` entry for it. The
figures below come from the script's steps run with the flow's Booth
multipliers and Kogge-Stone adder map (``synth -booth -extra-map
lcu_kogge_stone.v``), which is how the flow maps the unit. The script itself
mapped the shift multipliers as ripple arrays at first, and since it gained
the Kogge-Stone map its ABC step did not finish on the linker within 40
minutes.

3.2 Cause and fix
~~~~~~~~~~~~~~~~~

Under the script's first, plain mapping the worst path was a shift multiplier
at age 4, a 16 by 44 bit product formed in one stage::

    SUMMARY linker, slack in ns, margin 1.2
      register   -6.152  u_banks.dy_age4[5]_reg/Q -> u_banks.dy_sum_age5[58]_reg/D

Under the flow's mapping the worst paths were the controller's. One
controller step compared the queue head with the window entries (a 27-bit
subtraction of the tolerance and a comparison), resolved or passed the head
entry, removed duplicate roots, picked the newest last entry, checked the bank
hazards and then drove the link memory, the window registers and the free IDs.
About 55 gates lay on that path::

    SUMMARY linker, slack in ns, margin 1.2
      register   -4.432  window_end[49]_reg/Q -> cache[34]_reg/D

The worst bank path ended at the result register. ABC buffered the
forwarding select, which drives 320 multiplexers, as a chain of about 30
buffers, and that chain took most of the path.

Three changes shortened paths without changing behaviour. The add at age 6
formed each sum in 64 bits and saturated it by comparisons with constants. It
now adds at the exact width of each field and takes the overflow from the top
bits, which cut about 1,600 cells. The free-ID stack moved only in cycles
without a release, judged from the controller's decision, and now uses a
condition taken from registers. The free slot at the token queue's write
pointer now takes the input in every cycle, so the enables of its 1,356 flops
no longer depend on ``seg_valid``.

3.3 Pipelined controller
~~~~~~~~~~~~~~~~~~~~~~~~

The controller now decides from registers. The overlap and resolution flags
of the window entries, the loader's entry and the look-ahead entry are formed
one cycle ahead, against the queue head and against the token behind it, and
follow their entries through pops and pushes. The decision registers the
roots, the survivor and the newest last entry. The update follows in the next
cycle, with the bank hazard check on a registered hazard ID, the store and the
link write. Duplicate roots and the newest last entry are found by parallel
comparisons. The free stack takes the link port only while the controller is
idle, and an allocation compares the two possible sources with the close queue
at once. The datasheet gives the new steps and rates in sections 4.4.2 and 4.7.

ABC had also buffered three other wide fanouts into chains of 10 to 30 single
buffers: the token queue's read pointer, the result enable at age 6 and the
operand selects at age 2. These and the forwarding select now have registered
copies, one per 64 bits of the queue head and one per bank slice, which are
kept apart through synthesis. The controller's worst path now starts at an
SRAM output, and the linker's worst paths are those of the bank datapath::

    SUMMARY linker, slack in ns, margin 1.2
      register   -1.740  u_banks.sum_x_age4[2]_reg/Q -> u_banks.dy_sum_age5[58]_reg/D
      input       1.301  cfg_tolerance[1] -> load_overlaps_reg/D

The full synthesis takes about 13 minutes. The controller was therefore also
timed with the bank datapath cut away and its control pipeline kept, which
takes 20 seconds. In that run every controller path kept the margin, the worst
at 1.254 ns from ``u_seg0`` to the look-ahead register. In the full run the
registered flags kept only 0.951 ns, because ABC mapped the 27-bit
subtraction of the tolerance and the comparison behind it as ripple chains.

3.4 Results
~~~~~~~~~~~

The worst slack in ns under the flow's mapping is given below for groups of
registers at the end of the path. The first column is the linker with a free
list, a two-record output and the whole old value carried to the add, the
second is after the changes of section 3.2, and the third after the
pipelining of section 3.3.

==================================  ==========  ==========  ==========
Registers at the end of the path    First       Shorter     Pipelined
==================================  ==========  ==========  ==========
bank result register                -5.456      -3.176      -0.932
bank products and sums, age 3 to 6  not given   not given   -1.740
window roots and last entries       -4.797      -4.392      2.551
free IDs and their counts           -4.888      -4.432      1.555
sweeper                             -4.855      -3.597      2.300
link memory enable or write enable  -3.960      -3.565      2.078
join state                          -4.478      -4.209      3.931
loader                              -3.230      -2.522      2.702
token queue                         -1.941      -1.534      2.461
registered flags                                            0.951
look-ahead register                                         1.254
==================================  ==========  ==========  ==========

The size of the linker under the flow's mapping follows. Cells exclude buffers
and ties.

==========  ============  ===========  ===========
Figure      First         Shorter      Pipelined
==========  ============  ===========  ===========
cells       42,774        40,807       42,653
flops       7,454         6,547        6,598
==========  ============  ===========  ===========

3.5 Not checked
~~~~~~~~~~~~~~~

The bank datapath misses the margin by up to 2.9 ns at every stage from age 3
to age 6. Each stage holds a product and a sum, or a three-input sum with
saturation, or the add with forwarding, and ABC maps their carries as ripple
chains. Meeting the margin needs further stages in the bank pipeline, which
moves the add and the write and with them the hazard ages, the anchor
forwarding and the Murphi pipeline model. The registered flags need the
tolerance added to the angles when the entries are loaded, so that each flag
is one comparison. Hold, the SRAM output paths other than the look-ahead
register, and the flow's own synthesis of the new RTL were not checked.

4. Output path after the first placement
----------------------------------------

4.1 Cause
~~~~~~~~~

The first placement of the chip (slow corner, placement parasitics, ideal clocks) failed in
the output path, and the worst path of each kind is listed below. Its netlist predates the
changes of section 1.

==================================  ==================================  ============
Startpoint                          Endpoint                            Slack (ns)
==================================  ==================================  ============
``rst_n``                           ``u_finisher.count_records[25]/D``  -13.51
``u_finisher.u_shape.rotating/Q``   ``u_linker.cls_obj[4]/D``           -13.47
``rst_n``                           ``u_recfifo.hold[19]/D``            -10.90
``u_finisher.moment_step[0]/Q``     ``u_finisher.norm_v[10]/D``         -9.78
``out_ready``                       ``u_outport.send[45]/D``            -5.03
``u_outport.out_valid/Q``           ``u_outport.send[45]/D``            -2.70
``u_rec.u_macro/B_DOUT[6]``         ``u_outport.buffer[38]/D``          -0.15
==================================  ==================================  ============

The reset paths ran through ``rec_full``, which included ``~wrst_n``. The reset net has
about 13,500 loads, so that term reached ``rec_ready``, the 128 enables of the FIFO's holding
register and the finisher's counters late. ``cls_ready`` was an AND of three phase states of
the finisher and fed the 320 enables of the linker's close register. ``out_ready`` and the
pad flop ``out_valid`` steered all 128 bits of the send register. Every SRAM output bit drove
four slices of the prefetch buffer.

4.2 Fix
~~~~~~~

``rec_full`` and ``rec_ready`` are now flops of the FIFO's write side. They keep their reset
values for the first cycle after the reset, because no registered state of the domain can
tell that cycle from the reset itself. The finisher takes each object whole into an input
register, ``cls_ready`` is a flop that is high while that register is free, and the
reciprocal starts from the registered ``m0``. The record rate stays at one per 16 cycles.

The output port has a two-register output stage. The send register passes a word on whenever
the skid register is empty, and ``out_ready`` only chooses between holding and advancing the
output register, its flags and the registered ``fifo_release``. The SRAM word shifts into the
prefetch buffer, so each output bit has one load.

In the finisher the shared operand shifter now reads a value and amount registered one step
ahead, in place of a seven-way multiplexer decoded from ``moment_step``. The centroid reads
the means from the product register, and the difference ``U`` is formed as ``S - 2 Cyy`` one
step later, which leaves one fixed input on each adder of the central moments. The four
48-bit sums of the central moments are kept as nets of their own (``keep``), because ABC
otherwise merged each with its register multiplexer into a long carry chain. A lone
registered 48-bit subtraction keeps 2.02 ns under the script, and the same subtraction
behind a two-way register multiplexer kept 0.67 ns without the attribute and 1.38 ns with it.

4.3 Results
~~~~~~~~~~~

Each unit was timed by ``scripts/timing/unit_sta.sh``, which now covers the three units.
The output port is timed on a 20 ns ``clk_out`` with ``out_ready`` arriving 13.1 ns after the
edge (12 ns at the pad and 1.1 ns through it), and the FIFO on both clocks with the 8 ns
bound between them. The worst slack in ns and the counts are given below before and after
the changes. The margin is 1.2 ns.

========  ==========================================  =========  =========
Unit      Check                                       Before     After
========  ==========================================  =========  =========
finisher  worst register path                         -0.136     +0.532
finisher  endpoints under the margin                  175        26
finisher  ``moment_step`` to ``norm_u``, ``norm_v``   +0.093     above 1.2
finisher  input port to register                      +1.471     +2.888
recfifo   worst register path                         +4.343     +5.386
recfifo   data endpoints reached from ``wrst_n``      133        0
outport   ``out_ready`` to register                   +4.255     +5.295
outport   endpoints reached from ``out_ready``        136        21
outport   endpoints reached from ``fifo_data``        128        32
outport   worst register path                         +16.984    +17.029
========  ==========================================  =========  =========

The finisher's worst path after the change is::

      register    0.532  cxx[1]_reg/Q -> cyy[46]_reg/D

The remaining paths under the margin are the subtraction into ``cyy`` (6 endpoints), the sum
``S`` into ``cxx`` (2), the subtraction of the product into ``cxy`` (2), the multiplier
(14), and ``S - 2 Cyy`` into the shifter register (2). ABC maps these sums as carry chains
of complex gates whatever the carry tree it is given. Mapped at 6000 ps in place of 7200 ps,
the finisher as it stood before the attribute was added kept the same slacks on these
paths. Small changes elsewhere in the unit move them by 0.1 to 0.4 ns from one mapping to
the next, and the removal of one unused net moved the worst path from +0.617 to +0.532 ns.

The size of each unit follows, with cells that exclude buffers and ties.

==========  ============  ===========  ============  ===========
Unit        Cells before  Cells after  Flops before  Flops after
==========  ============  ===========  ============  ===========
finisher    13069         13651        1267          1601
recfifo     713           832          193           195
outport     725           897          270           308
==========  ============  ===========  ============  ===========

The finisher's input register adds 317 flops, and the finisher grows from 186,400 to
209,600 um2 with the buffers that ABC inserts.

4.4 Not checked
~~~~~~~~~~~~~~~

The finisher misses the 1.2 ns margin on the paths listed above. The changes have not been
through placement, so the placed figures of section 4.1 are not yet replaced. Hold was not
judged, and the path from the ``out_data`` flops to the pads is not in the unit check.
