# Macro placement in columns

source [file join [file dirname [info script]] common.tcl]

# Find the macros of one master, ordered by instance name
proc hbp_macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  if { $found == {} } {
    utl::error FLW 711 "No instance of macro $master_name."
  }
  return [lsort -dictionary $found]
}

# Place columns of stacked macros from west to east across the core
# Each item is either {gap MINIMUM WEIGHT}, a space that takes its minimum plus
# its weight's share of the width left over, or {column ORIENTATION NAMES ALIGN},
# a stack of macros against the core's top or bottom edge, or centred on its
# height when ALIGN is left out. A column takes the width of its
# widest macro. The placer moves each macro onto the tracks of its pins, so the
# next one in a stack starts a row above where the last one really ends. The
# row keeps the macros' M4 obstructions the 72 nm apart that wide metal needs.
proc hbp_place_columns { items } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr { [$core xMin] / double($dbu) }]
  set core_bottom [expr { [$core yMin] / double($dbu) }]
  set core_width [expr { [$core dx] / double($dbu) }]
  set core_height [expr { [$core dy] / double($dbu) }]
  set site [hbp_site]
  set site_width [expr { [$site getWidth] / double($dbu) }]
  set row_height [expr { [$site getHeight] / double($dbu) }]

  # Measure the columns and the fixed part of the gaps
  set fixed 0.0
  set weights 0.0
  foreach item $items {
    lassign $item kind first second
    if { $kind == "gap" } {
      set fixed [expr { $fixed + $first }]
      set weights [expr { $weights + $second }]
    } else {
      set fixed [expr { $fixed + [hbp_column_width $second] }]
    }
  }
  set spare [expr { $core_width - $fixed }]
  if { $spare < 0 } {
    utl::error FLW 712 [format "Macro columns need %.2f um more core width." [expr { -$spare }]]
  }

  # Place each column on the site grid
  set x $core_left
  foreach item $items {
    lassign $item kind first second align
    if { $kind == "gap" } {
      set share [expr { $weights > 0 ? $spare * $second / $weights : 0.0 }]
      set x [expr { $x + $first + $share }]
      continue
    }
    set x [expr { $core_left + round(($x - $core_left) / $site_width) * $site_width }]
    set width [hbp_column_width $second]
    set height [expr { ([llength $second] - 1) * $row_height }]
    foreach name $second {
      set master [[$block findInst $name] getMaster]
      set height [expr { $height + [$master getHeight] / double($dbu) }]
    }
    switch $align {
      top { set y [expr { $core_bottom + $core_height - $height - $row_height }] }
      bottom { set y $core_bottom }
      default { set y [expr { $core_bottom + ($core_height - $height) / 2.0 }] }
    }
    set y [expr { $core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height }]
    foreach name $second {
      place_macro -macro_name $name -location [list $x $y] -orientation $first
      set box [[$block findInst $name] getBBox]
      puts [format "macros: %s %s at (%.3f, %.3f)" $name $first \
        [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
      set y [expr { [$box yMax] / double($dbu) + $row_height }]
    }
    set x [expr { $x + $width }]
  }
}

# Width of a column: its widest macro
proc hbp_column_width { names } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set width [expr { max($width, [$master getWidth] / double($dbu)) }]
  }
  return $width
}
