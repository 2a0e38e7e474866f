# RESULTS
set failed 0
set passed 0

proc pass {item text} {
  global passed
  incr passed
  puts "PASS $item: $text"
}

proc fail {item text} {
  global failed
  incr failed
  puts "FAIL $item: $text"
}

proc note {item text} {
  puts "INFO $item: $text"
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc um {value} {
  format %.2f [microns $value]
}

# Highest metal of a layer range such as M2-M6
proc top_metal {range} {
  if {![regexp {^M(\d+)-M(\d+)$} $range -> low high]} {
    error "layer range '$range' is not of the form Mn-Mm"
  }
  return $high
}

# Names of the bits of a port, as the pin table writes them
proc port_bits {port bits} {
  global block
  if {$bits eq "-"} {
    return [list $port]
  }
  set indices {}
  if {$bits in {up down}} {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match "${port}\\\[*\\\]" $name] && [regexp {\[(\d+)\]$} $name -> index]} {
        lappend indices $index
      }
    }
    set indices [lsort -integer [expr {$bits eq "up" ? "-increasing" : "-decreasing"}] $indices]
  } elseif {[regexp {^(\d+):(\d+)$} $bits -> first last]} {
    set step [expr {$first > $last ? -1 : 1}]
    for {set i $first} {$i != $last + $step} {incr i $step} {
      lappend indices $i
    }
  } else {
    error "pin table bits '$bits' of $port are not '-', 'up', 'down' or 'first:last'"
  }
  lmap i $indices { string cat $port "\[$i\]" }
}

source checks/scan_trace.tcl
source checks/layout.tcl

set partition [expr {$design eq "fdb_bank"}]
puts "checking $design in $def_file"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] eq "block"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Cells, taps and macros over the core, as the flow reports it. On a placed
# layout the band of 57 to 67 percent about the 62 percent target is a project
# choice. It leaves room for the repairs still to come and still catches a
# wrong outline. The routed partition is held to the target itself
# (CHECK_UTILIZATION_MIN=62). The top's figure is reported only.
set utilization_min [environment CHECK_UTILIZATION_MIN 57.0]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[master_kind $master] eq "fill"} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set figure [format "%.1f%% of a %.1f um2 core" $utilization $core_area]
if {!$partition} {
  note utilization $figure
} elseif {$utilization < $utilization_min || $utilization > 67.0} {
  fail utilization "$figure, outside [format %g $utilization_min]-67%"
} else {
  pass utilization "$figure, within [format %g $utilization_min]-67%"
}

# SLVT SHARE
# Taps and fill are physical cells only and are not counted.
set counted 0
set slvt 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[master_kind $master] in {tap fill}} continue
  incr counted
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, $counted)}]
set figure [format "%d of %d cells (%.1f%%)" $slvt $counted $share]
if {$counted == 0} {
  fail slvt "no standard cells found"
} elseif {$share > 25.0} {
  fail slvt "$figure, over 25%"
} else {
  pass slvt "$figure, at most 25%"
}

