include = "signoff/trk_slice.limits.toml"
design = "designs/trk_slice.json"

[files]
synth = "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base/1_2_yosys.v"
odb = "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/patch/6_final.odb"
gds = "build/views/trk_slice/trk_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trk_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_slice.sdc"]

# PORT BUDGETS
# Every slice port is registered on both sides, so 45% of the period is left to the
# top's register and wire on the far side of each port.
[[timing.port]]
name = "*"
input_ns = [0.1, 3.273]
output_ns = [0.0, 3.273]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# LAYOUT
# The GDS is the view that the chip takes. The density rules are judged on the chip's GDS, which
# holds the slices, and the slice carries its own fill on Metal1 to Metal5 for it.
[decks]
density = false

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["snap_data[0]", "snap_data[1]", "snap_data[2]", "snap_data[3]", "snap_data[4]", "snap_data[5]"]
reason = "bits 5 to 0 of every snapshot word are zero by the word's format, so the slice drives them as constants"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after placement, so scan_out is tied low in the RTL"
