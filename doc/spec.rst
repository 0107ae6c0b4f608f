==========================================
Beauly-DME defect moment engine datasheet
==========================================

.. sectnum::
   :depth: 3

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
     - 15, ``CORDIC_ITERATIONS`` + 3
     - 1 sample per cycle
   * - ``segbuild``
     - runs, moments relative to the first sample, cuts, horizon
     - 4
     - 1 segment per 4 cycles at most
   * - ``linker``
     - walker, root lookup, object banks, merges, closes
     - 8, from a bank request to its write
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

The chip has three functional clocks, each entering on the pad of the same name and each
starting its own tree. They are asynchronous to each other. Their periods and the pin timing
are given in the interface specification (section 1.3). The domains are listed below.

.. list-table:: Clock domains
   :header-rows: 1

   * - clock
     - pad edge
     - domain
   * - ``clk_core``
     - west, beside the converter
     - converter, sample path, linker, finisher, FIFO write side, core side of the handshakes
   * - ``clk_out``
     - east
     - FIFO read side and output port
   * - ``clk_ring``
     - north
     - ring shift register and register file
   * - ``scan_clk``
     - west, the ``clk_core`` pad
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
is reset by the pad only. The table below gives the state that each reset clears.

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
   * - core copy of the configuration, configuration and snapshot handshakes, counter snapshot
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
either soft reset. ``out_reset`` takes effect only between records, so that the board is not
left with a torn record.

No port accepts a transfer while the logic behind it is in reset. The converter enable is low,
``out_valid`` is low, and ring loads are ignored. The effects of each reset at the pins, with
their timing, are given in the interface specification (section 2).

Modes
-----

Two timing modes are signed off. In ``func`` the case analysis holds ``test_mode`` and
``scan_en`` at 0. In ``shift`` both are held at 1 and ``scan_clk`` runs on the ``clk_core``
pad through four balanced chains from ``scan_in[3:0]`` to ``scan_out[3:0]``. ``scan_en`` is
the test enable of the two clock gates of the ring unit, so shift clocks every flop behind
them. SRAM and converter outputs are not scanned.

.. include:: spec_samplepath.rst

.. include:: spec_linker.rst

.. include:: spec_protocol.rst

.. include:: spec_output.rst

Rates and envelope
==================

The front end, the coordinate unit, the CORDIC and the segment builder take one sample in every
core cycle and do not stall. The segment builder emits at most one token per cycle. Because the
ring holds ``MIN_RUN + MIN_GAP`` at 4 or more and ``MAX_RUN`` at 6 or more, it emits on average
at most one segment in four cycles over any run of samples. The parts of a run cut at
``MAX_RUN`` come six or more cycles apart, except that the last part can follow the one before
it by two cycles.

Every table and queue has a rule for running full, and each drop is counted in a ring register.
The rules and their counters are given in the interface specification (section 3.3). The
envelope of the track linker, inside which nothing is dropped, is stated in segments per window
in section 4.7 (Controller and throughput). The objects open at an index are those
of the last revolution, those within the tolerance of it, and those in the close path, at most
512 in all.

At the output the port drains one record in 8 board cycles (160 ns, or 18.4 core cycles). The
finisher's sustained rate of one record in 16 core cycles (139 ns) can therefore outrun the
port, by 0.13 records for every record made. The 128-record FIFO absorbs that difference for a
burst of about 1,000 records before it fills.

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
     - one revolution of up to 512 segments each, swapped at the index
   * - object banks
     - 5 x 512 x 64 bits
     - 512 open objects of 320 bits, split by field so that each bank has its own slice
   * - record FIFO
     - 128 records of 4 x 32 bits
     - one 512 x 32 two-port SRAM, which holds a burst of about 1,000 records (section 7)
   * - object moments
     - m0 26, mx and my 38, mxx and myy 44, mxy 45 bits
     - w below 2\ :sup:`12`, offsets clamped to 2\ :sup:`15`, sums saturating with the overflow flag
   * - angle, phase, increment
     - 24, 48 and 39 bits
     - revolutions of 2\ :sup:`10` to 2\ :sup:`24` samples, the angle within one LSB at the index
   * - coordinates
     - 21 bits signed, 0.25 um
     - a 150 mm wafer radius is 600,000 LSB, below 2\ :sup:`20`

The margins at the converter's pins are derived in the converter integration notes (section
1.2). The other timing margins at the chip's boundaries are derived below, at the slow corner
with 5% derate and 3% setup uncertainty. Every budget counts from the pad edge of its clock.

.. list-table:: Margins at the board and ring pins
   :header-rows: 1

   * - interface
     - budget
     - derivation
   * - board outputs
     - 12 ns
     - The output pad into 10 pF takes about 4.1 ns at the slow corner. The input pad, the test
       clock multiplexer, the ``clk_out`` tree and the register's clock-to-output take the rest,
       about 6 to 7 ns in all, so about 5 ns is left.
   * - ``out_ready``
     - 8 ns less 0.6 ns uncertainty
     - The pin is valid 12 ns after the ``clk_out`` pad edge and takes about 1.1 ns through the
       input pad. It then only selects hold or advance on the output registers.
   * - ring inputs
     - 20 ns less 1.2 ns uncertainty
     - The inputs are valid 20 ns after the ``clk_ring`` pad edge and go straight into the shift
       register and the load decode.
   * - ``ring_sdo``
     - 16 ns less 1.2 ns uncertainty, held 3 ns
     - The pin comes straight from bit 39 of the shift register. The output pad into 10 pF
       takes about 1.5 ns at the fast corner, so the ``clk_ring`` insertion and the register
       must give the rest of the 3 ns hold.
   * - crossings and asynchronous inputs
     - 8 ns
     - Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 8 ns.
