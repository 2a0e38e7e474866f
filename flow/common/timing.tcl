source $::env(FLOW_SETUP)

# One corner, slow unless named, with derates and uncertainty from the constraints. Clocks are ideal
# until the tree is built, and wires are extracted once they are routed, with the vias' resistance.
set stage $::env(STAGE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set suffix [expr {$corner eq "slow" ? "" : "_$corner"}]
set ::clock_tree_built $::env(CLOCK_TREE)
read_stage $stage $corner
if {$::clock_tree_built} {
  set_wire_rc -clock -layer M5
}
if {$::env(ROUTED)} {
  # Extracted with the cut layers' resistance, which the layout program's own extraction leaves out.
  extract_with_vias $results/$stage.def $results/$stage$suffix.spef $results/logs/${stage}_extract$suffix.log
} else {
  estimate_parasitics -placement
}

set report $reports/${stage}_timing$suffix.txt
set channel [open $report w]
puts $channel "stage $stage, corner $corner, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks, [llength [all_registers]] registers"
puts $channel "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $channel "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $channel "hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $channel

# WORST PATHS
# One line a path: slack, logic depth (cells between the two registers or
# ports), start and end.
set channel [open $report a]
puts $channel "\nslack_ps depth startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq [$start instance] || $inst eq [$end instance]} continue
    if {[sta::is_clock $pin]} continue
    dict set cells [get_full_name $inst] 1
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  puts $channel [format "%8.1f %5d %s %s" $slack [dict size $cells] [get_full_name $start] [get_full_name $end]]
}
close $channel

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
print_file $report
