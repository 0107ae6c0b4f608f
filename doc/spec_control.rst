Register ring, resets and chip top
==================================

The control units connect the sample path and the output path to the outside. The ring
interface ``ringif`` holds the register file on ``clk_ring`` and hands configuration to the
core and counters back to the ring. The reset generator ``rstgen`` derives the reset of every
domain. ``beauly_core`` joins the units, and ``beauly_chip`` adds the pad ring and the
converter. The register map, the ring frames and the reset behaviour at the pins are given in
the interface specification (sections 2 and 3).

Ring interface
--------------

Shift register and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 40-bit shift register and the register file are flops on ``clk_ring``, reset by
``rst_ring_n``. A load decodes the frame in the shift register directly. The value loaded back
into bits 31:0 is the written value for a writable register (after the RUN normalization) and
the read value otherwise, so the frame shifted out after a load holds the register as it is
after the write. The RUN normalization is combinational on the frame data and takes one
8-bit add and four compares.

``CTRL.core_reset`` and ``CTRL.out_reset`` leave ``ringif`` as ring-domain levels
(``ctrl_core_reset``, ``ctrl_out_reset``) and are synchronized in ``rstgen``.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The configuration crosses to the core by a toggle handshake with held data. A write to a
configuration register sets ``config_dirty``. At the next ring edge with no transfer in
flight the register values are copied into the holding register and ``config_request``
toggles. The core passes the request through a ``sync2`` and, when it differs from
``config_ack``, copies the holding register into the ``cfg_*`` outputs and sets ``config_ack``
to it at the same edge. The acknowledge returns through a ``sync2`` on ``clk_ring``. A transfer
is in flight while ``config_request`` and the synchronized acknowledge differ. STATUS bit 2 is
``config_dirty`` or a transfer in flight. The sequence of a write is listed below, with ring
edges counted from the load edge L.

========================  ======================================================
Edge                      Event
========================  ======================================================
ring L                    register written, ``config_dirty`` set
ring L + 1                holding register loaded, ``config_request`` toggles
core 1 and 2 after L + 1  request through the core ``sync2``
core 3 after L + 1        ``cfg_*`` copied, ``config_ack`` toggles
ring L + 2 or L + 3       acknowledge through the ring ``sync2``
ring L + 3 or L + 4       transfer complete, a pending write starts the next one
========================  ======================================================

The holding register is static from the request toggle to the acknowledge, which covers the
core's sampling of it. The copy into ``cfg_*`` is the only path from the holding register, so
a ring write cannot change the configuration in the middle of a copy. The holding register
takes 154 flops and the core copy another 154.

Snapshot handshake
~~~~~~~~~~~~~~~~~~

The counters cross the other way with the same toggle scheme. A write to SNAPSHOT sets
``snapshot_pending``, the request toggles at the next ring edge with no snapshot in flight,
and the core copies all eleven counter inputs into the ``snap_*`` registers at the edge at
which it toggles ``snapshot_ack``. The ring reads the ``snap_*`` registers directly in the
read multiplexer. They are static from the acknowledge to the next request, and the read
multiplexer gives 0 for addresses 0x10 to 0x1F while STATUS bit 3 is set, so no ring flop
samples them while they can change.

Clock gating of the copies
~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration copy and the counter copy change only when a handshake arrives, so each
is clocked through a ``clkgate`` whose enable is the pending copy (request differs from
acknowledge). The gate's test enable is ``scan_en``, so scan shift clocks every copy flop.
Both gates also stay open from a reset to the first clock edge after it, which makes the
copies load their reset values in a simulation that starts in reset. ``clkgate`` holds the
kit's gating cell with test enable (``sg13g2_slgcp_1``): an enable latch, open while the clock
is low, ahead of an AND gate, in one cell that the clock tree and the timer treat as a gate.
Simulations take the cell from the model ``tb/cells/sg13g2_slgcp_1.v``, since the kit's own
model drives its output from the delayed clock of its timing checks.

Crossings
~~~~~~~~~

The crossings of ``ringif`` are listed below. Each is bounded in the constraints by the
crossing bound of section 10, without clock latency and with no hold check.

