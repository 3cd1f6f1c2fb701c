# Common queries of the flow scripts

# Find the placement site of the standard cells
proc hbp_site { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      return $site
    }
  }
  utl::error FLW 700 "No site $::env(PLACE_SITE)."
}

# Name the scan flop that replaces a plain flop, or nothing
proc hbp_scan_twin { master_name } {
  if { [regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive library] } {
    return "SDFHx${drive}_$library"
  }
  if { [regexp {^DFFLQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive library] } {
    return "SDFLx${drive}_$library"
  }
  return ""
}
