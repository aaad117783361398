source flow/common/setup.tcl

# PDN_INPUT lets the grid be tried on another database (a routed one, whose
# grid is removed first); the flow reads the floorplan
if {[info exists ::env(PDN_INPUT)]} {
  read_db $::env(PDN_INPUT)
  foreach net {VDD VSS} {
    foreach swire [[[design_block] findNet $net] getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [[[design_block] findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  set results $::env(PDN_OUTPUT)
  file mkdir $results/reports
} else {
  read_db $results/floorplan.odb
}
read_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps stand on a 50 um grid, VDD and VSS alternating along rows and columns,
# so every bump is 50 um from its neighbours and 70.7 um from the nearest of
# its own rail. M8 and M9 carry only power. The kit's sheet resistance is the
# same on M7, M8 and M9, so only their width counts: at most 2 um a strap on
# M8 and M9, at least 1 um apart.
#
# M9 is a mesh of full-width straps, VSS and VDD alternating every half
# m9_pitch. A bump lands on the M9 straps of its rail under its pad, of which
# there are at least two.
#
# M8 runs at the partitions' M6 pin pitch (a VSS and a VDD pin every 5.4 um),
# one M8 pair straddling each pin pair, so that the current of a partition
# rises from its pins to M8 through the M7 straps over a fraction of a micron
# rather than over up to half an M8 pitch.
set die [[design_block] getDieArea]
set core [[design_block] getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set first_row [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# Sign-off draws a partition's current at its centre line, where the top's
# drop is worst, so the array, centred on the die, moves by the least
# amount that stands a bump column over a partition's centre.
set first_column [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set column_shift {}
foreach name $partitions {
  set inst [[design_block] findInst $name]
  set centre [microns [expr {[lindex [$inst getOrigin] 0] + [[$inst getMaster] getWidth] / 2}]]
  set offset [expr {fmod($centre - $first_column, $bump_pitch)}]
  if {$offset > $bump_pitch / 2} { set offset [expr {$offset - $bump_pitch}] }
  if {$offset < -$bump_pitch / 2} { set offset [expr {$offset + $bump_pitch}] }
  if {$column_shift eq "" || abs($offset) < abs($column_shift)} {
    set column_shift $offset
    set column_partition $name
  }
}
set first_column [expr {$first_column + $column_shift}]
puts "pdn: bump columns moved [format %.3f $column_shift] um to stand over the centre of $column_partition"
set m9_spacing [expr {$m9_pitch / 2 - $upper_strap_width}]
set m8_spacing [expr {$partition_pin_pitch / 2 - $upper_strap_width}]
if {$upper_strap_width > 2.0 || min($m8_spacing, $m9_spacing) < 1.0} {
  error "pdn: straps of $upper_strap_width um every [expr {$m9_pitch / 2}] um (M9) and [expr {$partition_pin_pitch / 2}] um (M8) break the kit's width or spacing"
}

# the lowest M6 pin pair of the partitions, in the top's coordinates
proc lowest_pin_centre {inst net} {
  set lowest {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$lowest eq "" || $centre < $lowest} { set lowest $centre }
    }
  }
  if {$lowest eq ""} { error "pdn: [$inst getName] has no M6 pin on $net" }
  return [microns [expr {[lindex [$inst getOrigin] 1] + $lowest}]]
}
set pin_pair_centres {}
foreach name $partitions {
  set inst [[design_block] findInst $name]
  if {[$inst getOrient] ne "R0"} { error "pdn: $name is not placed R0" }
  lappend pin_pair_centres [format %.4f [expr {([lowest_pin_centre $inst VSS] + [lowest_pin_centre $inst VDD]) / 2}]]
}
if {[llength [lsort -unique $pin_pair_centres]] != 1} {
  error "pdn: the partitions' pins stand at different heights: $pin_pair_centres"
}
set pin_pair_centre [lindex $pin_pair_centres 0]

# pdngen takes a strap's offset to its centre line, and lays VSS first; the
# meshes start a whole number of pitches in, near the core's edge, M9 with a
# VSS strap under the first bump column
proc first_strap {centre pitch width} {
  return [expr {$centre - floor(($centre - $width / 2) / $pitch) * $pitch}]
}
set column_offset [first_strap [expr {$first_column - [microns [$core xMin]]}] $m9_pitch $upper_strap_width]
set row_offset [first_strap [expr {$pin_pair_centre - ($m8_spacing + $upper_strap_width) / 2 - [microns [$core yMin]]}] \
  $partition_pin_pitch $upper_strap_width]
puts "pdn: bumps in $bump_columns columns from x [format %.3f $first_column] and $bump_rows rows from y [format %.3f $first_row], every [format %.1f $bump_pitch] um"
puts "pdn: M9 straps of $upper_strap_width um every [expr {$m9_pitch / 2}] um, M8 straps every [expr {$partition_pin_pitch / 2}] um about the partitions' pin pairs at y $pin_pair_centre"

# Rails on M1 and M2, M5 and M6 straps as in the partition, M7 straps that
# reach down to the partitions' M6 pins and up to M8, then M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $crossing_strap_width -spacing [expr {$crossing_strap_pitch / 2 - $crossing_strap_width}] \
  -pitch $crossing_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $m8_spacing -pitch $partition_pin_pitch -offset $row_offset
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $m9_spacing -pitch $m9_pitch -offset $column_offset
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

# VSS takes the first bump of the first row, and each bump stands over the M9
# straps of its rail, with M8 straps of both rails under its pad.
proc strap_boxes {net layer} {
  global strap_box_cache
  if {[info exists strap_box_cache($net,$layer)]} {
    return $strap_box_cache($net,$layer)
  }
  set boxes {}
  foreach swire [[[design_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set strap_box_cache($net,$layer) $boxes
  return $boxes
}
set bumps [open $results/reports/bumps.tsv w]
puts $bumps "net\tx_um\ty_um"
set points [dict create VDD {} VSS {}]
set count [dict create VDD 0 VSS 0]
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$first_column + $column * $bump_pitch}]
    set y [expr {$first_row + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VDD" : "VSS"}]
    puts $bumps [format "%s\t%.3f\t%.3f" $net $x $y]
    dict incr count $net

    # sign-off's feed points: along each M9 strap of the bump's rail whose
    # centre lies under the pad, over the length of the pad
    set under 0
    foreach box [strap_boxes $net M9] {
      lassign $box left bottom right top
      set centre [expr {($left + $right) / 2}]
      if {abs($centre - $x) > $bump_pad / 2 || $y < $bottom || $y > $top} continue
      incr under
      for {set step 0} {$step < $source_points} {incr step} {
        set along [expr {min(max($y - $bump_pad / 2 + $step * $bump_pad / ($source_points - 1), $bottom), $top)}]
        dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $along]
      }
    }
    if {$under < 2} {
      error "pdn: $under M9 straps of $net under the bump at $x $y"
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

if {[info exists ::env(PDN_INPUT)]} {
  write_db $results/pdn_trial.odb
  write_def $results/pdn_trial.def
} else {
  save_stage pdn
}
