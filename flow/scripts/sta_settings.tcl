# Settings of a timing session

# Read a setting from the environment
# Each script sets ::sta_script to its own name for the messages.
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { $default == "" } {
    error "$::sta_script: $name is not set"
  }
  return $default
}

# Check that an input file exists
proc readable { path } {
  if { ![file readable $path] } {
    error "$::sta_script: missing file $path"
  }
  return $path
}

# Read one corner's libraries and the netlists, and link the design
# A cell or module that nothing defines stops the link, rather than becoming an empty box.
proc load_corner { design corner } {
  define_corners $corner
  foreach library [setting STA_LIBERTY] {
    read_liberty -corner $corner [readable $library]
  }
  foreach netlist [setting STA_NETLISTS] {
    read_verilog [readable $netlist]
  }
  if { ![link_design -no_black_boxes $design] } {
    error "$::sta_script: $design does not link; a cell or module is defined nowhere"
  }
}
