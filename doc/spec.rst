==========================================
Beauly-DME defect moment engine datasheet
==========================================

.. sectnum::
   :depth: 2

Overview
========

Beauly-DME sits on the collector board of a wafer surface scanner. The wafer spins under the
laser spot along a spiral track, and the on-die converter ``beauly_adc`` digitizes two
scattered-light collectors, two 12-bit samples per core clock. The chip maps every sample to
wafer coordinates, groups the samples above threshold into objects that span several
revolutions, and sends one 128-bit record for each closed object over a 16-bit board port.
Configuration and counters travel on the scanner head's serial register ring.

The chip is implemented flat as one level, ``beauly_chip``, in IHP SG13G2. It holds the pad
ring, the converter macro ``u_adc``, and the core ``beauly_core`` with nine SRAM macros.

The sample path runs at one sample per core cycle (115 Msample/s) with no stall. The units
are listed below in data-flow order.

.. list-table:: Units of the core
   :header-rows: 1
   :widths: 16 54 15 15

   * - module
     - function
     - latency (cycles)
     - rate
   * - ``frontend``
     - capture at the converter pins, range loop, normalization, baseline, weights, threshold
     - 3
     - 1 sample per cycle
   * - ``coord``
     - index synchronizer, period counter, increment divider, phase, radius
     - 4
     - 1 sample per cycle
   * - ``cordic_rot``
     - rotation of (r, 0) by the angle with a residual stage
     - iterations + 3
     - 1 sample per cycle
   * - ``segbuild``
     - runs, moments relative to the first sample, cuts, horizon
     - 4
     - 1 segment per 4 cycles at most
   * - ``linker``
     - walker, root lookup, object banks, merges, closes
     - 8 per bank operation
     - 1 bank access per cycle
   * - ``finisher``
     - reciprocal, centroid, central moments, elongation, orientation
     - 45
     - 1 record per 16 cycles or better
   * - ``recfifo``
     - 128-record FIFO across to the output clock
     - per record
     -
   * - ``outport``
     - eight 16-bit words per record with valid and ready
     - per record
     - 1 record per 8 board cycles
   * - ``ringif``
     - serial ring, registers, configuration and snapshot handshakes
     -
     -
   * - ``rstgen``
     - reset synchronizers, soft resets, test bypass
     -
     -

Clocks, resets and modes
========================

Clocks
------

The chip has three functional clocks, each on the pad of the same name. They are asynchronous
to each other.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 8.695 ns (115.01 MHz)
     - converter, sample path, linker, finisher, FIFO write side, core side of the handshakes
   * - ``clk_out``
     - 20 ns (50 MHz)
     - FIFO read side and output port
   * - ``clk_ring``
     - 40 ns (25 MHz)
     - ring shift register and register file
   * - ``scan_clk``
     - 40 ns (25 MHz), on the ``clk_core`` pad
     - every flop, in the ``shift`` mode

The converter's sample clock is ``clk_core`` itself. Its clock pin is a sink of the core tree
and is balanced with the capture and range registers. In test mode (``test_mode`` = 1) the test
clock multiplexers replace ``clk_out`` and ``clk_ring`` by the ``clk_core`` pad, so that scan
shift runs on one clock through all three trees. A scan chain that passes from one tree to
another carries a lockup latch at the change.

Resets
------

The reset pad ``rst_n`` asserts asynchronously in every domain. Its release passes through a
two-register synchronizer in each domain, so a domain whose clock is stopped stays in reset
until its clock runs. In test mode the release synchronizers are bypassed and ``rst_n`` drives
every flop directly.

The ring register ``CTRL`` holds two soft resets, ``core_reset`` and ``out_reset``. Each is a
level, synchronized into its own domain and combined there with the pad reset. The ring domain
is reset by the pad only. The table below gives what each reset clears.

.. list-table:: State and the resets that clear it
   :header-rows: 1

   * - state
     - ``rst_n``
     - ``core_reset``
     - ``out_reset``
   * - ring shift register, register file, ``CTRL``
     - yes
     - no
     - no
   * - core copy of the configuration, configuration and snapshot handshakes
     - yes
     - no
     - no
   * - soft-reset synchronizers
     - yes
     - no
     - no
   * - record FIFO pointers and their synchronizers
     - yes
     - no
     - no
   * - sample path, linker, tables, queues, finisher, core counters, status outputs
     - yes
     - yes
     - no
   * - output port, its prefetch buffer and word counter
     - yes
     - no
     - yes

A soft reset therefore keeps the configuration, and a ring load made during a core reset is
applied when the core leaves it. Records already published to the FIFO stay queued through
either soft reset. ``core_reset`` discards only the record that the finisher has not yet
published. ``out_reset`` takes effect between records: the port loads no further record and
the output domain enters reset once the current record's eighth word is accepted, or at once
when the port is idle. ``rst_n`` cuts a record at once, and the board is reset with the chip.

No port accepts a transfer while the logic behind it is in reset. The converter enable is low,
``out_valid`` is low, and ring loads are ignored.

Modes
-----

