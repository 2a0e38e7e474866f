source $::env(FLOW_SETUP)
source flow/common/corners.tcl
source flow/oregano_fdb/clocks.tcl

set ::clock_tree_built 1
read_stage_corners 8_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# EDGE KEEP-OUT
# Cells within half a strap pitch of the west and east die edges move inward, and only their nets are
# routed again. The blockages stay for the repairs below and go before fill, which closes the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set row_box [[lindex [$block getRows] 0] getBBox]
set keepout [expr {round($edge_keepout * $dbu)}]
set edge_blockages {}
foreach {left right} [list [expr {[$row_box xMin] + $cap_width}] [expr {[$row_box xMin] + $keepout}] \
        [expr {[$row_box xMax] - $keepout}] [expr {[$row_box xMax] - $cap_width}]] {
    lappend edge_blockages [odb::dbBlockage_create $block $left 0 $right [expr {round($die_height * $dbu)}]]
}
set moved 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$row_box xMin] + $keepout || [$box xMax] > [$row_box xMax] - $keepout} {
        incr moved
    }
}
puts "edge keep-out: $moved cells to move"
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/9_eco_drc.rpt

# REPAIR ON EXTRACTED WIRES
# Each round repairs, routes the changed nets again and extracts them, and a round that makes timing worse
# is taken back. Shift mode follows for hold.
set rules $platform_dir/rcx_patterns.rules
free_held_port scan_en
repair_extracted $eco_hold_margin $rules $reports/9_eco_drc.rpt $slew_margin $setup_margin

# SETUP ON WIRES WITH VIA RESISTANCE
# The repair above times the layout program's own extraction, which leaves the
# cut layers' resistance out. On the long wires from the top's registers to
# the partitions that hid up to 20 ps, and sign-off counts it. Each round
# extracts the design with the vias' resistance, repairs setup to the margin
# on that extraction, and routes the changed nets again. The rounds end once
# the margin is met, after a round that gains nothing, or after three.
proc extract_eco {} {
  global results
  write_def $results/9_eco_vias.def
  extract_with_vias $results/9_eco_vias.def $results/9_eco_vias.spef $results/logs/9_eco_extract.log
}
proc setup_ps {} {
  sta::time_sta_ui [sta::worst_slack_cmd max]
}
extract_eco
for {set round 1} {$round <= 3} {incr round} {
  set before [setup_ps]
  puts [format "via round %d: setup %.1f ps, hold %.1f ps" $round $before [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {$before >= $setup_margin} break
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/9_eco_drc.rpt
  extract_eco
  if {[setup_ps] <= $before} {
    puts [format "via round %d gained nothing: setup %.1f ps" $round [setup_ps]]
    break
  }
}
puts [format "after the via rounds: setup %.1f ps, hold %.1f ps" [setup_ps] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# INPUT PORT HOLD BUFFERS
# Hold repair before routing pads some input port paths with more buffers
# than their routed hold needs, and setup repair never takes a hold buffer
# out. Where such a path misses the setup margin, buffers are taken out one at
# a time until setup reaches the margin, each only while the fast corner keeps
# the hold margin.
proc path_buffers {end path_delay corner file} {
  report_checks -path_delay $path_delay -to $end -corner $corner -digits 3 > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set slack ""
  set buffers {}
  foreach line $lines {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack } $line -> slack]} break
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)/Y\s+\((BUF\S+)\)} $line -> delay inst]
        && ![[[ord::get_db_block] findInst $inst] isDoNotTouch]} {
      dict set buffers $inst $delay
    }
  }
  if {$slack eq ""} {
    error "no slack in the $corner $path_delay path report to [get_full_name $end]"
  }
  list $slack $buffers
}

# The paths are read on the extraction with the vias' resistance, which the
# rounds above leave in place.
set path_file $reports/9_eco_port_path.txt
set taken {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  set start [get_full_name [get_property $path_end startpoint]]
  if {[get_ports -quiet [string map {[ \\[ ] \\]} $start]] eq ""} continue
  set end [get_property $path_end endpoint]
  lassign [path_buffers $end max slow $path_file] setup late
  lassign [path_buffers $end min fast $path_file] hold early
  set count 0
  foreach {inst delay} [lsort -stride 2 -index 1 -real $early] {
    if {$setup >= $setup_margin} break
    if {![dict exists $late $inst] || $hold - $delay < $hold_margin} continue
    set hold [expr {$hold - $delay}]
    set setup [expr {$setup + [dict get $late $inst]}]
    lappend taken $inst
    incr count
  }
  puts [format "port path to %s: %d of %d buffers taken out, about %.1f ps setup and %.1f ps hold left" \
    [get_full_name $end] $count [dict size $early] $setup $hold]
}
if {[llength $taken] > 0} {
  global_route -start_incremental
  remove_buffers {*}$taken
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/9_eco_drc.rpt
}

# FUNCTIONAL HOLD
# The setup rounds resize cells on the extraction with vias; hold is checked
# again on the layout program's extraction, which reads hold no better than
# the one with vias, and repaired where a resize took it under the margin.
repair_extracted $eco_hold_margin $rules $reports/9_eco_drc.rpt

switch_mode shift $shift_sdc_file
repair_extracted $eco_hold_margin $rules $reports/9_eco_drc.rpt
check_placement -verbose

report_clock_arrivals $reports/9_eco_clocks.txt
report_cell_counts $reports/9_eco_cells.txt
foreach blockage $edge_blockages {
    odb::dbBlockage_destroy $blockage
}
write_stage 9_eco