# ROUTING LAYERS
# Partitions route to M6 and the top to M7, with the top's supply grid to M9.
set signal_top [expr {$partition ? 6 : 7}]
set supply_top [expr {$partition ? 6 : 9}]
set layer_faults {}
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  if {[top_metal $range] != $signal_top} {
    lappend layer_faults "$name is $range"
  }
}
set supply_highest 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set supply_highest [expr {max($supply_highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$supply_highest != $supply_top} {
  lappend layer_faults "supply grid reaches M$supply_highest"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {[llength $layer_faults]} {
  fail routing_layers "[join [lrange $layer_faults 0 9] {, }], expected signals to M$signal_top and supplies to M$supply_top"
} else {
  pass routing_layers "signals to M$signal_top ($signal_layers, clock $clock_layers), supplies to M$supply_top"
}

# PIN SIDES
proc pin_edges {bterm} {
  global die
  set box [$bterm getBBox]
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  return $edges
}

if {$partition} {
  set side_rules {* west}
} else {
  set side_rules {req_* west res_* west clk south rst_n south ring_* south scan_* south}
}
set signal_ports {}
set side_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lappend signal_ports $name
  set wanted ""
  foreach {pattern edge} $side_rules {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend side_faults "$name is not placed"
  } elseif {$wanted eq ""} {
    lappend side_faults "$name has no edge rule"
  } elseif {$wanted ni [pin_edges $bterm]} {
    lappend side_faults "$name is on [expr {[llength [pin_edges $bterm]] ? [join [pin_edges $bterm] /] : {no}}] edge, not $wanted"
  }
}
if {[llength $side_faults]} {
  fail pin_sides "[llength $side_faults] pins: [join [lrange $side_faults 0 9] {, }]"
} else {
  pass pin_sides "[llength $signal_ports] signal pins on their edges"
}

# PIN ORDER
# The partition's pins run south to north by group, each group in dictionary
# order. The top's west pins run north to south and its south pins west to
# east, both in the order of the pin table.
proc order_faults {names coordinate direction} {
  global block
  set faults {}
  set last ""
  set last_name ""
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend faults "$name is not in the design"
      continue
    }
    set box [$bterm getBBox]
    set value [expr {$coordinate eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {$last ne "" && ($direction > 0 ? $value <= $last : $value >= $last)} {
      set word [expr {$coordinate eq "x" ? ($direction > 0 ? "east" : "west") : ($direction > 0 ? "north" : "south")}]
      lappend faults "$name is not $word of $last_name"
    }
    set last $value
    set last_name $name
  }
  return $faults
}

set order_faults {}
if {$partition} {
  set expected {}
  set placed {}
  foreach pattern $pin_groups {
    set group {}
    foreach name $signal_ports {
      if {[string match $pattern $name] && ![dict exists $placed $name]} {
        lappend group $name
        dict set placed $name 1
      }
    }
    lappend expected {*}[lsort -dictionary $group]
  }
  foreach name $signal_ports {
    if {![dict exists $placed $name]} {
      lappend order_faults "$name is in no pin group"
    }
  }
  lappend order_faults {*}[order_faults $expected y 1]
  set order_text "[llength $expected] west pins south to north in the groups $pin_groups"
} else {
  set edge_pins {west {} south {}}
  set table [open $pin_table]
  set number 0
  foreach line [split [read $table] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 5 || [lindex $line 0] ni {west south}} {
      close $table
      error "$pin_table line $number is not 'edge window layers port bits': $line"
    }
    lassign $line edge window layers port bits
    dict lappend edge_pins $edge {*}[port_bits $port $bits]
  }
  close $table
  set listed [concat [dict get $edge_pins west] [dict get $edge_pins south]]
  foreach name $signal_ports {
    if {$name ni $listed} {
      lappend order_faults "$name is not in the pin table"
    }
  }
  lappend order_faults {*}[order_faults [dict get $edge_pins west] y -1]
  lappend order_faults {*}[order_faults [dict get $edge_pins south] x 1]
  set order_text "[llength [dict get $edge_pins west]] west and [llength [dict get $edge_pins south]] south pins in the order of $pin_table"
}
if {[llength $order_faults]} {
  fail pin_order "[llength $order_faults] faults: [join [lrange $order_faults 0 9] {, }]"
} else {
  pass pin_order $order_text
}

# DOCUMENTED PIN TABLE
# The integration notes give every top pin's edge, layer and offset in a table
# generated from the routed layout. Offsets must match within 0.01 um, under a
# third of the closest pin step (0.036 um on the west edge), so that a pin moved
# by even one track fails.
if {!$partition} {
  set documented [environment CHECK_PIN_DOC doc/pin_table.rst]
  set tolerance 0.01
  set columns {Edge Window Pins Layers {Offset (um)}}
  set rows {}
  set table_faults {}
  if {![file readable $documented]} {
    lappend table_faults "no table at $documented"
  } else {
    set channel [open $documented]
    set row_cells {}
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
        if {[llength $row_cells]} {
          lappend rows $row_cells
        }
        set row_cells [list [string trim $cell]]
      } elseif {[regexp {^\s+- (.*)$} $line -> cell] && [llength $row_cells]} {
        lappend row_cells [string trim $cell]
      }
    }
    close $channel
    if {[llength $row_cells]} {
      lappend rows $row_cells
    }
    if {[llength $rows] < 2} {
      lappend table_faults "$documented holds no rows"
    } elseif {[lindex $rows 0] ne $columns} {
      lappend table_faults "$documented has the columns [join [lindex $rows 0] {, }], not [join $columns {, }]"
    }
  }
  if {[llength $table_faults]} {
    set rows {}
  }

  set edge_names {west {} south {} east {} north {}}
  set edge_offsets {}
  set table_pins {}
  foreach row [lrange $rows 1 end] {
    lassign $row edge window pins layers offsets
    set label [string map {`` {}} $pins]
    if {[llength $row] != 5 || ![dict exists $edge_names $edge]
        || ![regexp {^(-?[0-9.]+)(?: to (-?[0-9.]+))?$} $offsets -> first last]} {
      lappend table_faults "row '[join $row {, }]' is not 'edge, window, pins, layers, offsets'"
      continue
    }
    if {$last eq ""} {
      set last $first
    }
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $label -> port from to]} {
      set names [port_bits $port $from:$to]
    } else {
      set names [list $label]
    }
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    set layers [split $layers /]

    set index 0
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend table_faults "$name is in the table but not in the design"
        continue
      }
      if {[dict exists $table_pins $name]} {
        lappend table_faults "$name is in the table twice"
      }
      dict set table_pins $name 1
      dict lappend edge_names $edge $name
      if {$edge ni [pin_edges $bterm]} {
        lappend table_faults "$name is not on the $edge edge"
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      set wanted [lindex $layers [expr {$index % [llength $layers]}]]
      if {$layer ne $wanted} {
        lappend table_faults "$name is on $layer, documented $wanted"
      }
      set box [$bterm getBBox]
      set offset [expr {($axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$index == 0 && abs($offset - $first) > $tolerance} {
        lappend table_faults [format "%s starts at %.3f um, documented %.3f um" $label $offset $first]
      }
      if {$index > 0 && $index == [llength $names] - 1 && abs($offset - $last) > $tolerance} {
        lappend table_faults [format "%s ends at %.3f um, documented %.3f um" $label $offset $last]
      }
      incr index
    }
    dict lappend edge_offsets $edge $first $last
  }

  # Order along an edge runs the way its documented offsets run.
  dict for {edge offsets} $edge_offsets {
    set direction [expr {[lindex $offsets end] - [lindex $offsets 0]}]
    if {$direction != 0} {
      lappend table_faults {*}[order_faults [dict get $edge_names $edge] [expr {$edge in {west east} ? "y" : "x"}] $direction]
    }
  }
  if {[llength $rows]} {
    foreach name $signal_ports {
      if {![dict exists $table_pins $name]} {
        lappend table_faults "$name is not in the table"
      }
    }
  }

  if {[llength $table_faults]} {
    fail pin_table "[llength $table_faults] faults against $documented: [join [lrange $table_faults 0 9] {, }]"
  } else {
    pass pin_table "[dict size $table_pins] pins as in the [expr {[llength $rows] - 1}] rows of $documented (edge, layer, order, and first and last offsets within $tolerance um)"
  }
}

