include = "signoff/trk_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base/1_2_yosys.v"
odb = "build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base/6_final.odb"
gds = "build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base/6_final_filled.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trk_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_chip.sdc"]

# PORT BUDGETS
# rst_n in func: the tester's own budget of 2 ns against the pad. The scan pins have no
# functional budget, because func holds scan_en, scan_mode and scan_in by case analysis
# and scan_out stays low behind scan_mode.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
load_ff = 8000

# Shift at 25 MHz: a quarter of the period on each side of every pin.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.8, 6.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# RECEIVE CAPTURE
[[timing.offset]]
name = ["u_link*.u_capture.rx_byte*"]
reason = "each link's eight capture flops hang on a shallow spine of their own ahead of the receiver's tree, so that the lanes meet the 4.3 ns receive window at the pins"

# OUTPUT PADS
# The board's 8 pF lies above the output pads' own Liberty limits, though within their tables.
[[timing.macro_pin]]
name = ["u_pad_scan_out_*.u_cell/pad", "u_pad_tx_*.u_cell/pad"]
reason = "each output pad drives the board's 8 pF, beyond the pad's Liberty limit but within its tables"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "trk_slice"
lef = "build/views/trk_slice/trk_slice.lef"
gds = "build/views/trk_slice/trk_slice.gds"
lib = { slow = "build/views/trk_slice/trk_slice_slow.lib", typical = "build/views/trk_slice/trk_slice_typ.lib", fast = "build/views/trk_slice/trk_slice_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an asynchronous pin, released through one synchronizer per domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_link*.u_activity.toggle", "u_link*.u_align.aligned", "u_link*.u_core.enable_q", "u_link*.u_core.read_hold", "u_link*.u_fifo.rd_gray", "u_link*.u_fifo.wr_gray", "u_link*.u_sync_reset_request.q", "u_link*.u_fifo.wr_binary[3]"]
reason = "each link's two-flop synchronizers: activity toggle, aligned flag, enable and reset handshake, and the FIFO's Gray pointers; wr_binary[3] is the Gray pointer's top bit, which synthesis merged with the binary count's"

[[crossing]]
scheme = "qualified"
from = ["u_link*.u_fifo.storage"]
to = ["u_link*.u_core.head_entry"]
reason = "FIFO words, read in core_clk only behind the synchronized write pointer, so each has been stable for two core cycles"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched after placement"

[[inserted]]
hold = { "u_slice*/scan_in" = 0 }
stage = "layout"
reason = "stitching moves each slice's scan_in from its pad to the last core flop of the chain's share; with scan_en low it carries only scan data"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["u_link*.scan_lockup"]
reason = "each scan chain passes a lockup latch, open while rx_clk is low, where it leaves the receiver's rx_clk flops for the core_clk flops"

# COVERAGE
[[coverage.exclude]]
module = "trk_count_recip"
reason = "a table with an entry for every count from 1 to 255; the slice's own bench reaches every entry, and the chip's workload sees counts below 30 only"

[[coverage.exclude]]
module = "trk_recip_table"
reason = "a table with an entry for every mantissa; the slice's own bench reaches every entry"
