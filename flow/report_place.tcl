# TIMING AT SS

# Paths are grouped by capture clock, and the bounded crossings and reset
# ports form the path delay group.
set report $::env(REPORTS)/3_place_timing.txt
set groups [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] {{path delay}}]

set summary [open $report w]
puts $summary "Placed design, SS corner, ideal clocks, placement parasitics\n"
puts $summary [format "%-12s %10s %10s %10s" group "wns (ps)" "tns (ps)" violating]
foreach group $groups {
  set worst ""
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  puts $summary [format "%-12s %10s %10.1f %10d" $group [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $total $count]
}
close $summary

report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach group $groups {
  report_checks -path_group [list $group] -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 >> $report
}
report_checks -unconstrained -group_path_count 5 -format end >> $report
check_setup -verbose >> $report

# IMAGE

save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(REPORTS)/3_place.png