# MACRO ORIENTATION
# Which side of a macro its signal pins lie on, from the placed pin shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  expr {$sum / $count < $centre ? "west" : "east"}
}

set orientation_faults {}
if {$partition} {
  set row [lsort -integer -index 1 [lmap inst $macros { list $inst [[$inst getBBox] xMin] }]]
  set row [lmap entry $row { lindex $entry 0 }]
  if {[llength $row] == 0} {
    lappend orientation_faults "no SRAMs"
  }
  set north_limit [expr {[$core yMax] - round(0.27 * $dbu)}]
  foreach inst $row {
    set box [$inst getBBox]
    if {[$box yMin] != [[[lindex $row 0] getBBox] yMin]} {
      lappend orientation_faults "[$inst getName] is not in one row with [[lindex $row 0] getName]"
    }
    if {[$box yMax] < $north_limit} {
      lappend orientation_faults "[$inst getName] ends [um [expr {[$core yMax] - [$box yMax]}]] um below the core's north edge"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend orientation_faults "[$inst getName] is [$inst getOrient]"
    }
  }
  for {set i 1} {$i < [llength $row]} {incr i} {
    if {[[lindex $row $i] getOrient] eq [[lindex $row [expr {$i - 1}]] getOrient]} {
      lappend orientation_faults "[[lindex $row [expr {$i - 1}]] getName] and [[lindex $row $i] getName] are both [[lindex $row $i] getOrient]"
    }
  }

  # The log SRAM is the westmost and faces the pin edge. The table SRAMs east
  # of it face each other in pairs.
  if {[llength $row]} {
    set first [lindex $row 0]
    if {![string match $log_sram_pattern [$first getName]]} {
      lappend orientation_faults "[$first getName] is next to the pin edge, not the log SRAM ($log_sram_pattern)"
    } elseif {[pin_side $first] ne "west"} {
      lappend orientation_faults "log SRAM [$first getName] has its pins [pin_side $first], away from the pin edge"
    }
  }
  for {set i 1} {$i + 1 < [llength $row]} {incr i 2} {
    set west [lindex $row $i]
    set east [lindex $row [expr {$i + 1}]]
    if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
      lappend orientation_faults "[$west getName] (pins [pin_side $west]) and [$east getName] (pins [pin_side $east]) do not face one channel"
    }
  }
  if {[llength $row] % 2 == 0 && [llength $row]} {
    note macro_orientation "[[lindex $row end] getName] has no partner and faces the east edge"
  }
  set orientation_text "[llength $row] SRAMs in one row at the north edge, alternately R0 and MY, log SRAM [expr {[llength $row] ? [[lindex $row 0] getName] : {}}] at the pin edge"
} else {
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
  foreach inst $macros {
    set box [$inst getBBox]
    set wanted [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      lappend orientation_faults "[$inst getName] is [$inst getOrient], its column needs $wanted"
    }
  }
  if {[llength $macros] != 8} {
    lappend orientation_faults "[llength $macros] partition instances, not 8"
  }
  set orientation_text "[llength $macros] partitions, west column MY and east column R0"
}
if {[llength $orientation_faults]} {
  fail macro_orientation "[join [lrange $orientation_faults 0 9] {, }]"
} else {
  pass macro_orientation $orientation_text
}

