# SLICE ABSTRACT
# One session writes one view. With several corners loaded, every Liberty view takes the slow
# corner's clock-to-output, which hides hold at the top.
set views $::env(SLICE_VIEW_DIR)
set view $::env(SLICE_VIEW)

if {$view ne "lef"} {
  foreach lib $::env(SLICE_VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(SLICE_DB)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/trk_slice.lef
  exit
}

# TIMING VIEW
# The flow's SDC leaves scan_en and scan_mode free, so the view holds both functional and shift
# arcs. The driving cell is dropped, since the model would count it into every input arc.
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SLICE_SDC)
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name trk_slice_$view -cell_name trk_slice $views/trk_slice_$view.lib

# A placed slice has no clock tree yet, and its unbuffered clock net would enter the view as a
# clock insertion of several nanoseconds. Its paths were timed with an ideal clock, so the view
# drops the clock tree arcs until the slice database holds a built tree.
if {[string match 3_* [file tail $::env(SLICE_DB)]]} {
  set file [open $views/trk_slice_$view.lib]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![regexp {clock_tree_path} [join $group "\n"]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set file [open $views/trk_slice_$view.lib w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
