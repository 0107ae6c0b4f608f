=====================================
Beauly-DME interface specification
=====================================

.. sectnum::
   :depth: 2

Pins
====

Beauly-DME is a defect moment engine in a 68-lead QFN. It takes two 12-bit samples per core
clock from its on-die converter, groups the samples above threshold into objects, and sends one
128-bit record per closed object over a 16-bit board port. It is configured and read over a
daisy-chained serial register ring. The die carries 59 ring pads and the converter's nine bond
pads. The design behind the pins is described in the Beauly-DME defect moment engine datasheet,
called the datasheet below.

Signal pins
-----------

Every digital input passes an ``sg13g2_IOPadIn`` and every output an ``sg13g2_IOPadOut30mA``.
Pad instances are named ``u_pad_<pin>``, with the bit appended for a bus
(``u_pad_out_data_7``), and their bond order along each edge is given in the datasheet
(section 9.3, Pad ring). The signal pins are listed below by edge.

===============  =====  ====  ======================================================
Pin              Dir    Edge  Function
===============  =====  ====  ======================================================
clk_ring         in     N     register ring clock
ring_sdi         in     N     ring serial data in
ring_load        in     N     ring load strobe
ring_sdo         out    N     ring serial data out
stage_index      in     N     spindle index pulse, asynchronous
stage_gate       in     N     stage gate, asynchronous, low holds samples below threshold
rst_n            in     N     chip reset, active low, asynchronous
status_active    out    N     core out of reset and angles valid
status_error     out    N     a drop counter is non-zero since the last core reset
clk_out          in     E     board port clock
out_data[15:0]   out    E     board port data
out_valid        out    E     board port word valid
out_ready        in     E     board ready
scan_in[3:0]     in     S     scan chain inputs
scan_out[3:0]    out    S     scan chain outputs
scan_en          in     S     scan shift enable
test_mode        in     S     test mode, selects the test clocks and resets
clk_core         in     W     core and converter clock
===============  =====  ====  ======================================================

Analog and supply pins
----------------------

The nine converter pins are bare 70 um bond pads in the converter's span of the west edge,
strapped to the macro on TopMetal1. The analog and supply pins are listed below.

============================================  =====  ==========================================
Pins                                          Edge   Function
============================================  =====  ==========================================
adc_ina, adc_inb                              W      collector inputs A and B
adc_refp, adc_refn, adc_vcm                   W      converter reference and common mode
adc_avdd0, adc_avss0, adc_avdd1, adc_avss1    W      converter analog supplies
VDD, VSS                                      N S W  core supply, 1.2 V, two pairs per edge
IOVDD, IOVSS                                  all    pad ring supply, one pair per edge
============================================  =====  ==========================================

Clocks and pin timing
---------------------

The three clocks are asynchronous to each other. A clock may stop or run slower. The logic on
it waits, and the handshakes across it complete once it runs. Every output drives 10 pF. The
clocks and the timing at the pins are listed below, each budget counted from the pad edge of its
clock.

=========================  ==========  =================================================
Pins                       Clock       Timing at the pads
=========================  ==========  =================================================
clk_core                   8.695 ns    period, 50% duty cycle
clk_out                    20 ns       period
clk_ring                   40 ns       period
clk_core in shift mode     40 ns       period of ``scan_clk``
out_data, out_valid        clk_out     valid within 12 ns of the rising edge
out_ready                  clk_out     valid by 12 ns after the rising edge, held 2 ns
                                       after the next
ring_sdi, ring_load        clk_ring    valid by 20 ns after the rising edge, held 2 ns
                                       after the next
ring_sdo                   clk_ring    valid within 16 ns of the rising edge, held 3 ns
                                       after the next
scan_in                    clk_core    in shift mode, valid by 10 ns after the edge,
                                       held 2 ns
scan_out                   clk_core    in shift mode, valid within 20 ns
scan_en, test_mode         none        static, 1 in shift mode and 0 in functional use
stage_index, stage_gate    none        asynchronous, each level held 3 core cycles or more
status_active, _error      none        registered levels in the core domain
=========================  ==========  =================================================

Between two chained chips on one ``clk_ring``, the ``ring_sdo`` budget of the first and the
``ring_sdi`` budget of the next leave the board 4 ns of setup and 1 ns of hold for the trace and
the clock skew between the chips.

In test mode (``test_mode`` = 1) the ``clk_core`` pad clocks all three domains, and scan shift
runs through four chains from ``scan_in`` to ``scan_out``.

Resets
======

