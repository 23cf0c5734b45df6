set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# MACROS BY ROLE
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set roles {bank0 *bank0* bank1 *bank1* track *track*}
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  set role ""
  foreach {candidate pattern} $roles {
    if {[string match $pattern $name]} { set role $candidate }
  }
  if {$role eq "" || [dict exists $placed $role]} {
    utl::error FLW 901 "SRAM $name has no single role among bank0, bank1 and track"
  }
  dict set placed $role $inst
}
if {[dict size $placed] != 3} {
  utl::error FLW 902 "expected three $sram_master instances, found [dict keys $placed]"
}

# STACK
# Bank 0 is flush with the top edge and bank 1 with the bottom edge, both with their pins toward
# the middle. The track macro splits the rest so that the band above it, which holds only bank 0's
# event datapath, is a quarter of the height left for cells.
set row_height 3.78
set site_width 0.48
set macro [dict get $placed track]
set macro_width [ord::dbu_to_microns [[$macro getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$macro getMaster] getHeight]]
set upper_share 0.25

set x [expr {$core_left + round(($core_right - $core_left - $macro_width) / 2 / $site_width) * $site_width}]
set band_total [expr {$core_top - $core_bottom - 3 * $macro_height}]
set upper_band [expr {round($upper_share * $band_total / $row_height) * $row_height}]
set track_y [expr {$core_top - 2 * $macro_height - $upper_band}]

set locations [dict create \
  bank0 [list [expr {$core_top - $macro_height}] R0] \
  track [list $track_y R0] \
  bank1 [list $core_bottom MX]]
dict for {role where} $locations {
  lassign $where y orientation
  set inst [dict get $placed $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts [format "Macro %s %s at (%.2f, %.2f) %s" $role [$inst getName] $x $y $orientation]
}

# CHANNELS BESIDE THE TRACK MACRO
# Every net between the bands above and below the track macro runs through the channels at its
# ends, on Metal2 and Metal4. Cells placed there took those tracks for their own pins and nets:
# with the whole-bin acquisition gate the update pipeline straddled the macro, 455 nets crossed
# it, and the global route left 11 of them over the macro at any layer adjustment. The channels
# beside the macro hold no cells.
set track_box [[dict get $placed track] getBBox]
foreach {x0 x1} [list [$core xMin] [$track_box xMin] [$track_box xMax] [$core xMax]] {
  odb::dbBlockage_create $block $x0 [$track_box yMin] $x1 [$track_box yMax]
}
puts "Channels beside the track macro kept free of cells"

# CHANNEL MOUTHS
# Where a channel opens into the band above or below the track macro, its wires turn onto the
# band's horizontal layers, and the track macro's first pins lie beside the lower mouths. With
# cells up to the mouth (about 80% dense, like the rest of the band) their pin access took the
# Metal2 and Metal3 tracks that the turning wires need, and the detailed route held shorts at the
# lower mouths for 40 iterations. Four rows beyond each mouth hold no cells either.
set mouth_depth [expr {4 * $row_height}]
set mouth_depth_dbu [ord::microns_to_dbu $mouth_depth]
foreach {x0 x1} [list [$core xMin] [$track_box xMin] [$track_box xMax] [$core xMax]] {
  odb::dbBlockage_create $block $x0 [expr {[$track_box yMin] - $mouth_depth_dbu}] $x1 [$track_box yMin]
  odb::dbBlockage_create $block $x0 [$track_box yMax] $x1 [expr {[$track_box yMax] + $mouth_depth_dbu}]
}
puts [format "Channel mouths kept free of cells for %.2f um" $mouth_depth]
