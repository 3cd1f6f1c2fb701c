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
set core_bottom [expr { [$core yMin] / double($dbu) }]

# Feed the die at assumed bumps on a 50 um pitch for each rail
# VDD bumps stand on columns at 25 um plus multiples of 50, VSS bumps 25 um
# east of them, every 50 um up each column. Each column carries two M9
# straps of the rail, 2 um wide (the widest that the rules allow), both under
# the bump's 10 um pad. A third strap between them is left out, since the
# grid generator drops a strap that stands 4 um or less from another of its
# net, with no message.
set bump_pitch 50.0
set bump_offset 25.0
set m9_width 2.0
set m9_step 3.2
set m9_straps {-1 1}
set pad_points {-4.0 0.0 4.0}

# Build the grid of the column, the channels and the registers' area, and M7 to M9 over the die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
foreach {net first} [list VDD $bump_offset VSS [expr { 2 * $bump_offset }]] {
  foreach strap $m9_straps {
    set center [expr { $first + $strap * $m9_step }]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
      -offset [expr { $center - $core_left }]
  }
}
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
# Each pad joins the centre line of every strap beneath it at three heights.
# The straps end at the core.
set width [expr { [$core xMax] / double($dbu) }]
set height [expr { [$core yMax] / double($dbu) }]
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach {net first} [list VDD $bump_offset VSS [expr { 2 * $bump_offset }]] {
  set points {}
  for { set x $first } { $x < $width } { set x [expr { $x + $bump_pitch }] } {
    for { set y $bump_offset } { $y < $height } { set y [expr { $y + $bump_pitch }] } {
      foreach strap $m9_straps {
        foreach point $pad_points {
          lappend points [format {["M9", %.1f, %.1f]} [expr { $x + $strap * $m9_step }] [expr { $y + $point }]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
puts "pdn: bump feed points written to $::env(RESULTS_DIR)/power_sources.toml"
