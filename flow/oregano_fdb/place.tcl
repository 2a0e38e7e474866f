source $::env(FLOW_SETUP)
source flow/common/logic_ports.tcl
set step $::env(PLACE_STEP)

if {$step eq "global"} {
    read_stage 3_swap
} else {
    read_stage 5_stitch
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area {insts} {
    global dbu
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return $area
}

# The clock port behind a register, through clock gates
proc clock_source {inst} {
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            set net [$iterm getNet]
        }
    }
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set gate NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "NULL"} {
            return ""
        }
        set net NULL
        foreach iterm [$gate getITerms] {
            if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "A"} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Cells of a region must lie inside its box, other cells may share it.
proc keep_in_region {name box insts} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %-14s %6d cells %9.1f um2 in %s" $name [llength $insts] [cell_area $insts] $box]
}

if {$step eq "global"} {
    # SPINE
    set west [[$block findInst [lindex [dict get $bank_rows 1] 0]] getBBox]
    set east [[$block findInst [lindex [dict get $bank_rows 1] 1]] getBBox]
    set spine_west [expr {[$west xMax] / double($dbu) + $bank_halo}]
    set spine_east [expr {[$east xMin] / double($dbu) - $bank_halo}]
    set spine_width [expr {$spine_east - $spine_west}]

    # UNIT BANDS
    # A flat netlist keeps the unit path in register names only, so the bands hold a unit's registers and
    # its logic follows them. Each band is sized for its registers scaled by the design's ratio of all cell
    # area to register area.
    set registers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend registers $inst
        }
    }
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            lappend logic $inst
        }
    }
    set scale [expr {[cell_area $logic] / [cell_area $registers]}]

    set assigned {}
    dict for {band entry} $unit_bands {
        lassign $entry fraction span units
        set members {}
        foreach inst $registers {
            if {[dict exists $assigned $inst]} continue
            foreach unit $units {
                lassign [split [string trimleft $unit !] @] path clock
                if {[string match "${path}\[./\]*" [$inst getName]] && ($clock eq "" || [clock_source $inst] eq $clock)} {
                    if {[string index $unit 0] ne "!"} {
                        lappend members $inst
                        dict set assigned $inst $band
                    }
                    break
                }
            }
        }
        if {![llength $members]} {
            error "no registers of $units found for the $band band"
        }
        lassign $span from to
        set left [expr {$spine_west + $from * $spine_width}]
        set right [expr {$spine_west + $to * $spine_width}]
        set height [expr {max($min_band_height, $scale * [cell_area $members] / $unit_density / ($right - $left))}]
        set middle [expr {$fraction * $die_height}]
        set bottom [expr {max(0.0, min($middle - $height / 2.0, $die_height - $height))}]
        keep_in_region $band [list $left $bottom $right [expr {$bottom + $height}]] $members
    }

    # PORT REGISTERS
    # Stage 1 and stage 12 registers are the registers that the lookup ports reach without another register
    # between. They leave their unit's band for the west end of the channel where their bus enters.
    foreach {window prefix} {source src destination dst} {
        set cells [get_fanout -from [get_ports req_${prefix}_*] -endpoints_only -only_cells]
        lappend cells {*}[get_fanin -to [get_ports res_${prefix}_*] -startpoints_only -only_cells]
        set members {}
        foreach cell $cells {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend members $inst
            }
        }
        set members [lsort -unique $members]
        if {![llength $members]} {
            error "no port registers found for the $window buses"
        }
        foreach inst $members {
            if {[$inst getGroup] ne "NULL"} {
                [$inst getGroup] removeInst $inst
            }
        }
        set rows [dict get $west_windows $window]
        set upper [[$block findInst [lindex [dict get $bank_rows [lindex $rows 0]] 0]] getBBox]
        set lower [[$block findInst [lindex [dict get $bank_rows [lindex $rows 1]] 0]] getBBox]
        set box [list 0.0 [expr {[$lower yMax] / double($dbu) + $bank_halo}] \
            $port_register_width [expr {[$upper yMin] / double($dbu) - $bank_halo}]]
        keep_in_region ${window}_ports $box $members
    }

    # GLOBAL PLACEMENT
    global_placement -timing_driven -routability_driven -density $place_density -skip_io
    write_stage 4_gplace
    exit
}

# REGIONS
# The regions have placed their registers. They are dropped before repair, because a new buffer joins the
# region of its driver and would be legalized into that box, far from the wire it serves.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin

# PORT BUFFERS
# Setup repair removes buffers, so that many inputs meet logic again. Each
# input but the clocks gets a buffer of its own here, marked so that the later
# repairs keep it.
set port_buffers [buffer_logic_ports BUFx4_ASAP7_75t_[primary_tag] {clk ring_clk}]
set port_buffer_cells [get_cells $port_buffers]
if {[llength $port_buffer_cells] != [llength $port_buffers]} {
    error "[llength $port_buffers] port buffers inserted, [llength $port_buffer_cells] found by name"
}
set_dont_touch $port_buffer_cells
puts "port buffers: [llength $port_buffers] inserted and kept"
detailed_placement
check_placement -verbose

# SAVE
write_stage 6_place
report_cell_counts $reports/6_place_cells.txt
report_floorplan $reports/6_place_floorplan.txt