``rst_n`` asserts asynchronously in all three domains, and each domain leaves reset two edges
of its own clock after ``rst_n`` rises. A domain whose clock is stopped stays in reset. In test
mode ``rst_n`` acts on every flop directly. The register ``CTRL`` holds two soft resets, each a
level that holds its own domain in reset while it is set. The state that each reset clears is
given in the datasheet (section 2.2). The effects at the pins are listed below.

.. list-table:: Resets at the pins
   :header-rows: 1
   :widths: 14 50 36

   * - reset
     - while asserted
     - release
   * - ``rst_n``
     - ``out_valid``, ``ring_sdo``, ``status_active``, ``status_error`` and the converter enable
       go low at once. A record on the board port is cut, and every queued record is lost. Ring
       loads are ignored.
     - The first ring edge after the ring domain leaves reset shifts normally.
   * - ``core_reset``
     - The core enters reset at the fourth or fifth core edge after the load that sets the bit.
       The converter enable and both status pins go low and the core counters restart from 0,
       which the ring shows after the next snapshot. The configuration and the queued records
       are kept. A record that the finisher has not yet published to the FIFO is lost and not
       counted.
     - The core leaves reset at the fourth or fifth core edge after the load that clears the
       bit. ``status_active`` stays low until angles are valid again (section 4).
   * - ``out_reset``
     - The port loads no further record. Once the record on the bus is complete (its eighth word
       accepted), or at once when the port is idle, the port accepts the reset, and the output
       domain enters reset a few ``clk_out`` cycles later. ``out_valid`` is low from the end of
       the record. A bit that is cleared again before the port has accepted has no effect.
     - The queued records are sent complete and in order, from the oldest unsent one.

Register ring
=============

Frames
------

The ring carries 40-bit frames, most significant bit first. The frame format is given below.

=========  =====  ===================================
Bits       Width  Field
=========  =====  ===================================
39         1      write (1) or read (0)
38:32      7      register address
31:0       32     data
=========  =====  ===================================

At every rising edge of ``clk_ring`` with ``ring_load`` low the 40-bit shift register moves one
place toward bit 39 and takes ``ring_sdi`` into bit 0. ``ring_sdo`` is bit 39 of the register,
so it changes after the rising edge. At a rising edge with ``ring_load`` high the register does
not shift. A write frame writes its data to the addressed register, and then bits 31:0 take the
value that the register holds after the write, so a frame shifted out after a load returns the
read value or the value written. Bits 39:32 are kept. Consecutive load cycles repeat the access.

Chips are daisy-chained from ``ring_sdo`` to the next ``ring_sdi``. The host shifts 40 bits per
chip, the frame for the furthest chip first, and then gives one load cycle. The results come
out on the next shift.

Register map
------------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. Addresses not listed read
0 and ignore writes, and writes to read-only registers are ignored. The register map is given
below with the reset values.

=======  ============  ======  ===============================================  ===========
Address  Register      Access  Fields                                           Reset
=======  ============  ======  ===============================================  ===========
0x00     ID            RO      chip identifier                                  0x4245_0001
0x01     CTRL          RW      [0] core_reset, [1] out_reset                    0x0000_0000
0x02     STATUS        RO      [0] active, [1] error, [2] configuration busy,   0x0000_0000
                               [3] snapshot busy
0x04     BASELINE      RW      [13:0] baseline A, [29:16] baseline B            0x0000_0000
0x05     WEIGHT        RW      [7:0] weight A, [15:8] weight B (Q1.7)           0x0000_8080
0x06     THRESHOLD     RW      [15:0] threshold                                 0x0000_0100
0x07     RUN           RW      [7:0] min_run, [15:8] min_gap, [25:16] max_run   0x00FF_0202
0x08     TOLERANCE     RW      [23:0] overlap tolerance, angle LSB              0x0000_0400
0x09     RADIUS0       RW      [19:0] radius at revolution 0, 0.25 um           0x0000_1000
0x0A     PITCH         RW      [23:0] track pitch, 0.25 um / 4096               0x0000_4000
0x0B     SNAPSHOT      WO      a write copies every counter, reads 0            0x0000_0000
0x10     SAMPLES       RO      samples processed, wrapping                      0x0000_0000
0x11     SEGMENTS      RO      segments accepted by the linker, wrapping        0x0000_0000
0x12     RECORDS       RO      records written to the FIFO, wrapping            0x0000_0000
0x13     REVOLUTIONS   RO      [15:0] index pulses since the first valid        0x0000_0000
                               revolution
