# ===========================================================================
# report.tcl: slack, area and worst paths of a stage
# ===========================================================================

proc unit_of {name} {
  if {[regexp {^(u_[^.]+)\.} $name -> unit]} { return $unit }
  return top
}

# Failing setup ends counted by the units that the paths leave and enter.
proc report_units {file} {
  set counts {}
  set path {}
  set worst {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set to   [unit_of [get_full_name [$end pin]]]
    set from [unit_of [get_full_name [[$end startpoint] pin]]]
    set key  "$from -> $to"
    set slack [sta::time_sta_ui [$end slack]]
    dict incr counts $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
      dict set path $key "[get_full_name [[$end startpoint] pin]] -> [get_full_name [$end pin]]"
    }
  }
  set out [open $file w]
  puts $out [format "%-28s %6s %9s  %s" "units (start -> end)" "ends" "worst ps" "worst path"]
  foreach key [lsort -command {apply {{a b} { upvar worst worst
      expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1} }}} [dict keys $worst]] {
    puts $out [format "%-28s %6d %9.1f  %s" $key [dict get $counts $key] [dict get $worst $key] [dict get $path $key]]
  }
  close $out
}

proc report_stage {stage} {
  global results
  set name [string map {{ } _ , {}} $stage]
  puts "== $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_design_area
  report_checks -path_delay max -group_path_count 20 -format end > $results/reports/${name}_ends.txt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} \
    > $results/reports/${name}_paths.txt
  report_units $results/reports/${name}_units.txt
}
file mkdir $results/reports
