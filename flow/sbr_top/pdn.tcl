source flow/common/setup.tcl

read_db $results/floorplan.odb
read_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps stand on a 50 um pitch for each rail, VDD and VSS 25 um apart in both
# directions, with full-width M9 straps under every column of bumps and M8
# straps under every row. Each rail's straps cross at its own bumps.
set die [[design_block] getDieArea]
set core [[design_block] getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set half_pitch [expr {$bump_pitch / 2}]
set bump_columns [expr {int(floor($die_width / $half_pitch))}]
set bump_rows [expr {int(floor($die_height / $half_pitch))}]
set first_column [expr {($die_width - ($bump_columns - 1) * $half_pitch) / 2}]
set first_row [expr {($die_height - ($bump_rows - 1) * $half_pitch) / 2}]
set upper_spacing [expr {$half_pitch - $upper_strap_width}]
# pdngen takes a strap's offset to its centre line
set column_offset [expr {$first_column - [microns [$core xMin]]}]
set row_offset [expr {$first_row - [microns [$core yMin]]}]
puts "pdn: bumps in $bump_columns columns from x [format %.3f $first_column] and $bump_rows rows from y [format %.3f $first_row], every [format %.1f $half_pitch] um"

# Rails on M1 and M2, M5 and M6 straps as in the partition, M7 straps that
# reach down to the partitions' M6 pins and up to M8, then M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $crossing_strap_width -spacing [expr {$crossing_strap_pitch / 2 - $crossing_strap_width}] \
  -pitch $crossing_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_spacing -pitch $bump_pitch -offset $row_offset
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_spacing -pitch $bump_pitch -offset $column_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants 45 nm between V6 and V7 cuts and pdngen packs them at
# 34, and V8 arrays at the default pitch break the GDS's wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their supply pins are M6 straps across the full width, met by the M7 straps
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

# tables: M4 bars across their width, joined from the M5 straps above
define_pdn_grid -name tables -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tables -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# A bump stands where an M9 strap and an M8 strap of the same rail cross,
# which every 50 um holds for each rail.
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [[[design_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}
proc strap_at {net layer x y} {
  foreach box [strap_boxes $net $layer] {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return $box
    }
  }
  return {}
}
set bumps [open $results/reports/bumps.tsv w]
puts $bumps "net\tx_um\ty_um"
set points [dict create VDD {} VSS {}]
set count [dict create VDD 0 VSS 0]
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$first_column + $column * $half_pitch}]
    set y [expr {$first_row + $row * $half_pitch}]
    foreach net {VDD VSS} {
      set strap [strap_at $net M9 $x $y]
      if {![llength $strap] || ![llength [strap_at $net M8 $x $y]]} continue
      puts $bumps [format "%s\t%.3f\t%.3f" $net $x $y]
      dict incr count $net

      # sign-off's feed points: along the M9 strap, over the length of the pad
      lassign $strap left bottom right top
      for {set step 0} {$step < $source_points} {incr step} {
        set along [expr {min(max($y - $bump_pad / 2 + $step * $bump_pad / ($source_points - 1), $bottom), $top)}]
        dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $along]
      }
    }
  }
}
close $bumps
foreach net {VDD VSS} {
  if {[dict get $count $net] < 2} {
    error "pdn: [dict get $count $net] bumps on $net"
  }
}
puts "pdn: [dict get $count VDD] bumps on VDD and [dict get $count VSS] on VSS"

set sources [open $results/reports/power_sources.toml w]
puts $sources "# written by the power grid step from the bumps and the M9 straps under them"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  puts $sources "sources.$net = \["
  puts $sources "  [join [dict get $points $net] ",\n  "]"
  puts $sources "\]"
}
close $sources

save_stage pdn
