# DESIGN
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# MACRO POWER
# A hardened block's Liberty view has no power, so it is given the figure of its own run.
set block [ord::get_db_block]
foreach {master watts} $::env(POWER_MACROS) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
  }
}

# SUPPLY NETS
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(POWER_SUPPLY)
  }
  if {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
report_power

foreach net $::env(POWER_NETS) {
  analyze_power_grid -net $net -voltage_file $::env(POWER_OUT)/$net.voltage.csv \
    -enable_em -em_outfile $::env(POWER_OUT)/$net.current.csv
}
