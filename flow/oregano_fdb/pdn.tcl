# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Straps are centred on multiples of their half pitch about the spine's centre line, VDD on the line itself
# for M7 and M9, so that a mirrored west partition sees exactly the straps of its east partner. A group of
# M9 straps runs under every bump column.
set period [expr {2 * $bump_pitch}]
foreach pitch [list $m7_pitch $m8_pitch] {
    if {abs($period / $pitch - round($period / $pitch)) > 1e-6} {
        error "a strap pitch of $pitch um does not divide the bump period of $period um"
    }
}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

set half [expr {$m7_pitch / 2.0}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -spacing [expr {$half - $m7_width}] \
    -offset $half -starts_with GROUND

set half [expr {$m8_pitch / 2.0}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -spacing [expr {$half - $m8_width}] \
    -offset $half -starts_with GROUND

# M9 shapes may be at most 2 um wide, so each bump column gets a group of
# narrow straps centred on it instead of one wide strap.
set m9_step [expr {$m9_width + $m9_space}]
for {set k 0} {$k < $m9_straps} {incr k} {
    set offset [expr {$bump_x0 + ($k - ($m9_straps - 1) / 2.0) * $m9_step}]
    add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $period -spacing [expr {$bump_pitch - $m9_width}] \
        -offset $offset -starts_with GROUND
}

# The stacked vias down to the rails keep their cuts apart as the V6 spacing rule needs.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# M7 straps of the top grid land on the partitions' M6 supply pins.
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE -halo $bank_halo
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

# The grid generator leaves out a strap that it finds too close to another, without a message, so
# every bump column must be seen to hold all of its M9 straps.
set m9_centres {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend m9_centres $net_name [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        }
    }
}
set columns [expr {round(($die_width - 2 * $bump_x0) / $bump_pitch) + 1}]
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set net_name [expr {$column % 2 ? "VDD" : "VSS"}]
    set found 0
    foreach centre [lsort -unique -real [dict get $m9_centres $net_name]] {
        if {abs($centre - $x) <= $bump_pad / 2.0} {
            incr found
        }
    }
    if {$found != $m9_straps} {
        error "bump column at x = $x um has $found $net_name M9 straps under its pad, not $m9_straps; $net_name M9 straps lie at [lsort -unique -real [dict get $m9_centres $net_name]]"
    }
}
puts "M9: $m9_straps straps under each of $columns bump columns"