Two timing modes are signed off. In ``func`` the case analysis holds ``test_mode`` and
``scan_en`` at 0. In ``shift`` they are held at 1 and ``scan_clk`` runs at 25 MHz on the
``clk_core`` pad through four balanced chains from ``scan_in[3:0]`` to ``scan_out[3:0]``.
Clock gates take ``scan_en`` as their test enable. SRAM and converter outputs are not scanned.

.. include:: spec_samplepath.rst

.. include:: spec_linker.rst

.. include:: spec_protocol.rst

.. include:: spec_output.rst

Rates, drop rules and envelope
==============================

Sample rate
-----------

The front end, the coordinate unit, the CORDIC and the segment builder take one sample in every
core cycle, 115.01 Msample/s, and never stall. The segment builder emits at most one token per
cycle and, with ``MIN_RUN + MIN_GAP`` held at 4 or more, at most one segment in four cycles over any
run of samples. The ring raises a lower pair of writes to 4 and reads back the raised values.

Drop rules
----------

Every table and queue has a rule for running full. Each drop is counted in a ring counter, and any
non-zero drop counter raises ``status_error`` until the next core reset. The rules are listed below.

.. list-table:: Drop rules
   :header-rows: 1

   * - table or queue
     - size
     - when full
     - counter
   * - linker token queue
     - 4 tokens
     - the segment is dropped; an index token waits in a flag and is never lost
     - DROP_QUEUE
   * - free object IDs
     - 512 objects
     - a segment that needs a new object is dropped
     - DROP_NOFREE
   * - current segment table
     - 512 segments per revolution
     - the segment still updates an object it continues but is not stored, and that object
       closes when its last previous-track entry is resolved
     - DROP_TABLE
   * - seam entries
     - 4 entries
     - further tail entries are resolved at the index
     - DROP_SEAM
   * - close queue
     - 4 objects
     - the close waits while the token queue has room, and the object is returned to the free
       list unrecorded only when both are full
     - DROP_CLOSE
   * - record FIFO
     - 128 records
     - the record is dropped
     - DROP_FIFO

Envelope
--------

Nothing is dropped while the segments average no more than one every four cycles over any window
longer than the four tokens of the queue, whether they continue, open or merge objects, with one
close per segment, and while closes do not outrun the finisher (one record in 16 cycles) by more
than the four entries of the close queue. Each absorbed link met on a root lookup costs three
cycles of the window loader. At the output, the port drains one record in 8 board cycles (160 ns,
18.4 core cycles), so the finisher's sustained rate of one record in 16 core cycles can outrun it,
and the 128-record FIFO absorbs the difference for about 1,000 records before it fills. The
objects open at an index are those of the last revolution, those within the tolerance of it, and
those in the close path, at most 512 in all.


.. include:: spec_control.rst

.. include:: spec_floorplan.rst

Main sizes and margins
======================

The main sizes of the design follow from the rates and the record. They are listed below.

.. list-table:: Main sizes
   :header-rows: 1

   * - item
     - size
     - derivation
   * - segment tables
     - 2 x 512 x 64 bits
     - one revolution of segments each, swapped at the index
   * - object banks
     - 5 x 512 x 64 bits
     - 512 open objects of 320 bits, split by field so that each bank has its own slice
   * - record FIFO
     - 128 records of 4 x 32 bits
     - one 512 x 32 two-port SRAM
   * - object moments
     - m0 26, mx and my 38, mxx and myy 44, mxy 45 bits
     - w below 2\ :sup:`12`, offsets clamped to 2\ :sup:`15`, sums saturating with the overflow flag
   * - angle, phase, increment
     - 24, 48 and 39 bits
     - revolutions of 2\ :sup:`10` to 2\ :sup:`24` samples, the angle within one LSB at the index
   * - coordinates
     - 21 bits signed, 0.25 um
     - a 150 mm wafer radius is 600,000 LSB

The timing margins at the chip's boundaries are derived below, at the slow corner with 5% derate
and 3% setup uncertainty.

.. list-table:: Margins
   :header-rows: 1

   * - interface
     - budget
     - derivation
   * - converter outputs to the capture registers
     - 2.22 ns
     - 8.695 ns less the converter's 5.65 ns derated by 10% (6.22 ns) less 0.261 ns uncertainty,
       for the wire across the 40 um halo and the register's setup
   * - capture and range registers to the converter inputs
     - 2.22 ns
     - the same 5.65 ns of setup at the converter's pins, derated alike
   * - board outputs
     - 12 ns
     - the output pad into 10 pF (about 4.1 ns at the slow corner), the test clock mux and the tree
       from the ``clk_out`` pad, and the register's clock-to-output
   * - ``out_ready``
     - 8 ns less 0.6 ns uncertainty
     - arrives 12 ns after the ``clk_out`` pad edge, about 1.1 ns through the input pad, then selects
       hold or advance on the output registers only
   * - ring inputs and ``ring_sdo``
     - 20 ns of the 40 ns cycle
     - inputs valid 20 ns after the ``clk_ring`` pad edge; ``ring_sdo`` straight from a flop
   * - crossings and asynchronous inputs
     - 8 ns
     - every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 8 ns

