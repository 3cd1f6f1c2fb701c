# Slice power grid

# Connect every supply pin, the partitions' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]

# Find the centre line of each partition's supply pins
# The drop analysis draws a partition's current into the centre of each of
# its M6 supply pins, so the whole current of a partition enters the top along
# the vertical line through the middle of its pins. The M7 bands and a bump
# column stand on the lanes' line.
set centre_line {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {hbp_lane hbp_sched} } {
    continue
  }
  set pins [[$inst findITerm VDD] getBBox]
  set x [expr { ([$pins xMin] + [$pins xMax]) / 2.0 / $dbu }]
  if { [dict exists $centre_line $master] && abs([dict get $centre_line $master] - $x) > 0.001 } {
    error "pdn: the $master instances' supply pins have different centre lines"
  }
  dict set centre_line $master $x
}
set lane_centre [dict get $centre_line hbp_lane]
puts [format "pdn: supply pin centre lines: hbp_lane %.3f um, hbp_sched %.3f um" $lane_centre [dict get $centre_line hbp_sched]]

# Place the bumps
# Bump columns stand 50 um apart, one of them on the lanes' centre line. Up
# each column, VDD bumps stand at 25 um plus multiples of 50 um and VSS bumps
# 25 um above them, so that both rails feed every column. Under each bump's
# 10 um pad run three M9 straps of 2.0 um, the widest: VSS in the middle and
# VDD 4.1 um either side. Each pad feeds the straps of its own rail.
# The grid generator drops, with no message, an M9 strap that stands 4 um or
# less from another, of either net.
set bump_pitch 50.0
set bump_column [expr { fmod($lane_centre - $core_left, $bump_pitch) + $core_left }]
set first_row [dict create VDD 25.0 VSS 50.0]
set m9_width 2.0
set m9_straps [dict create VDD {-4.1 4.1} VSS {0.0}]
set pad_points {-4.0 0.0 4.0}

# Place the M7 straps
# M7 pairs stand 10.8 um apart, 5.4 um either side of the lanes' centre line.
# On each partition's centre line a band of M7 straps, both rails in turn at
# the narrowest spacing, runs the height of the die, with vias onto every
# supply pin that it crosses. Only a few top signals cross those lines on M7,
# between the partitions.
set m7_pitch 10.8
set m7_pair_centre [expr { $lane_centre + $m7_pitch / 2 }]
set band_pairs [dict create hbp_lane 6 hbp_sched 4]
set band_step 0.616

# Build the grid of the column, the channels and the registers' area, and M7 to M9 over the die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch \
  -offset [expr { fmod($m7_pair_centre - 0.544 - $core_left, $m7_pitch) }]

# Add each partition's band, clear of the pairs beside it
dict for {master pairs} $band_pairs {
  set line [dict get $centre_line $master]
  set offset [expr { fmod(fmod($line - $m7_pair_centre, $m7_pitch) + $m7_pitch, $m7_pitch) }]
  set gap [expr { min($offset, $m7_pitch - $offset) }]
  set band_half [expr { ($pairs - 0.5) * $band_step + 0.544 / 2 }]
  set pair_half [expr { 1.5 * 0.544 }]
  if { $gap < $band_half + 0.072 + $pair_half } {
    error "pdn: the M7 band on the $master centre line would touch a pair [format %.3f $gap] um from the line"
  }
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr { $band_step - 0.544 }] \
    -pitch [expr { 2 * $band_step }] -number_of_straps $pairs \
    -offset [expr { $line - ($pairs - 0.5) * $band_step - $core_left }]
}

# Add M8 and the bump columns' M9
# M8 is as dense as the rules allow: straps of 2.0 um, the widest, 1.0 um apart.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
dict for {net offsets} $m9_straps {
  foreach strap $offsets {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
      -offset [expr { $bump_column + $strap - $core_left }]
  }
}

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the vias between M6 and M7, and between M8 and M9, as the rule deck needs
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins from the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {hbp_lane hbp_sched} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Write the bumps as sign-off feed points on the M9 straps under each pad
# Each pad joins the centre line of its rail's straps at three heights. The
# straps end at the core.
set width [expr { [$core xMax] / double($dbu) }]
set height [expr { [$core yMax] / double($dbu) }]
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
dict for {net offsets} $m9_straps {
  set points {}
  for { set x $bump_column } { $x < $width } { set x [expr { $x + $bump_pitch }] } {
    for { set y [dict get $first_row $net] } { $y < $height } { set y [expr { $y + $bump_pitch }] } {
      foreach strap $offsets {
        foreach point $pad_points {
          lappend points [format {["M9", %.3f, %.1f]} [expr { $x + $strap }] [expr { $y + $point }]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
puts "pdn: bump feed points written to $::env(RESULTS_DIR)/power_sources.toml"
