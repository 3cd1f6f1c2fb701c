# Nets kept for a later stepping

# Hold each kept net and its driver. The floorplan step removes logic whose
# output nothing reads, and these nets gain their loads only in a metal-only
# stepping, so without the hold they would be gone from the layout.
set block [ord::get_db_block]
foreach pattern $::keep_nets {
  set matched 0
  foreach net [$block getNets] {
    if { ![string match $pattern [$net getName]] } {
      continue
    }
    incr matched
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
  if { $matched == 0 } {
    utl::error FLW 741 "No net matches $pattern, which the layout must keep."
  }
  puts "keep: $matched nets match $pattern"
}
