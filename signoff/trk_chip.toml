include = "signoff/trk_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base/1_2_yosys.v"
odb = "build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base/6_final.odb"
gds = "build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base/6_final.gds"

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

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched after placement"
