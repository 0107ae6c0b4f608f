Finisher, record FIFO and output port
=====================================

The output path turns each closed object into one 128-bit record and carries it to the board.
The finisher (``finisher``) computes the record in the core domain, the record FIFO
(``recfifo``) holds up to 128 records in the two-port SRAM ``u_rec`` and crosses them to
``clk_out``, and the output port (``outport``) sends each record as eight 16-bit words.

Finisher
--------

The finisher works on three records at once in three phases. An input register holds the
object taken from the linker while the reciprocal phase works on it. The reciprocal phase computes
the reciprocal of the zeroth moment with a radix-4 divider. The moment phase forms the means
and the central second moments on one shared 25 x 25 multiplier. The shape phase runs a
vectoring CORDIC and a short divider for elongation and orientation, and offers the finished
record to the FIFO. Each phase hands its record to the next when the next is free.

An object moves at a rising edge of ``clk_core`` at which ``cls_valid`` and ``cls_ready`` are
both high. ``cls_ready`` is a flop that is high whenever the input register is free, so the
transfer is a plain valid and ready handshake and ``cls_obj`` is read only into registers.
``cls_ready`` is low in reset and in the first cycle after it. The reciprocal phase starts on
the held ``m0`` in the cycle after the transfer. The object moves into the moment phase when
its reciprocal is ready and the moment phase is free, and ``cls_ready`` rises in the next
cycle. The phases take the following numbers of core cycles.

.. list-table:: Finisher phases
   :header-rows: 1

   * - phase
     - cycles
     - work
   * - input
     - 1
     - object taken into the input register
   * - reciprocal
     - 13
     - normalize ``m0``, twelve radix-4 steps
   * - moment
     - 16
     - eight products, central moments, sum and difference, normalization of the shape inputs
   * - shape
     - 15 and the FIFO wait
     - ten CORDIC steps, four radix-4 steps of the elongation quotient, record out

A record therefore leaves every 16 cycles when objects wait in the linker's close path, as
long as the linker transfers the next object within two cycles of ``cls_ready`` rising. The
latency from the transfer to ``rec_valid`` is 45 cycles when every phase is free.

The multiplier is pipelined in two stages. The first stage forms three partial products of
the 25-bit operand with 8, 8 and 9-bit slices of the other operand, and the second adds
them. Every operand and result passes through a register.

Arithmetic
----------

All arithmetic is on integers. A right shift rounds toward minus infinity, and a left shift is
written as a right shift by a negative amount. The saturation ``sat(x, n)`` clamps ``x`` to the
range of an ``n``-bit signed number. The object fields are those of the object banks (``m0``,
``mx``, ``my``, ``mxx``, ``myy``, ``mxy``, the anchor ``ax``, ``ay`` with bit 0 clear).

The reciprocal is taken of ``m0`` normalized to 26 bits. An object with ``m0`` = 0 cannot
occur, and is computed as if ``m0`` were 1 while its area field reads 0. The quantities of the
reciprocal phase are defined below.

.. list-table:: Reciprocal phase
   :header-rows: 1

   * - quantity
     - definition
     - range
   * - ``e``
     - bit length of ``max(m0, 1)`` minus 1
     - 0 to 25
   * - ``f``
     - ``max(m0, 1) << (25 - e)``
     - 2^25 to 2^26 - 1
   * - ``r``
     - ``floor((2^49 - 1) / f)``, by long division with a starting remainder of 2^25 - 1 and
       two quotient bits per step
     - 2^23 to 2^24 - 1

The moment phase scales every object to its own size. The bit length ``a`` of the larger of
``mxx`` and ``myy`` sets ``h``, which is at least the base-2 logarithm of the object's spread,
so that means and second moments fill the multiplier whatever the object's size. The
quantities of the moment phase are defined below.

