# Power grid: M1/M2 rails, one-track M7 straps, M8/M9 mesh
source $::env(FLOW_DIR)/setup.tcl
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 strap positions
# The M7 straps are one wire wide and sit on ordinary tracks, so the kept
# tracks (every third, from the first) stay free. Their pitch is 90 tracks and
# VSS lies 45 tracks from VDD, which keeps both off the kept set.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set core_x0 [[$block getCoreArea] xMin]
set first ""
for {set index 0} {$index < [llength $m7_tracks]} {incr index} {
  if {$index % 3 == 1 && [lindex $m7_tracks $index] > $core_x0 + $dbu} {
    set first [lindex $m7_tracks $index]
    break
  }
}
set m7_offset [expr {double($first - $core_x0) / $dbu}]
set m7_pitch [expr {90 * 0.064}]
set m7_spacing [expr {45 * 0.064 - 0.032}]

# Core grid
# Via stacks run from the M2 rails straight up to the M7 straps, so M3 to M6
# carry no straps. Cut pitches keep the V7 and V8 arrays at the spacing that
# the DRC deck wants.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The M7 straps cross the macros' M4 supply pins and drop via stacks to them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M7}

pdngen

# Trimmed M7 straps
# pdngen trims a strap back to its last via. A strap that runs over a macro's
# halo, where there are no rails below, then ends flush with the edge of the
# first M8 strap that it meets, and the V7 array there lacks the M7 end
# enclosure (V7.M7.EN.1 at sign-off on run s3, at the two straps beside read
# buffer macro 0). Such straps are drawn on to the core edges like the others.
set core [$block getCoreArea]
set extended 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set y0 [expr {min([$box yMin], [$core yMin])}]
      set y1 [expr {max([$box yMax], [$core yMax])}]
      if {$y0 == [$box yMin] && $y1 == [$box yMax]} {
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1 [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr extended
    }
  }
}
puts "M7 straps drawn on to the core edges: $extended"

check_power_grid -net VDD
check_power_grid -net VSS

# Kept M7 tracks
# These obstructions come after pdngen, which would otherwise hold its straps
# a wide-wire spacing away from them and lose the straps beside a kept track.
source $::env(FLOW_DIR)/kept_tracks.tcl

save_stage
