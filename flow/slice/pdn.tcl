# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top joins the slice on the TopMetal1 straps, which are the supply pins. The rails reach
# TopMetal1 through stacked vias. Metal5 straps over the cells would block those stacks and take
# signal tracks, so Metal5 carries supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 50.4 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins, which neither top metal can
# reach. Dense Metal5 straps cross every pin and are joined to the TopMetal1 straps above.
# A macro draws at most 9.3 mA (89.6 pJ an access at 137.5 MHz and 1.32 V), which needs 24 Via4
# cuts at the LEF's 0.4 mA a cut. The full arrays at the crossings give over 23,000 a rail.
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 3.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