.. list-table:: Moment phase
   :header-rows: 1

   * - quantity
     - definition
     - width
   * - ``a``
     - bit length of ``max(mxx, myy)``
     - 0 to 44
   * - ``h``
     - ``max(0, (a - e + 1) >> 1)``
     - 0 to 22
   * - first-moment operands
     - ``sat(mx >> (e + h - 23), 25)``, and the same for ``my``
     - 25 signed
   * - second-moment operands
     - ``mxx >> (a - 24)``, ``myy >> (a - 24)`` and ``sat(mxy >> (a - 24), 25)``
     - 25 signed
   * - means ``Mx``, ``My``
     - ``(operand * r) >> 25``, the mean times 2^(22 - h)
     - 24 signed
   * - ``Exx``, ``Eyy``, ``Exy``
     - ``(operand * r) >> (4 + 2h + e - a)``, the second moment about the anchor times
       2^(44 - 2h)
     - 44, 44, 45 signed
   * - ``Cxx``, ``Cyy``
     - ``Exx - Mx * Mx`` and ``Eyy - My * My``, or 0 when below 2^24
     - 44
   * - ``Cxy``
     - ``Exy - Mx * My``, or 0 from -2^24 to 2^24 - 1
     - 48 signed
   * - ``S``, ``U``, ``V``
     - ``Cxx + Cyy``, ``Cxx - Cyy``, ``2 Cxy``
     - 45, 45 signed, 49 signed

The means and the second moments about the anchor are rounded separately, so an object
without spread leaves a remainder in ``Cxx``, ``Cyy`` and ``Cxy``. For exact sums the remainder
is below 15 x 2^20 + 4 at any offset from the anchor, and below 2^22 at an offset of 0 or 1.
The limit of 2^24 clears it, so such an object has ``S`` = 0. The rounding error of every
central moment has the same bound, so a real spread is cleared only where it lies within that
error.

The centroid is the anchor plus the mean, in units of 0.0625 um, rounded half up and saturated.
With ``q = 22 - h`` it is ``sat(4 ax + ((4 Mx + 2^(q-1)) >> q), 24)``, where the rounding term
is 0 when ``q`` is 0, and likewise for y.

The shape phase first normalizes ``S`` so that its top bit is bit 14. With ``k`` the bit length
of ``S`` minus 15, it takes ``u = sat(U >> k, 17)``, ``v = sat(V >> k, 17)`` and ``s = S >> k``.
The CORDIC starts from ``(x, y, z) = (u, v, 0)``, or from ``(-u, -v, 2^15)`` when ``u`` is
negative. Each of the ten steps ``i`` = 0 to 9 then takes the pair below, with ``z`` counted
modulo 2^16 per turn.

* When ``y`` >= 0: ``x + (y >> i)``, ``y - (x >> i)``, ``z + A(i)``.
* When ``y`` < 0: ``x - (y >> i)``, ``y + (x >> i)``, ``z - A(i)``.

The angles ``A(i)`` are ``atan(2^-i)`` in units of 2^-16 turn, rounded to the nearest integer:
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41 and 20. The CORDIC gain is removed from the
divisor, which is ``g = s + (s >> 1) + (s >> 3) + (s >> 6) + (s >> 8) + (s >> 9) + (s >> 12)``
(a gain of 1.64673 against 1.64676 for ten steps). The two shape fields of the record are
defined below.

.. list-table:: Shape results
   :header-rows: 1

   * - field
     - definition
   * - elongation
     - ``floor(256 x / g)``, or 255 when ``x >= g``, and 0 when ``S`` = 0
   * - orientation
     - ``((z + 128) >> 8) mod 256``, and 0 when ``S`` = 0

Record format
-------------

The finisher packs the fields in the order of the record table of the interface specification
(section 5.1). Bit 0 carries the object's ``ovf`` flag, which is set when a moment or a
coordinate offset was clamped or saturated, so the centroid and shape of such a record are
approximate.

Record FIFO
-----------

The FIFO stores a record as four 32-bit words at SRAM addresses 4n to 4n + 3, word 0 being
record bits 127 to 96. Its write and read pointers are 8-bit record counts, Gray coded,
each crossing through a two-register synchronizer (``sync2``). The write pointer advances,
and is published, only at the edge that writes the fourth word, so the read side does not see a
part of a record. The read pointer advances only when the output port releases a record.

The finisher offers a record with ``rec_valid`` and holds it until one of two outcomes at a
rising edge of ``clk_core``, as the table below gives. A drop counts in DROP_FIFO and a write
in RECORDS.