===================================  ============  ============  ==============================================
Signals                              From          To            Scheme
===================================  ============  ============  ==============================================
``config_request``                   ``clk_ring``  ``clk_core``  ``sync2``
``hold_*`` to ``cfg_*``              ``clk_ring``  ``clk_core``  held data, copied once the request is through
``config_ack``                       ``clk_core``  ``clk_ring``  ``sync2``
``snapshot_request``                 ``clk_ring``  ``clk_core``  ``sync2``
``snap_*`` to the shift register     ``clk_core``  ``clk_ring``  held data, read only while no snapshot is busy
``snapshot_ack``                     ``clk_core``  ``clk_ring``  ``sync2``
``status_active``, ``status_error``  ``clk_core``  ``clk_ring``  ``sync2``
===================================  ============  ============  ==============================================

Ports
~~~~~

The ports of ``ringif`` are listed below.

===================  ===  ======  ======  ============================================================
Port                 Dir  Width   Domain  Function
===================  ===  ======  ======  ============================================================
``clk_ring``         in   1               ring clock after the test clock multiplexer
``rst_ring_n``       in   1       ring    ring domain reset, ``rst_n`` only
``ring_sdi``         in   1       ring    serial data in
``ring_load``        in   1       ring    load strobe
``ring_sdo``         out  1       ring    bit 39 of the shift register
``ctrl_core_reset``  out  1       ring    ``CTRL`` bit 0
``ctrl_out_reset``   out  1       ring    ``CTRL`` bit 1
``clk_core``         in   1               core clock
``rst_core_cfg_n``   in   1       core    copy and handshake reset, ``rst_n`` only
``status_active``    in   1       core    for STATUS bit 0
``status_error``     in   1       core    for STATUS bit 1
``count_*``          in   32, 16  core    SAMPLES, SEGMENTS, RECORDS, SATURATED (32), REVOLUTIONS (16)
``drop_*``           in   16      core    the six drop counters
``cfg_*``            out  154     core    configuration copy, eleven fields
===================  ===  ======  ======  ============================================================

Reset generator
---------------

``rstgen`` builds each reset from ``sync2`` instances, whose two flops are cleared
asynchronously by ``rst_n``. A release synchronizer has its data input tied to 1. A soft reset
enters through the data input of the last synchronizer, so it asserts and releases at a clock
edge of its own domain. In test mode every output is ``rst_n`` itself, through a multiplexer
after the synchronizer. The outputs are listed below.

==================  ============  ============================================================
Output              Domain        Built from
==================  ============  ============================================================
``rst_ring_n``      ``clk_ring``  release synchronizer on ``rst_n``
``rst_core_cfg_n``  ``clk_core``  release synchronizer on ``rst_n``
``rst_core_n``      ``clk_core``  synchronizer on ``rst_n`` whose data input is the inverted
                                  ``core_reset``, itself synchronized by a ``sync2`` reset by
                                  ``rst_core_cfg_n``
``rst_out_ptr_n``   ``clk_out``   release synchronizer on ``rst_n``
``rst_out_n``       ``clk_out``   synchronizer on ``rst_n`` whose data input is the inverted
                                  ``out_reset_taken``
==================  ============  ============================================================

``rst_core_cfg_n`` resets the core copy of the configuration, the core side of both
handshakes, the soft-reset synchronizers and the FIFO write pointer. ``rst_out_ptr_n`` resets
the FIFO read pointer, its synchronizer, the ``out_reset`` synchronizer and
``out_reset_taken``. ``core_reset`` reaches ``rst_core_n`` at the fourth or fifth core edge
after the load that changes it in the ring domain, and the core domain stays in reset while the
bit is set.

The output domain is reset only between records. The synchronized ``out_reset`` level is
passed to the output port as ``out_reset_request``. The port finishes its record and then
raises ``out_reset_accept`` and stays idle. ``out_reset_taken`` is set by the accept, which has
priority, and cleared once the request is low, so an accept that arrives in the cycle in which
the request falls still resets the port that has gone idle. ``rst_out_n`` follows
``out_reset_taken`` after two edges. The ports of ``rstgen`` are listed below.

