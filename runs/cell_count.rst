Cell count of the first synthesis and the CORDIC iteration count
================================================================

1. First synthesis
------------------

The first synthesis of the whole RTL (flow synthesis, ``ABC_AREA = 1``, slow
Liberty, run record ``synth_full_rtl``) gave 278,545 cells, of which 142,572
were ABC's ``sg13g2_buf_1`` that the floorplan step removes. Without buffers
and ties that is 135,973 cells and 13,522 flops, 4.4 times the plan's
estimate of 31,000 cells and 5,600 flops, and above the locked ceiling of
62,000 cells.

The units were also synthesized alone (Yosys ``synth``, ``abc`` against the
slow Liberty, counted without buffers and ties). The counts at that first
synthesis are listed below. ``cordic_rot`` was at its planned 16 iterations.

===============  ========  =======
Unit             Cells     Flops
===============  ========  =======
``linker``       45,697    7,460
``cordic_rot``   15,866    1,427
``finisher``     12,993    1,236
``segbuild``     11,917    1,227
``coord``        5,387     618
``ringif``       2,159     762
``frontend``     1,896     195
``outport``      725       270
``recfifo``      711       193
``rstgen``       23        15
===============  ========  =======

Most of the excess is arithmetic that the specification fixes: the linker's
shift of each segment's moments to the object's anchor (twelve products of up
to 26 by 38 bits in five bank slices), the segment builder's eight per-sample
products, the CORDIC and the finisher's 25 by 25 multiplier. The linker's
flops are mostly its token queue (1,356 bits), the bank pipeline and its
window.

2. CORDIC iteration count
-------------------------

The CORDIC's residual stage keeps every result within one LSB at any legal
iteration count (0.654 LSB worst over a 1,380,000-sample revolution at
150 mm), so the count only moves size and latency. Its cells at the three
counts, with the flow's adder map, are listed below.

===========  ========  =========================
Iterations   Cells     Latency (cycles)
===========  ========  =========================
12           11,501    15
16           11,956    19
18           12,502    21
===========  ========  =========================

Because the design lies far above 31,000 cells at every count, the count
nearest the plan is the smallest one, and ``beauly_core`` sets
``CORDIC_ITERATIONS`` to 12.

3. After the iteration count and the first area work
----------------------------------------------------

At commit e8db4db (12 iterations, the CORDIC's gain applied once to the
radius, the finisher's shifter shared) the flow's synthesis gave 230,302
cells, 118,866 of them ABC buffers: 111,434 cells and 13,193 flops without
buffers and ties. The linker at commit e778f81 maps to 40,807 cells and 6,547
flops alone, from 42,774 and 7,454.

At commit 52a7828 (the linker's controller pipelined, the finisher's input
register added) the flow's synthesis gives 244,723 cells, 126,097 of them ABC
buffers: 118,624 cells and 13,245 flops without buffers and ties, 3.8 times
the plan's estimate and 1.9 times the locked ceiling.

4. What was not done
--------------------

The count stays above the locked ceiling, so the sign-off check ``size``
will fail and is listed as open. Sharing the linker's shift multipliers
between the update and the merge of a segment would save about 40% of their
partial products and was not done.
