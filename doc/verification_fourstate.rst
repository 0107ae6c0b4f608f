======================================
Beauly-DME four-state reset simulation
======================================

.. sectnum::
   :depth: 2

Design of the run
=================

The four-state run simulates the whole chip, ``beauly_chip`` with its pads, the converter model
and the nine SRAM models, in Icarus Verilog, which keeps unknown values that the chip testbench
in Verilator turns into zeros. The converter model drives every bit of ``dout_a`` and
``dout_b`` unknown while ``en`` is low, and the SRAM models start with unknown contents. The
run shows that neither these codes nor a flop left out of reset reaches a control output of
the chip, and that no run or record is made before the second index pulse after a reset is
released. It covers design review finding R13, together with the chip testbench.

The bench ``scripts/fourstate/fourstate_tb.sv`` drives the chip pins only. It reads the
converter nets ``adc_en``, ``adc_range_a`` and ``adc_range_b`` of ``beauly_chip`` and a set of
core nets hierarchically, and releases ``core_reset`` through ``CTRL`` on the register ring.

Stimulus
========

Clocks and pins
---------------

The pins are driven as listed below. Every revolution lasts 1024 samples.

==========================  ==========================================================
Pin                         Drive
==========================  ==========================================================
``clk_core``                8.695 ns
``clk_out``                 20 ns, first edge at 3.1 ns
``clk_ring``                40 ns, first edge at 7.3 ns, ``ring_sdi`` and ``ring_load``
                            change 10 ns after the rising edge
``rst_n``                   low for the first 400 ns
``stage_index``             high for 4 core cycles every 1024 core cycles, from time zero
``stage_gate``              high
``out_ready``               high
``test_mode``, ``scan_en``  low
==========================  ==========================================================

The index keeps running through every reset, as the spindle does. The index rises a quarter
cycle after the core edge at position 0 of a revolution, so the converter sample made at that
edge is the first of the revolution.

Converter levels
----------------

The converter levels are a function of the sample's position in its revolution and of the
revolution number, counted from time zero, and not of the conversion count, which stops while
``en`` is low. Three particles are placed as listed below. Weights and threshold keep their
reset values, so a level of 1200 on both channels gives a sample weight of 2144.

=========  ==========================  ======  =================  =====================================
Particle   Positions                   Level   Revolutions        Purpose
=========  ==========================  ======  =================  =====================================
short      256 + 16 (r mod 8), 6       1200,   every              one object per revolution, each at
           samples                     1200                       a new angle
bright     640 to 643                  6000,   even               saturates channel a in high gain
                                       300                        and moves ``range_a``
long       820 to 827                  800,    r mod 4 below 3    an object over three revolutions
                                       800
=========  ==========================  ======  =================  =====================================

Releases
--------

The core is released five times, once by ``rst_n`` and four times by a write of ``CTRL`` with
``core_reset`` clear. The load of each ``CTRL`` frame is timed so that ``rst_core_n`` rises near
a target position, listed below. The position at which it rose is printed.

===============  ======================  ==================================================
Release          Target position         Reason
===============  ======================  ==================================================
``rst_n``        none (sample 48)        power-up
``core_reset``   614                     410 samples before the index, the failing case of
                                         finding R13
``core_reset``   1020                    just before an index
``core_reset``   3                       just after an index
``core_reset``   300                     mid-revolution
===============  ======================  ==================================================

Records already queued are sent after a core reset, so before each release the bench waits
until the record FIFO is empty and ``out_valid`` has been low for 32 ``clk_out`` cycles.

Checks
======

Unknown values
--------------

Every signal below is sampled at the falling edge of its own clock from 200 ns onward, while
``rst_n`` is still low, and fails on any unknown or floating bit. It is checked during the pad
reset, during every core reset and in operation.

================================  ======================================================  ============
Check                             Signals                                                 Clock
================================  ======================================================  ============
out_valid                         ``out_valid`` pin                                       ``clk_out``
out_data while out_valid          ``out_data`` pins when ``out_valid`` is not low         ``clk_out``
ring_sdo                          ``ring_sdo`` pin                                        ``clk_ring``
status_active, status_error       status pins                                             ``clk_core``
converter en, range_a, range_b    ``adc_en``, ``adc_range_a``, ``adc_range_b``            ``clk_core``
core handshakes                   valid and ready between the core units,                 ``clk_core``
                                  ``sample_w`` while ``sample_valid``, ``hz_angle``
                                  while ``hz_valid``