.. list-table:: Record handshake
   :header-rows: 1

   * - ``rec_full``
     - ``rec_ready``
     - outcome
   * - 1
     - 0
     - record dropped and counted
   * - 0
     - 1
     - record taken into the holding register and written over the next four cycles
   * - 0
     - 0
     - record held, the FIFO is writing the previous record

``rec_full`` and ``rec_ready`` are flops. ``rec_full`` is high when 128 records are queued,
counted against the read pointer as synchronized one cycle earlier, and it is high while the
write side is in reset and in the first cycle after it. ``rec_ready`` is low in the same
cycles. A record offered in that first cycle would be dropped, but the finisher cannot offer
one then, because it shares the reset and needs at least 45 cycles for a record. A record freed
by the read side is seen after the synchronizer and one more register, so the FIFO can
report full for up to four ``clk_core`` cycles longer than needed. The FIFO takes one record
every five cycles at most. The ports of ``recfifo`` are listed below.

.. list-table:: recfifo ports
   :header-rows: 1

   * - port
     - direction
     - width
     - domain
     - function
   * - ``wclk``, ``wrst_n``
     - in
     - 1
     - ``clk_core``
     - write clock and domain reset (holding register, word counter)
   * - ``wrst_ptr_n``
     - in
     - 1
     - ``clk_core``
     - reset of the write pointer and its synchronizer, ``rst_n`` only
   * - ``rec_valid``, ``rec_data``
     - in
     - 1, 128
     - ``clk_core``
     - record offered
   * - ``rec_ready``, ``rec_full``
     - out
     - 1
     - ``clk_core``
     - outcome as above
   * - ``rclk``, ``rrst_ptr_n``
     - in
     - 1
     - ``clk_out``
     - read clock, reset of the read pointer and its synchronizer, ``rst_n`` only
   * - ``fifo_read``, ``fifo_address``
     - in
     - 1, 9
     - ``clk_out``
     - SRAM read of one word
   * - ``fifo_data``
     - out
     - 32
     - ``clk_out``
     - SRAM output, valid in the cycle after the read
   * - ``fifo_head``, ``fifo_count``
     - out
     - 7, 8
     - ``clk_out``
     - oldest unsent record, and records published but not released
   * - ``fifo_release``
     - in
     - 1
     - ``clk_out``
     - advance the read pointer past the head record

Output port
-----------

The port sends a record from a 128-bit send register through a two-register output stage.
The send register passes its top word on whenever the skid register is empty, so it works
from registered state only. The output register takes the skid word, or else the word that
the send register passes on, whenever it is empty or its word is accepted. A word passed on
while the output register holds a refused word waits in the skid register. ``out_ready``
arrives 13 ns into the 20 ns cycle, so it only chooses between holding and advancing 20
flops (the output register, its valid and last-word flags, the skid flag, the open-record
flag and ``fifo_release``).

The next record is loaded while the current one is sent. A load reads the four words of the
record at ``fifo_head + p`` on four consecutive cycles and shifts them into a prefetch
buffer, where ``p`` is the number of records the port holds (0 to 3). The load counts once
its fourth word is captured. When the send register passes on the eighth word of a record,
the buffer moves into the send register at the same edge, so the port sends one record every
eight cycles while ``out_ready`` stays high. The port releases a record one cycle after its
eighth word is accepted, which advances the FIFO read pointer and decrements ``p``. The
ports of ``outport`` are listed below.

.. list-table:: outport ports
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_out`` and the output domain reset
   * - ``out_data``, ``out_valid``
     - out
     - 16, 1
     - board word and valid, from flops
   * - ``fifo_release``
     - out
     - 1
     - the head record is sent, from a flop
   * - ``out_ready``
     - in
     - 1
     - board ready
   * - ``out_reset_request``
     - in
     - 1
     - ``CTRL.out_reset`` synchronized to ``clk_out``
   * - ``out_reset_accept``
     - out
     - 1
     - the port is idle and may be reset, from a flop
   * - ``fifo_*``
     - 
     -
     - FIFO read interface, as in the table of ``recfifo``

Resets of the output path
-------------------------

The FIFO pointers keep their values through both soft resets (section 2.2). Each soft reset
asserts at a clock edge of its domain, so the pointers see a whole cycle from the reset to
their inputs.

