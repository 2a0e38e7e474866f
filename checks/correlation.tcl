set step [expr {[info exists ::env(CORR_STEP)] ? $::env(CORR_STEP) : "time"}]

# RESULT LINES
# A timing session writes one figure a line and ends its file with the word
# complete. The summary reads them back.
proc record {line} {
    global results
    puts $results $line
    flush $results
    puts $line
}

proc stop {line} {
    record $line
    close $::results
    exit 1
}

proc fail {line} {
    global failures
    record $line
    incr failures
}

# Slack in ps, or none where no path is timed
proc slack_value {object side} {
    set value [get_property $object slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return none
    }
    format %.2f $value
}

if {$step eq "time"} {
    set side $::env(CORR_SIDE)
    set mode $::env(CORR_MODE)
    set corner $::env(CORR_CORNER)
    set sdc_file constraints/oregano_fdb.$mode.sdc
    set failures 0

    file mkdir [file dirname $::env(CORR_RESULTS)]
    set results [open $::env(CORR_RESULTS) w]
    record "run $side $mode $corner"

    # INPUTS
    # Both sides read the top's own extraction. Flat timing adds the
    # partition's netlist and extraction in every copy, the view side the
    # partition's timing view of the corner.
    set top_spef $::env(CORR_TOP_SPEF)
    set bank_view [file join $::env(CORR_BANK_VIEWS) fdb_bank_$corner.lib]
    switch $side {
        flat {
            set inputs [list $::env(CORR_TOP_NETLIST) $::env(CORR_BANK_NETLIST) $::env(CORR_BANK_SPEF) $top_spef]
        }
        view {
            set inputs [list $::env(CORR_TOP_DB) $bank_view $top_spef]
        }
        default {
            stop "FAIL input: unknown side $side"
        }
    }
    lappend inputs $sdc_file
    foreach file $inputs {
        if {![file isfile $file]} {
            stop "FAIL input: $file is missing"
        }
        record "input $file"
    }

    # DESIGN
    source flow/common/platform.tcl
    if {$side eq "flat"} {
        read_platform_lefs
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
        read_verilog $::env(CORR_BANK_NETLIST)
        read_verilog $::env(CORR_TOP_NETLIST)
        if {[catch {link_design -hier oregano_fdb} message]} {
            stop "FAIL link: $message"
        }
    } else {
        read_platform_libs $corner
        read_liberty $bank_view
        read_db $::env(CORR_TOP_DB)
    }

    set banks {}
    foreach inst [get_cells *] {
        if {[string match fdb_bank* [get_property $inst ref_name]]} {
            lappend banks [get_full_name $inst]
        }
    }
    set banks [lsort $banks]
    record "partitions [llength $banks]"
    if {[llength $banks] != 8} {
        stop "FAIL link: [llength $banks] copies of fdb_bank where the top holds eight"
    }
    if {$side eq "view"} {
        foreach bank $banks {
            if {[get_property [get_cells $bank] liberty_cell] eq "NULL"} {
                stop "FAIL link: $bank has no timing view"
            }
        }
    }

    # PARASITICS
    if {[catch {read_spef $top_spef} message]} {
        stop "FAIL parasitics: $top_spef: $message"
    }
    if {$side eq "flat"} {
        foreach bank $banks {
            if {[catch {read_spef -path $bank $::env(CORR_BANK_SPEF)} message]} {
                stop "FAIL parasitics: $::env(CORR_BANK_SPEF) in $bank: $message"
            }
        }
    }

    # CONSTRAINTS
    # The port budgets refer to a register of the top's own on both sides, as
    # in sign-off, so the partitions' registers are hidden from the choice
    # while the flat constraints are read.
    set ::clock_tree_built 1
    if {$side eq "flat"} {
        rename ::all_registers ::all_registers_of_design
        proc ::all_registers {args} {
            lmap pin [all_registers_of_design {*}$args] {
                if {[lindex [split [get_full_name $pin] /] 0] in $::banks} continue
                set pin
            }
        }
    }
    set read_failed [catch {read_sdc $sdc_file} message]
    set references {}
    if {!$read_failed} {
        foreach clock [all_clocks] {
            lappend references [get_name $clock] [at_mean_arrival [get_name $clock]]
        }
    }
    if {$side eq "flat"} {
        rename ::all_registers {}
        rename ::all_registers_of_design ::all_registers
    }
    if {$read_failed} {
        stop "FAIL constraints: $sdc_file: $message"
    }
    set_propagated_clock [all_clocks]

    foreach {clock words} $references {
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            record "reference $clock none"
            continue
        }
        set pin [lindex $words $at+1]
        record [format "reference %s %s %.2f %.2f" $clock [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }

    # SLACK AT THE BOUNDARY
    # Setup at the slow corner, hold at the fast one. A partition pin gets the
    # worst slack of the paths through it: flat, those of the registers behind
    # it, on the view side those of the view's own checks and arcs.
    set timing [dict get {slow max fast min} $corner]
    record "check [dict get {max setup min hold} $timing]"

    foreach bank $banks {
        set pin [get_pins $bank/clk]
        record [format "clock_pin %s %.2f %.2f" $bank [get_property $pin arrival_min_rise] \
            [get_property $pin arrival_max_rise]]
    }

    # Clock ports and the partitions' clock pins are left out, since a flat
    # hierarchical pin on a clock net carries the slack of every path behind it.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set bank_clocks {clk}

    set outputs {}
    foreach bank $banks {
        foreach pin [lsort [lmap pin [get_pins $bank/*] {get_full_name $pin}]] {
            if {[lindex [split $pin /] end] in $bank_clocks} continue
            set object [get_pins $pin]
            set direction [get_property $object direction]
            if {$direction eq "input"} {
                record "slack bank_input $pin [slack_value $object $timing]"
            } elseif {$direction eq "output"} {
                record "slack bank_output $pin [slack_value $object $timing]"
                lappend outputs $object
            }
        }
    }

    foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port in $clock_ports} continue
        set object [get_ports $port]
        record "slack port $port [slack_value $object $timing]"
    }

    # The top's registers behind the partitions' outputs, each with the worst
    # of the paths that come out of a partition
    set ends [find_timing_paths -path_delay $timing -through $outputs -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $ends {
        set end [get_full_name [get_property $path_end endpoint]]
        if {[lindex [split $end /] 0] in $banks} continue
        record [format "slack top_register %s %.2f" $end [sta::time_sta_ui [$path_end slack]]]
    }

    record complete
    close $results
    exit [expr {$failures ? 1 : 0}]
}

# SUMMARY
# Pairs each flat run with the view run of the same mode and corner and takes
# the largest difference of slack in each class of boundary endpoint.
set results [open $::env(CORR_SUMMARY) w]
set limit $::env(CORR_LIMIT)
set failures 0
set classes {bank_input bank_output top_register port}

set runs {}
foreach file $::env(CORR_RESULTS) {
    if {![file isfile $file]} {
        fail "FAIL session: no results in $file"
        continue
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    if {![regexp {^run (flat|view) (func|shift) (slow|fast)$} [lindex $lines 0] -> side mode corner]} {
        fail "FAIL report: $file does not begin with its run"
        continue
    }
    set run "$mode $corner"
    if {[lindex $lines end] ne "complete"} {
        foreach line $lines {
            if {[string match "FAIL *" $line]} {
                fail "$line ($side $run)"
            }
        }
        fail "FAIL session: $side $run stopped early (see [file rootname $file].log)"
        continue
    }
    set slacks {}
    set check ""
    set references {}
    set clock_pins {}
    set parsed 1
    foreach line [lrange $lines 1 end-1] {
        if {[regexp {^slack (\S+) (\S+) (-?[0-9.]+|none)$} $line -> class key value]} {
            if {$class ni $classes} {
                fail "FAIL report: $side $run has an unknown class: $line"
                set parsed 0
            }
            dict set slacks $class $key $value
        } elseif {[regexp {^check (setup|hold)$} $line -> check]} {
        } elseif {[regexp {^reference (\S+) (\S+)} $line -> clock pin]} {
            dict set references $clock $pin
        } elseif {[regexp {^clock_pin (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> bank early late]} {
            dict set clock_pins $bank [list $early $late]
        } elseif {[regexp {^(input|partitions) } $line]} {
        } else {
            fail "FAIL report: $side $run has a line that cannot be read: $line"
            set parsed 0
        }
    }
    if {$check eq ""} {
        fail "FAIL report: $side $run names no check"
        set parsed 0
    }
    if {[dict exists $runs $run $side]} {
        fail "FAIL input: $side $run is given twice"
        set parsed 0
    }
    if {$parsed} {
        dict set runs $run $side [dict create check $check slacks $slacks references $references clock_pins $clock_pins]
    }
}

# TABLE
record [format "%-6s %-6s %-6s %-13s %6s %6s %9s %9s %9s  %s" mode corner check class keys timed flat_ps view_ps diff_ps \
    "largest difference at"]
set rows 0
foreach run [lsort [dict keys $runs]] {
    foreach side {flat view} {
        if {![dict exists $runs $run $side]} {
            fail "FAIL session: $run has no $side run"
        }
    }
    if {![dict exists $runs $run flat] || ![dict exists $runs $run view]} continue
    set flat [dict get $runs $run flat]
    set view [dict get $runs $run view]
    set check [dict get $flat check]
    foreach class $classes {
        set flat_slacks [expr {[dict exists $flat slacks $class] ? [dict get $flat slacks $class] : {}}]
        set view_slacks [expr {[dict exists $view slacks $class] ? [dict get $view slacks $class] : {}}]
        set keys [lsort -unique [concat [dict keys $flat_slacks] [dict keys $view_slacks]]]
        if {![llength $keys]} {
            fail "FAIL report: $run has no $class endpoints"
            continue
        }
        set timed 0
        set worst ""
        set one_sided {}
        foreach key $keys {
            set flat_value [expr {[dict exists $flat_slacks $key] ? [dict get $flat_slacks $key] : "none"}]
            set view_value [expr {[dict exists $view_slacks $key] ? [dict get $view_slacks $key] : "none"}]
            if {$flat_value eq "none" && $view_value eq "none"} continue
            if {$flat_value eq "none" || $view_value eq "none"} {
                lappend one_sided "$key (flat $flat_value, view $view_value)"
                continue
            }
            incr timed
            set difference [expr {$view_value - $flat_value}]
            if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
                set worst [list $difference $key $flat_value $view_value]
            }
        }
        if {$worst eq ""} {
            record [format "%-6s %-6s %-6s %-13s %6d %6d %9s %9s %9s" {*}$run $check $class [llength $keys] 0 - - -]
        } else {
            lassign $worst difference key flat_value view_value
            record [format "%-6s %-6s %-6s %-13s %6d %6d %9.1f %9.1f %+9.1f  %s" {*}$run $check $class [llength $keys] \
                $timed $flat_value $view_value $difference $key]
            if {abs($difference) > $limit} {
                fail [format "FAIL correlation: %s %s %s, view-based slack differs from flat by %+.1f ps at %s (flat %.1f, view %.1f), above %s ps" \
                    {*}$run $check $difference $key $flat_value $view_value $limit]
            }
        }
        incr rows
        if {[llength $one_sided]} {
            fail "FAIL correlation: $run $check, [llength $one_sided] $class endpoints are timed on one side only, first [lrange $one_sided 0 2]"
        }
    }

    # Clock arrival at each partition's clk pin, flat against the view's load
    set worst_clock ""
    dict for {bank arrival} [dict get $flat clock_pins] {
        if {![dict exists $view clock_pins $bank]} continue
        set difference [expr {[lindex [dict get $view clock_pins $bank] 1] - [lindex $arrival 1]}]
        if {$worst_clock eq "" || abs($difference) > abs([lindex $worst_clock 0])} {
            set worst_clock [list $difference $bank]
        }
    }
    if {$worst_clock ne ""} {
        record [format "%-6s %-6s clock arrival at the partitions' clk pins, view less flat: at most %+.2f ps (%s)" \
            {*}$run {*}$worst_clock]
    }
    dict for {clock pin} [dict get $flat references] {
        set other [expr {[dict exists $view references $clock] ? [dict get $view references $clock] : "none"}]
        if {$pin ne $other} {
            record "$run port budgets of $clock refer to $pin flat and to $other on the view side"
        }
    }
}
if {!$rows} {
    fail "FAIL report: no pair of runs to compare"
}

if {$failures} {
    record "CORRELATION FAIL: $failures items, limit $limit ps"
    close $results
    exit 1
}
record "CORRELATION PASS: every boundary endpoint within $limit ps"
close $results
