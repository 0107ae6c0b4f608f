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
     - see 3.1
     - 1 sample per cycle
   * - ``coord``
     - index synchronizer, period counter, increment divider, phase, radius
     - see 3.2
     - 1 sample per cycle
   * - ``cordic_rot``
     - rotation of (r, 0) by the angle with a residual stage
     - iterations + 3
     - 1 sample per cycle
   * - ``segbuild``
     - runs, moments relative to the first sample, cuts, horizon
     - see 3.4
     - 1 segment per 4 cycles at most
   * - ``linker``
     - walker, root lookup, object banks, merges, closes
     - see 4
     - 1 bank access per cycle
   * - ``finisher``
     - reciprocal, centroid, central moments, elongation, orientation
     - see 5
     - 1 record per 16 cycles or better
   * - ``recfifo``
     - 128-record FIFO across to the output clock
     - see 5
     -
   * - ``outport``
     - eight 16-bit words per record with valid and ready
     - see 5
     - 1 record per 8 board cycles
   * - ``ringif``
     - serial ring, registers, configuration and snapshot handshakes
     - see 6
     -
   * - ``rstgen``
     - reset synchronizers, soft resets, test bypass
     - see 2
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

@SAMPLEPATH@

@LINKER@

@PROTOCOL@

@OUTPUT@

@CONTROL@

@FLOORPLAN@
