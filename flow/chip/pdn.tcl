# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Ring and straps on TopMetal1 (upright) and TopMetal2 (flat), fed from the supply pads. TopMetal2
# lines wider than 5 um keep 5 um from their parallel neighbours (TM2.bR).
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} \
  -core_offsets {4.5 4.5} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICES
# The slices' supply pins are upright TopMetal1 lines. The core's TopMetal2 straps cross them.
define_pdn_grid -name slice -macro -cells trk_slice -grid_over_boundary
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

# SNAPSHOT BUFFERS
# Neither top metal crosses the buffers' upright Metal4 supply pins, so flat Metal5 stripes cross
# them and join the core's TopMetal1 straps above. They stand CHIP_BUFFER_STRAP_PITCH (config.mk)
# apart, which at 36 um still crosses every supply pin three times. With Metal5 as its top layer
# the global router gives signals no track over a buffer, whatever the pitch.
define_pdn_grid -name buffer -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid buffer -layer Metal5 -width 2.2 -pitch $::env(CHIP_BUFFER_STRAP_PITCH) -offset 4.0
add_pdn_connect -grid buffer -layers {Metal4 Metal5}
add_pdn_connect -grid buffer -layers {Metal5 TopMetal1}