``core_reset`` clears the finisher, the holding register and the write word counter. A
record in the finisher, or accepted by the FIFO but not yet published, is lost and not
counted. The read side is not affected, and the port keeps sending.

``out_reset`` is taken between records by a handshake with ``rstgen``. While
``out_reset_request`` is high the port starts no load, moves no record to the send register
and presents no first word of a record. It finishes the record on the bus and any load in
flight, and raises ``out_reset_accept`` once that record's release has been made. A record
whose first word waits in the send or skid register is not on the bus. From then on the
port stays idle until it is reset, even if the request falls. ``rstgen`` must reset the output
domain whenever it samples ``out_reset_accept`` high, and holds it in reset while the request
stays high. After the reset ``p`` is 0, so the port loads again from ``fifo_head``. A record
that was prefetched, or waited in the send or skid register, is therefore sent after the
reset, since the read pointer advances only after a record's eighth word is accepted.

Size
----

The units were mapped by ``scripts/timing/unit_sta.sh``, which reads them with Yosys 0.69
(``read_slang``), maps adders as the flow does and runs ``abc`` on the slow-corner library
at a target of 7200 ps. The cells exclude buffers and ties, while the area includes the
buffers. The SRAM is a black box. The counts below are estimates that the layout flow
replaces.

.. list-table:: Cell counts before placement
   :header-rows: 1

   * - module
     - cells
     - flops
     - area (um2)
   * - ``finisher``
     - 13,654
     - 1,601
     - 209,900
   * - ``recfifo``
     - 832
     - 195
     - 15,700
   * - ``outport``
     - 897
     - 308
     - 23,900

The 25 x 25 multiplier takes about 4,100 cells of the finisher, and the reciprocal and shape
phases about 1,600 and 1,700. The multiplier is busy in eight of the sixteen steps of the moment
phase. A multiplier of half the width would need all sixteen steps for the same exact products,
and the central moments, normalization and scaling that follow the last product would no longer
fit within the record's sixteen cycles. The full-width multiplier is therefore kept.

The shape phase adds the seven terms of the CORDIC gain divisor one per rotation step, from
the normalized sum that the moment phase holds until late in its next record. The moment
phase uses its operand shifter also to scale the three second moments about the anchor. The
shifter's input and amount are registered one step ahead of their use, so no step decode
lies in front of it.

Verification
------------

The unit benches under ``tests/unit`` run under Verilator with the kit's SRAM model, compiled
with ``FUNCTIONAL`` defined. Each run script builds into ``build/unit/<bench>`` (or
``$BUILD_DIR``), prints ``PASS`` or ``FAIL``, and exits with a non-zero status on failure. The
finisher bench reads objects and expected records that ``tests/cases/finisher/gen_finisher.py``
writes from the reference model. The cases of each bench and the review findings that they
cover are listed below.

.. list-table:: Unit benches of the output path
   :header-rows: 1

   * - bench
     - cases
     - covers
   * - ``tests/unit/finisher/run.sh``
     - 528 objects against the model. They include sampled objects of 1 to 60 samples and up to
       30,000 LSB across, lines, single samples at every parity of the anchor, moments at the
       limit below which they are cleared, ``m0`` = 0, saturated sums, anchors at the
       coordinate limits and arbitrary bank contents. Back-to-back objects measure the record
       interval, and random gaps, a busy FIFO and drops with ``rec_full`` high are checked
       against RECORDS and DROP_FIFO.
     - R12
   * - ``tests/unit/outpath/run.sh``
     - ``recfifo``, ``outport`` and ``rstgen`` with a stream under random ``out_ready``. The
       cases are ``out_reset`` after each of the eight words with ``out_ready`` high and low, the
       release of ``out_reset`` at 16 phases of the 16-cycle write cadence, a prefetched record
       kept through ``out_reset``, ``core_reset`` on each of the four load cycles and 0 to 5
       cycles after a record is accepted, and the FIFO filled by back-pressure, with drops,
       followed by the rate of one record per eight board cycles. ``rst_n`` is applied in
       mid-record, and the write side must be full and not ready in the first cycle after it
       and ready in the second. Every record at the board must be whole and in order, and every
       published record must arrive.
     - R6, R7, S5
