# Timing figures of a stage

# Print each corner's setup and hold slack, and keep the worst paths
# The lines begin with the stage's name, so that a log can be searched for them.
proc hbp_timing_summary { stage } {
  foreach corner $::env(CORNERS) {
    puts [format "%s: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  set fields {slew cap fanout}
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields $fields \
    > $::env(REPORTS_DIR)/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields $fields \
    > $::env(REPORTS_DIR)/${stage}_hold_paths.txt
}
