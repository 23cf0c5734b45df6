import sys

# PORTS
inputs = [("core_clk", 1), ("rst_n", 1), ("scan_en", 1), ("scan_mode", 1), ("scan_in", 1), ("evt_valid", 1),
          ("evt_marker", 1), ("evt_bad", 1), ("evt_pixel", 8), ("evt_ts", 14), ("evt_shot", 16), ("cfg_valid", 1),
          ("cfg_addr", 4), ("cfg_data", 16), ("snap_take", 1)]
outputs = [("scan_out", 1), ("evt_ready", 1), ("snap_valid", 1), ("snap_addr", 8), ("snap_data", 48), ("sts_ready", 1),
           ("sts_pass_done", 1), ("sts_pass_shot", 16), ("sts_pass_bad", 1), ("sts_pass_capture", 1),
           ("sts_pass_cycles", 10), ("sts_snap_skip", 1), ("sts_cfg_full", 1), ("sts_cfg_drop", 1)]
width = 954.24
height = 971.46


def bits(ports):
    names = []
    for name, size in ports:
        names += [name] if size == 1 else [f"{name}[{index}]" for index in range(size)]
    return names


# LEF
lef = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "MACRO trk_slice", "  CLASS BLOCK ;",
       "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;", "  SYMMETRY X Y ;"]


def on_track(y):
    # Metal3 tracks lie every 0.48 um, so the router can reach each pin on the grid
    return round(y / 0.48) * 0.48


def pin(name, direction, layer, rect):
    lef.extend([f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
                "        RECT %.3f %.3f %.3f %.3f ;" % rect, "    END", f"  END {name}"])


# Signal pins on the west edge: snapshot and status to the south, events in the middle,
# configuration and scan to the north. Clock and reset at mid-height on the east edge.
directions = {name: "INPUT" for name in bits(inputs)}
directions.update({name: "OUTPUT" for name in bits(outputs)})
groups = [(60.0, ("snap_", "sts_")), (0.45 * height, ("evt_",)), (0.72 * height, ("cfg_", "scan_"))]
for start, prefixes in groups:
    y = start
    for name in directions:
        if name.startswith(prefixes):
            pin(name, directions[name], "Metal3", (0.0, on_track(y) - 0.1, 0.72, on_track(y) + 0.1))
            y += 1.68
y = 0.5 * height
for name in ("core_clk", "rst_n"):
    pin(name, "INPUT", "Metal3", (width - 0.72, on_track(y) - 0.1, width, on_track(y) + 0.1))
    y += 1.68

# Supply pins on TopMetal1, upright, as the slice grid leaves them.
for name, use, start in (("VDD", "POWER", 20.0), ("VSS", "GROUND", 57.8)):
    lef.extend([f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;"])
    left = start
    while left + 3.0 < width:
        lef.extend(["    PORT", "      LAYER TopMetal1 ;",
                    "        RECT %.3f %.3f %.3f %.3f ;" % (left, 5.0, left + 3.0, height - 5.0), "    END"])
        left += 75.6
    lef.append(f"  END {name}")
lef.append("  OBS")
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    lef.extend([f"    LAYER {layer} ;", f"      RECT 1.0 1.0 {width - 1.0} {height - 1.0} ;"])
lef.extend(["  END", "END trk_slice", "END LIBRARY"])
open(f"{sys.argv[1]}/trk_slice.lef", "w").write("\n".join(lef) + "\n")

# LIBERTY
# Boundary registers on both sides: a setup of 1.2 ns and a clock-to-output of 2.0 ns at the slow corner.
for corner, scale in (("slow", 1.0), ("typ", 0.65), ("fast", 0.45)):
    lib = [f"library (trk_slice_{corner}) {{", "  delay_model : table_lookup ;", "  time_unit : \"1ns\" ;",
           "  voltage_unit : \"1V\" ;", "  current_unit : \"1mA\" ;", "  capacitive_load_unit (1, pf) ;",
           "  pulling_resistance_unit : \"1kohm\" ;", "  leakage_power_unit : \"1nW\" ;", "  default_max_transition : 1.5 ;",
           "  cell (trk_slice) {", f"    area : {width * height:.1f} ;"]

    def arc(kind, first, second, value):
        return (f"timing () {{ related_pin : \"core_clk\" ; timing_type : {kind} ; "
                f"{first} (scalar) {{ values (\"{value:.3f}\") ; }} {second} (scalar) {{ values (\"{value:.3f}\") ; }} }}")

    for size in sorted({size for _, size in inputs + outputs if size > 1}):
        lib.append(f"  type (bus{size}) {{ base_type : array ; data_type : bit ; bit_width : {size} ; "
                   f"bit_from : {size - 1} ; bit_to : 0 ; downto : true ; }}")
    for name, size in inputs + outputs:
        body = []
        if name == "core_clk":
            body.append("direction : input ; clock : true ; capacitance : 0.02 ;")
        elif (name, size) in inputs:
            body.append("direction : input ; capacitance : 0.005 ;")
            body.append(arc("setup_rising", "rise_constraint", "fall_constraint", 1.2 * scale))
            body.append(arc("hold_rising", "rise_constraint", "fall_constraint", -0.6 * scale))
        else:
            body.append("direction : output ; max_capacitance : 0.3 ;")
            body.append(arc("rising_edge", "cell_rise", "cell_fall", 2.0 * scale)[:-2]
                        + " rise_transition (scalar) { values (\"0.2\") ; } fall_transition (scalar) { values (\"0.2\") ; } }")
        if size == 1:
            lib.append(f"    pin ({name}) {{")
        else:
            lib.append(f"    bus ({name}) {{ bus_type : bus{size} ;")
        lib.extend("      " + line for line in body)
        lib.append("    }")
    lib.extend(["  }", "}"])
    open(f"{sys.argv[1]}/trk_slice_{corner}.lib", "w").write("\n".join(lib) + "\n")