# TOP CHANNELS
# Gaps between the partitions of a column, and from each partition to the die
# edges that it faces without a partition in between
if {!$partition} {
  set channel_faults {}
  set widest 0.0
  set columns {west {} east {}}
  foreach inst $macros {
    set box [$inst getBBox]
    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre ? "west" : "east"}] \
      [list $inst [$box yMin]]
  }
  set gaps {}
  dict for {column members} $columns {
    set members [lmap entry [lsort -integer -index 1 $members] { lindex $entry 0 }]
    set below [$die yMin]
    set below_name "south edge"
    foreach inst $members {
      set box [$inst getBBox]
      lappend gaps "$below_name to [$inst getName]" [expr {[$box yMin] - $below}]
      if {$column eq "west"} {
        lappend gaps "west edge to [$inst getName]" [expr {[$box xMin] - [$die xMin]}]
      } else {
        lappend gaps "[$inst getName] to east edge" [expr {[$die xMax] - [$box xMax]}]
      }
      set below [$box yMax]
      set below_name [$inst getName]
    }
    if {[llength $members]} {
      lappend gaps "$below_name to north edge" [expr {[$die yMax] - $below}]
    }
  }
  foreach {name gap} $gaps {
    set width [microns $gap]
    set widest [expr {max($widest, $width)}]
    if {$width > 12.0 + 1e-6 || $width < 0} {
      lappend channel_faults "$name [format %.2f $width] um"
    }
  }
  if {[llength $channel_faults]} {
    fail channels "[join [lrange $channel_faults 0 9] {, }], limit 0 to 12 um"
  } elseif {[llength $gaps] == 0} {
    fail channels "no partition instances"
  } else {
    pass channels [format "%d channels, widest %.2f um, at most 12 um" [expr {[llength $gaps] / 2}] $widest]
  }
}