0x14     DROP_QUEUE    RO      [15:0] segments dropped, linker queue full       0x0000_0000
0x15     DROP_NOFREE   RO      [15:0] segments dropped, no free object          0x0000_0000
0x16     DROP_TABLE    RO      [15:0] segments not stored, table full           0x0000_0000
0x17     DROP_CLOSE    RO      [15:0] objects not recorded, close queue full    0x0000_0000
0x18     DROP_FIFO     RO      [15:0] records dropped, FIFO full                0x0000_0000
0x19     SATURATED     RO      saturated samples, wrapping                      0x0000_0000
0x1A     DROP_SEAM     RO      [15:0] forced resolutions, window overflows      0x0000_0000
=======  ============  ======  ===============================================  ===========

SAMPLES and SATURATED count a sample two core cycles after its capture, and REVOLUTIONS counts
an index four cycles after. REVOLUTIONS saturates at 65535. STATUS bits 0 and 1 are
``status_active`` and ``status_error`` passed through a two-register synchronizer in the ring
domain.

A write to RUN is normalized before it is stored, and reads back normalized. The rules are
applied in this order:

1. ``min_run`` = max(``min_run``, 1) and ``min_gap`` = max(``min_gap``, 1).
2. If ``min_run`` + ``min_gap`` < 4, then ``min_gap`` = 4 − ``min_run``.
3. ``max_run`` = max(``max_run``, ``min_run``, 6).

A write of 0x0000_0101 therefore reads back 0x0006_0301. The parts of a run cut at ``max_run``
reach the linker every ``max_run`` samples, and rule 3 keeps them within the linker's envelope of
one segment every four cycles.

Drop rules
----------

Every table and queue of the core has a rule for running full, and each loss is counted in one
of the drop counters. A drop counter saturates at 65535, and any non-zero drop counter holds
``status_error`` high until the next core or pad reset. The rules are listed below.

.. list-table:: Drop rules
   :header-rows: 1
   :widths: 20 16 48 16

   * - table or queue
     - size
     - when full
     - counter
   * - linker token queue
     - 4 tokens
     - The segment is dropped. An index token waits in a flag and is never lost.
     - DROP_QUEUE
   * - free object IDs
     - 512 objects
     - A segment that needs a new object is dropped.
     - DROP_NOFREE
   * - current segment table
     - 512 segments per revolution
     - A segment that continues an object still updates it but is not stored, and that object
       closes when its last previous-track entry is resolved. A segment that would open an
       object is dropped.
     - DROP_TABLE
   * - seam entries
     - 4 entries
     - Further tail entries are resolved at the index. A segment that overlaps four window
       entries and the next entry is matched against the four only.
     - DROP_SEAM
   * - close queue
     - 4 objects
     - The close waits while the token queue has room. Only when both are full is the object
       returned to the free list without a record.
     - DROP_CLOSE
   * - record FIFO
     - 128 records
     - The record is dropped.
     - DROP_FIFO

Configuration transfer
----------------------

The core works on its own copy of BASELINE, WEIGHT, THRESHOLD, RUN, TOLERANCE, RADIUS0 and
PITCH. A write to any of them sets STATUS bit 2. At the next ring edge the register values are
latched into a holding register and a transfer to the core starts. The core copies the holding
register 2 to 3 core cycles later, every field at the same core edge, and STATUS bit 2 clears
from the fifth ring edge after the load while ``clk_core`` runs. A transfer in the middle of a
run of samples is therefore seen by the sample path from one sample to the next.

Only one transfer is in flight. A write made while one is in flight keeps STATUS bit 2 set and
starts a second transfer once the first is acknowledged. The core copy is reset by ``rst_n``
only. It is kept through ``core_reset``, and a write made while the core is in reset is copied
at once and used when the core leaves reset.

Counter snapshot
----------------

The counters live in the core domain and count continuously. A write to SNAPSHOT sets STATUS
bit 3, and 2 to 3 core cycles after the next ring edge the core copies every counter in one
cycle into a held copy. Reads of the counter registers return that copy, so the values read
belong to one core cycle however long the reads take. STATUS bit 3 clears from the fifth ring
edge after the load. A read of a counter register while STATUS bit 3 is set returns 0. A host
that shifts a whole frame after the SNAPSHOT load does not see this.

Converter and stage inputs
==========================

The converter ``u_adc`` samples on ``clk_core``. Its enable is held low in core reset and
rises at the first core edge after the release. The first two conversions after it rises are
discarded, so the first sample processed is the third. A range select sampled by the converter
at edge *k* applies to the conversion made at edge *k* + 1. The converter's analog pins, its
timing and the assumptions made for it are given in the converter integration notes.

