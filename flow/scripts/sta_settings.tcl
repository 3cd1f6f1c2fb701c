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
