set top $::env(CHECK_TOP)
set views $::env(CHECK_DIR)
set check $::env(CHECK_VIEW)
set label "$top $check"
set failures {}

# ABSTRACT AGAINST LIBERTY
# Run in openroad, which reads the LEF. Every LEF pin must be a port of each Liberty view, and
# the counts must agree.
if {$check eq "abstract"} {
  read_lef $::env(CHECK_TECH_LEF)
  read_lef $views/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    lappend failures "$top.lef has no macro $top"
  } else {
    set pins [lmap pin [$master getMTerms] { $pin getName }]
    foreach corner {slow typ fast} {
      read_liberty $views/${top}_$corner.lib
      set bits [llength [lmap port [get_lib_pins -quiet ${top}_$corner/$top/*] { if {[$port is_bus]} continue; set port }]]
      set missing [lmap pin $pins { if {[llength [get_lib_pins -quiet ${top}_$corner/$top/$pin]]} continue; set pin }]
      if {[llength $missing]} {
        lappend failures "${top}_$corner.lib lacks [llength $missing] LEF pins, first [lindex $missing 0]"
      }
      if {$bits != [llength $pins]} {
        lappend failures "${top}_$corner.lib has $bits port bits, $top.lef has [llength $pins] pins"
      }
      puts "$corner: [llength $pins] LEF pins, $bits Liberty port bits"
    }
  }
}

# LIBERTY VIEWS
# Run in sta. Each view must hold the level's cell with timing arcs.
if {$check eq "liberty"} {
  foreach corner {slow typ fast} {
    read_liberty $views/${top}_$corner.lib
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {![llength $cell]} {
      lappend failures "${top}_$corner.lib has no cell $top"
      continue
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {!$arcs} {
      lappend failures "${top}_$corner.lib has no timing arc"
    }
    puts "$corner: [llength [get_lib_pins ${top}_$corner/$top/*]] ports, $arcs arc sets"
  }
}

# NETLIST, PARASITICS AND CONSTRAINTS
# Run in sta, one corner and one mode a session. Every wired net of the netlist must be
# annotated from the SPEF, and the SDC must define clocks.
if {$check eq "timing"} {
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  append label " $corner $mode"
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/$top.v
  link_design $top

  # Any warning while the parasitics or the constraints are read fails the check.
  foreach {command file} [list read_spef ${top}_$corner.spef read_sdc ${top}_$mode.sdc] {
    sta::redirect_string_begin
    set failed [catch {$command $views/$file} error]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
      lappend failures "$file: $error"
    }
    set warnings [regexp -all -line {^Warning} $messages]
    if {$warnings} {
      lappend failures "$file gave $warnings warnings, first: [lindex [split $messages "\n"] 0]"
    }
  }

  # A driver may lack parasitics only where its net has no wire: a dummy clock load or a
  # no-connect output, which drive nothing, and the pad ring's nets from port to pad and bond
  # pad, which abut.
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $report -> count listed partial]} {
    lappend failures "no annotation count in the report"
  } else {
    set unannotated {}
    foreach name [string trim $listed] {
      set driver [get_pins -quiet $name]
      set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets $name]}]
      if {$net eq "NULL"} continue
      set loads [lmap pin [get_pins -quiet -of_objects $net] { if {$pin eq $driver} continue; set pin }]
      set masters [lmap pin $loads { get_property [get_cells -of_objects $pin] ref_name }]
      if {![llength [lsearch -all -inline -not -regexp $masters {^(sg13g2_IOPad|bondpad_)}]]} continue
      lappend unannotated $name
    }
    puts "drivers without parasitics: $count, [llength $unannotated] of them on wired nets, $partial partly annotated"
    if {[llength $unannotated] || $partial} {
      lappend failures "[llength $unannotated] drivers on wired nets have no parasitics ([lrange $unannotated 0 9]), $partial partly"
    }
  }
  if {![llength [all_clocks]]} {
    lappend failures "${top}_$mode.sdc defines no clock"
  }
  puts "clocks: [lsort [lmap clock [all_clocks] { get_name $clock }]]"
  report_worst_slack -max
  report_worst_slack -min
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $label: $failure"
  }
  exit 1
}
puts "PASS $label"