=======================================  ===  ======  ======================================================
Port                                     Dir  Domain  Function
=======================================  ===  ======  ======================================================
``rst_n``                                in   async   pad reset
``test_mode``                            in   static  bypass of every synchronizer
``clk_core``, ``clk_out``, ``clk_ring``  in           clocks, the last two after the test clock multiplexers
``ctrl_core_reset``, ``ctrl_out_reset``  in   ring    ``CTRL`` bits from ``ringif``
``out_reset_request``                    out  output  synchronized ``CTRL.out_reset`` to ``outport``
``out_reset_accept``                     in   output  ``outport`` is idle between records
``rst_*``                                out          the five resets above
=======================================  ===  ======  ======================================================

Core and chip tops
------------------

``clk_out`` and ``clk_ring`` each pass a ``clkmux`` that selects ``clk_core`` in test mode
(``u_clkmux_out``, ``u_clkmux_ring``). ``beauly_core`` instantiates the units below.

==============  ==============  ===============  =====================================================
Instance        Module          Clock            Reset
==============  ==============  ===============  =====================================================
``u_rstgen``    ``rstgen``      all three        ``rst_n``
``u_ringif``    ``ringif``      ring and core    ``rst_ring_n``, ``rst_core_cfg_n``
``u_frontend``  ``frontend``    core             ``rst_core_n``
``u_coord``     ``coord``       core             ``rst_core_n``
``u_cordic``    ``cordic_rot``  core             ``rst_core_n``
``u_segbuild``  ``segbuild``    core             ``rst_core_n``
``u_linker``    ``linker``      core             ``rst_core_n``
``u_finisher``  ``finisher``    core             ``rst_core_n``
``u_recfifo``   ``recfifo``     core and output  ``rst_core_n``, ``rst_core_cfg_n``, ``rst_out_ptr_n``
``u_outport``   ``outport``     output           ``rst_out_n``
==============  ==============  ===============  =====================================================

The CORDIC runs 12 iterations (``CORDIC_ITERATIONS``). Its sideband carries the sample fields (valid, index, angle
valid, saturation, weight and angle, 40 bits) alongside the rotation. The converter's clock
pin is driven from ``clk_core`` in the core, so that it is a sink of the core tree.
``status_active`` is a core register set while angles are valid. ``status_error`` is a core register set while any of the six drop counters is non-zero,
and both are cleared by ``rst_core_n``. ``scan_out`` is tied to 0 in the RTL, since the chains
are stitched in the layout flow.

``beauly_chip`` holds the 59 ring pads, ``u_adc`` and ``u_core``. Every pad carries
``(* keep *)``, because the supply pads have no signal pins and the scan input pads drive
nothing until the chains are stitched. The pad supply pins and the converter's ``dvdd`` and
``dvss`` are left open in the netlist and joined by the layout flow. The nine analog pins run
from the chip ports to ``u_adc`` with no cell between.

Verification
------------

The unit bench ``tests/unit/ringif`` runs ``ringif`` and ``rstgen`` together under Verilator.
It drives the ring as a host with the frames from ``tests/cases/ringif/gen_ringif.py``, which
computes each expected result with the register model ``model/ring.py``, and watches the core
copy at every core edge. Its cases are listed below.

======================  ============================================================
Case                    Checks
======================  ============================================================
generated frames        614 frames back to back: reads of every address after reset,
                        180 RUN writes at the normalization limits, random reads and
                        writes over the whole map, and the result of every frame
transfer during a copy  core clock held with a transfer in flight, a second write,
                        STATUS bit 2, the old set and then the new set, never a mix
snapshot                every counter register, reads of the held copy while the
                        inputs change, a read while the snapshot is held busy
status                  STATUS bits 0 and 1 follow the core levels
core reset              ``rst_core_n`` held while ``CTRL.core_reset`` is set, the
                        configuration kept, a write in core reset applied (R5)
output reset            no reset before the accept, reset after it, release, a
                        withdrawn request, an accept as the request falls
pad reset               every reset at once, shift register held at 0, a load in
                        reset ignored, a frame from the first ring edge after the
                        release, registers and copy back at their reset values
test mode               every reset follows ``rst_n`` directly
======================  ============================================================

``tests/unit/ringif/run.sh`` builds and runs it in about 20 seconds, most of it compilation.
The same bench also passes in four-state simulation under Icarus (``iverilog -g2012``), where a
flop left unknown after reset would fail its exact comparisons.
