# Clock tree and slack summaries at each corner, printed by the stage hooks

# Latencies carry the SDC's derates (early on the minimum, late on the
# maximum), so the spread here is wider than the skew between two pins.
proc report_clock_tree {stage} {
  foreach corner $::env(CORNERS) {
    puts "clock tree: $stage, corner $corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}

proc report_corner_slack {stage} {
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      puts "slack: $stage, $corner, $check"
      report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format end
    }
  }
  puts "slack: $stage, all corners"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