``stage_index`` and ``stage_gate`` pass two-register synchronizers. A rising edge of
``stage_index`` seen by the first synchronizer register at core edge E marks the sample
captured from the converter at edge E as the first sample of a revolution (sample 0).
``stage_gate`` takes effect with the same alignment. Revolutions must be 2\ :sup:`10` to
2\ :sup:`24` samples long. Outside that range the behaviour is free. Angles become valid at
sample 64 of the revolution that starts at the second index pulse after a core reset, and
``status_active`` rises five core cycles after sample 64 is captured. The datasheet (section 3,
Sample path) gives the processing rules.

Board output port
=================

Record
------

Each closed object gives one 128-bit record, sent as eight 16-bit words, word 0 being bits
127:112. The record fields are listed below.

=========  =====  =================================================================
Bits       Width  Field
=========  =====  =================================================================
127:104    24     centroid x, signed, 0.0625 um, wafer centre at 0
103:80     24     centroid y, signed, 0.0625 um
79:56      24     area, sum of sample weights, saturating
55:48      8      elongation, Q0.8, 255 for a line
47:40      8      orientation of the major axis, 256 steps over 180 degrees,
                  counter-clockwise from +x
39:28      12     peak sample weight
27:18      10     sample count, saturating at 1023
17:10      8      revolutions from the first segment to the last, saturating
                  at 255
9:1        9      object ID
0          1      overflow, a moment or offset was clamped or saturated
=========  =====  =================================================================

The datasheet (section 6.2, Arithmetic) gives the arithmetic of each field.

Handshake
---------

A word moves at a rising edge of ``clk_out`` at which ``out_valid`` and ``out_ready`` are both
high. ``out_data`` and ``out_valid`` come straight from flops and hold while ``out_ready`` is
low. ``out_ready`` may change in any cycle, also in the middle of a record. The port sends the
eight words of a record in order and starts the next record in the cycle after the eighth word
moves, so it sends one record every 8 ``clk_out`` cycles while ``out_ready`` stays high. The
board resynchronizes to a record boundary only through ``rst_n``, since the words carry no
framing.

Records queue in a FIFO of 128 records between the core and the port, and leave in the order
in which their objects close.

Concurrent requests
===================

Where two requests meet on one register, object or queue, the outcome is fixed as listed
below.

.. list-table:: Outcome of concurrent requests
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ring write while the core copies the configuration
     - The core copies the holding register, which does not change during a transfer. The new value
       is written to the ring register, and a second transfer follows the acknowledge. The core sees
       the old set, then the new set, never a mix.
   * - Two writes within one transfer
     - Both land in the ring registers. One further transfer carries the newest values.
   * - SNAPSHOT write while a snapshot is busy
     - A second snapshot follows the first.
   * - Counter read while the counters count
     - The read returns the held copy from the last snapshot.
   * - Counter read during a snapshot
     - The read returns 0, and STATUS bit 3 is set.
   * - Counter step at the core edge that makes the snapshot copy
     - The copy holds the count from before that edge. The step shows in the next snapshot.
   * - SNAPSHOT write while the core is in ``core_reset``
     - The copy is made, since the snapshot handshake is reset by ``rst_n`` only, and every
       counter, held at 0 in reset, reads 0.
   * - Ring load while the ring domain is in reset
     - Ignored. The shift register holds 0.
   * - CTRL write during a configuration transfer
     - Independent. The transfer completes.
   * - ``core_reset`` during a configuration transfer
     - Independent. The copy is made in core reset and used after it.
   * - Segment of an object whose bank update is in flight
     - The update takes the running sum forwarded from the update just before it, or waits at issue
       until the earlier write is visible. No update is lost (datasheet, section 4.6, Bank
       pipeline).
   * - Merge of an object that has an update in flight
     - The merge waits until the absorbed object's write is visible. The survivor is written once
       with both sums.
   * - Merge and close of one object
     - A close read waits while any update or merge of that object is in flight, so the record holds
       them all. An absorbed object is never closed itself, and its ID is freed later.
   * - A segment, close or record that finds its table or queue full
     - The drop rule of section 3.3 applies, and its counter counts the loss.
   * - Record FIFO written by the core while the port reads it
     - No entry is read and written at once. The port reads only records whose write pointer has
       been published with their fourth word, and the core writes only into records that the port
       has read, counted against a read pointer one cycle old.
   * - ``core_reset`` while the finisher writes a record
     - The record is lost and not counted. Published records stay queued.
   * - ``out_reset`` in the middle of a record
     - The record completes, then the port resets.
   * - ``out_reset`` with a record prefetched
     - The prefetched record is sent from its first word after the release. No record is lost or
       repeated.
   * - ``rst_n`` in the middle of a record
     - The record is cut and the FIFO is emptied.

Where the table gives no rule, two requests do not share a resource and their order is free.
