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
