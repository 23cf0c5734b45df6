set top $::env(HANDOFF_TOP)
set views $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
read_db $::env(HANDOFF_DB)

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  exit
}

# NETLISTS
# The logical netlist leaves out every master without a signal pin. The power netlist, for LVS,
# leaves out only those whose subcircuit in the kit holds no device (the core fill), and keeps
# supply pads, corner cells and pad fillers, whose subcircuits hold clamps and substrate ties.
if {$view eq "netlist"} {
  set devices {}
  foreach cdl $::env(HANDOFF_CDL) {
    set file [open $cdl]
    set subcircuit ""
    foreach line [split [read $file] "\n"] {
      if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> subcircuit]} {
        dict set devices $subcircuit 0
      } elseif {[regexp -nocase {^\.ends} $line]} {
        set subcircuit ""
      } elseif {$subcircuit ne "" && [regexp -nocase {^[mdxrcq]} $line]} {
        dict incr devices $subcircuit
      }
    }
    close $file
  }

  set physical {}
  set empty {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
    if {[llength $signals]} continue
    set name [$master getName]
    lappend physical $name
    if {[dict exists $devices $name] && [dict get $devices $name] == 0} {
      lappend empty $name
    }
  }
  puts "left out of $top.v: [lsort $physical]"
  puts "left out of $top.pg.v: [lsort $empty]"
  write_verilog -remove_cells $physical $views/$top.v
  write_verilog -include_pwr_gnd -remove_cells $empty $views/$top.pg.v
  exit
}

# PARASITICS
# One extraction with the kit's rules at nominal capacitance gives the typical file. The slow
# and fast files are copies whose capacitance unit carries sign-off's scale (1.12 and 0.88),
# the same scale that the slice flow times with. Resistance stays nominal in all three.
if {$view eq "spef"} {
  # The scales are taken from the slice flow's corner settings, sourced with no corner to set.
  set ::env(CORNERS) {}
  source $::env(HANDOFF_CORNER_RC)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $views/${top}_typ.spef
  foreach corner {slow fast} {
    set scale [dict get $::slice_cap_scale $corner]
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $views/${top}_typ.spef > $views/${top}_$corner.spef
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $views/${top}_$corner.spef}]} {
      utl::error FLW 941 "$views/${top}_typ.spef has no capacitance unit of 1 PF to scale"
    }
  }
  exit
}

# CORNERS
# The Liberty view loads its own corner alone, since with several corners loaded every view
# takes the slow clock-to-output. The SDC loads all three, so that a port budget measured
# from the mean clock arrival names the register nearest the mean at every corner.
set corners [expr {$view eq "lib" ? [list $::env(HANDOFF_CORNER)] : {slow typ fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $views/${top}_$corner.spef
}
set ::clock_tree_built 1

# MODE CONSTRAINTS
if {$view eq "sdc"} {
  source $::env(HANDOFF_SDC)
  write_sdc -no_timestamp -digits 6 $views/${top}_$::env(SIGNOFF_MODE).sdc
  exit
}

# TIMING VIEW
# The model would count a driving cell into every input arc, the clock's too, so the SDC's
# set_driving_cell is skipped here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(HANDOFF_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# A generated clock on an output port (the forwarded tx_clk) would give that port an arc from
# itself. It is deleted, so that the port is timed as data from the master clock. Outputs
# launched by a clock generated on an inner pin (tx_data on tx_clk_div) get no arc at all,
# because an arc can only be related to a port.
foreach clock [all_clocks] {
  if {[$clock is_generated] && [lsearch [lmap pin [$clock sources] { $pin is_top_level_port }] 1] >= 0} {
    puts "[get_name $clock] is timed as data"
    delete_generated_clock $clock
  }
}

set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
