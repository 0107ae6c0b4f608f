# ----------------------------------------------------------------------------
# beauly_chip.toml : sign-off configuration of the chip
# ----------------------------------------------------------------------------
include  = "signoff/beauly_chip.limits.toml"
design   = "design.json"
patience = 3

[vars]
results = "build/flow/results/ihp-sg13g2/beauly_chip/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_sealed.gds"

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------
# The pads are kit cells outside the standard-cell library, so each corner
# takes the I/O Liberty of the same core supply and temperature.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name  = "beauly_adc"
lef   = "ip/beauly_adc/beauly_adc.lef"
lib   = { slow = "ip/beauly_adc/beauly_adc_slow.lib", typical = "ip/beauly_adc/beauly_adc_typ.lib", fast = "ip/beauly_adc/beauly_adc_fast.lib" }
model = ["tb/beauly_adc_pkg.sv", "ip/beauly_adc/beauly_adc.sv"]

# The converter's views are generated from the analog team's note, and make
# writes them again into build/views before the run.
[[rebuilt]]
committed = "ip/beauly_adc/beauly_adc.lef"
built     = "build/views/beauly_adc/beauly_adc.lef"

[[rebuilt]]
committed = "ip/beauly_adc/beauly_adc_*.lib"
built     = "build/views/beauly_adc/beauly_adc_*.lib"

[[rebuilt]]
committed = "ip/beauly_adc/beauly_adc_blackbox.v"
built     = "build/views/beauly_adc/beauly_adc_blackbox.v"

# ----------------------------------------------------------------------------
# Ports and pads
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_ring_sdo/pad",
          "u_pad_status_active/pad", "u_pad_status_error/pad", "u_pad_scan_out_*/pad"]
reason = "the board load of 10 pF is above every output pad's Liberty capacitance limit, but inside the tables of sg13g2_IOPadOut30mA"

[[timing.analog_port]]
name   = ["adc_ina", "adc_inb", "adc_refp", "adc_refn", "adc_vcm", "adc_avdd0", "adc_avss0", "adc_avdd1", "adc_avss1"]
reason = "converter inputs, reference and analog supplies, bonded straight to the macro's analog pins"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "test mode bypasses the reset synchronizers, so rst_n drives every flop directly and the tester holds it high through the shift"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "the pad reset asserts asynchronously in every domain and is released through a synchronizer of its own in each"

[[crossing]]
scheme = "synchroniser"
from   = ["stage_index", "stage_gate"]
reason = "index pulse and scan gate of the stage controller, asynchronous outside pins"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_recfifo.write_gray*", "u_core.u_recfifo.read_gray*", "u_core.u_recfifo.write_pointer[7]*"]
reason = "Gray pointers of the record FIFO, published once per complete record. Synthesis merges the top Gray bit with the equal top bit of the binary pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ringif.config_request*", "u_core.u_ringif.config_ack*",
          "u_core.u_ringif.snapshot_request*", "u_core.u_ringif.snapshot_ack*"]
reason = "toggle request and acknowledge of the configuration and snapshot handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ringif.ctrl_core_reset*", "u_core.u_ringif.ctrl_out_reset*",
          "u_core.status_active*", "u_core.status_error*"]
reason = "soft-reset levels of CTRL and the status levels, each held for many cycles of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ringif.hold_*", "u_core.u_ringif.snap_*"]
reason = "configuration and counters held stable while the synchronized handshake that captures them is in flight"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis, and test_mode only selects the scan clock and reset paths"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The grid is fed at the supply pads alone, which is the default with pads in
# the layout, so no feed points are given.
[power]
mode     = "func"
workload = "test=workload"