# KEEP-OUTS
# No standard cell may overlap a macro or the halo that the flow keeps around it.
set halo [expr {$partition ? $macro_halo : $bank_halo}]
set halo_dbu [expr {round($halo * $dbu)}]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [$inst getName] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
set keepout_faults {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    lappend keepout_faults "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone macro left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      lappend keepout_faults "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) in the halo of $macro"
    }
  }
}
if {[llength $keepout_faults]} {
  fail keepouts "[llength $keepout_faults] cells: [join [lrange $keepout_faults 0 4] {, }]"
} else {
  pass keepouts "[llength $cells] cells clear of a $halo um halo around [llength $macros] macros"
}

# SCAN CHAINS
# Flops inside a partition are checked at the partition.
set chain_limit 400
set scan_flops 0
set other_registers 0
foreach inst $cells {
  switch [master_kind [$inst getMaster]] {
    scan_flop { incr scan_flops }
    register { incr other_registers }
  }
}
set scan_faults {}
set lengths {}
set stitched 0
set chains [trace_chains $block]
foreach chain $chains {
  dict with chain {
    set length [llength $flops]
    lappend lengths $length
    incr stitched $length
    if {$end ne "scan_out\[$index\]"} {
      lappend scan_faults "$port ends in $end after $length flops"
    }
    if {$length > $chain_limit} {
      lappend scan_faults "$port has $length flops, over $chain_limit"
    }
    if {[llength $clocks] > 1 || "" in $clocks} {
      lappend scan_faults "$port has flops of clocks [join [lmap clock $clocks { expr {$clock eq {} ? {(untraced)} : $clock} }] {, }]"
    }
    set text "$port: $length flops, clock [expr {[llength $clocks] ? [join $clocks /] : {none}}]"
    if {[llength $crossed]} {
      append text ", through [join $crossed {, }]"
    }
    note scan_chain $text
  }
}
if {$stitched < $scan_flops} {
  set on_chain {}
  foreach chain $chains {
    foreach name [dict get $chain flops] {
      dict set on_chain $name 1
    }
  }
  set off_chain {}
  foreach inst $cells {
    if {[master_kind [$inst getMaster]] eq "scan_flop" && ![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
  lappend scan_faults "[llength $off_chain] scan flops on no chain ([join [lrange $off_chain 0 4] {, }])"
}
if {[llength $chains] == 0} {
  lappend scan_faults "no scan_in ports"
}
if {$other_registers} {
  note scan_chains "$other_registers registers are not scan flops and stay off the chains"
}
if {[llength $scan_faults]} {
  fail scan_chains "[join [lrange $scan_faults 0 9] {, }]"
} else {
  pass scan_chains "[llength $chains] chains hold all $scan_flops scan flops, longest [tcl::mathfunc::max 0 {*}$lengths], one clock each"
}

puts "floorplan $design: [expr {$passed + $failed}] checks, $failed failed"
exit [expr {$failed ? 1 : 0}]