counters and configuration        every counter read over the ring, the ``cfg_*`` copy    ``clk_core``
output domain control             FIFO read, count and release, ``out_reset`` handshake   ``clk_out``
================================  ======================================================  ============

After each release the bench takes a counter snapshot and reads ``STATUS``, ``SAMPLES``,
``SATURATED``, ``RECORDS``, ``DROP_FIFO`` and ``ID`` over the ring, so an unknown counter
would also reach ``ring_sdo``. The first read of ``ID`` must return 0x42450001.

First run and record
--------------------

For each release the index pulses are counted at the ``stage_index`` pin from the rise of
``rst_core_n``. The check fails when a segment token (``seg_valid``) or the first word of a
record (``out_valid`` with ``out_ready``) comes before the second index, or when no record
comes within three revolutions after it, so that a chip which sends nothing cannot pass. The
segment token is checked as well as the record, because a run that starts one revolution early
still sends its record after the second index. A pulse that arrives before the core uses its
first sample is counted although the core ignores it, which makes the check stricter than the
chip's own rule.

Effect of the stimulus
----------------------

Two checks show that the stimulus did what the others rely on. The converter must have driven
unknown codes on at least one core cycle with ``en`` low, and ``range_a`` must have switched to
low gain at least once.

Running
=======

The run is started from the repository root and needs ``PDK_ROOT``. Output goes to
``build/fourstate``, or to ``$FOURSTATE_BUILD`` when it is set.

.. code-block:: sh

   scripts/fourstate/run.sh
   scripts/fourstate/run.sh --bad

The script prints one PASS or FAIL line per check and a last line ``FOURSTATE PASS`` or
``FOURSTATE FAIL``, and exits with status 0 only on a pass. A missing tool or model, a failed
elaboration, or a simulation that runs past 60 s is a failure. The chip is elaborated with
``iverilog -g2012 -DFUNCTIONAL`` from ``tb/beauly_adc_pkg.sv``, ``ip/beauly_adc/beauly_adc.sv``,
the kit's SRAM, standard-cell and I/O models under ``$PDK_ROOT/ihp-sg13g2/libs.ref``, ``rtl/*.sv``
and the bench. ``FUNCTIONAL`` selects the SRAM models without timing checks. The gating cell
``sg13g2_slgcp_1`` takes its model from ``tb/cells``, and the standard-cell models are read from
a copy without it in ``build/sim_models``, since Icarus reads no library file.

With ``--bad`` the script copies ``rtl`` into the build folder, applies every patch in
``tests/cases/fourstate`` and runs the same bench on the copy. The patch
``range_request_reset.patch`` carries one planted fault. It removes the reset of the channel A
range request in ``frontend``, so ``range_a`` stays unknown after reset. The run must end in
``FOURSTATE FAIL`` with exit status 1.

Results
=======

The results below were taken on the RTL as it stands. The normal run passes every check in
about 20 s, and its release lines are listed below.

================  =================  ==================================  ==================================
Release           Rose at sample     First segment after second index    First record after second index
================  =================  ==================================  ==================================
``rst_n``         48                 0.32 revolutions                    1.39 revolutions
``core_reset``    615                0.39 revolutions                    1.47 revolutions
``core_reset``    1020               0.35 revolutions                    1.42 revolutions
``core_reset``    5                  0.32 revolutions                    1.39 revolutions
``core_reset``    301                0.28 revolutions                    1.36 revolutions
================  =================  ==================================  ==================================

The converter drove unknown codes on 3232 core cycles, and ``range_a`` switched to low gain
13 times. The run with ``--bad`` fails as intended, with these lines among others.

.. code-block:: text

   FAIL  core_reset at 614 released at sample 615: no record within 3 revolutions after the second index
   FAIL  known after reset: converter range_a, unknown at 426.1 ns and 24389 samples in all
   FAIL  known after reset: core handshakes, unknown at 2269.4 ns and 342 samples in all
   FAIL  converter range_a switched to low gain (0 times)
   FOURSTATE FAIL

Limits
======

The run is zero-delay RTL with the kit's functional models. Icarus ignores the specify blocks
and timing checks of the kit models, so unknowns that a timing violation would raise are not
modelled. The test mode, the scan shift and ``out_reset`` are not exercised, and
``stage_gate`` stays high. SRAM contents start unknown and are never cleared, and they are
seen only through the records checked at ``out_data``. The bench checks the named core nets
and does not scan every flop of the core for unknown values.
