source flow/common/platform.tcl
source flow/common/report.tcl

# DESIGN
set design oregano_fdb
set results $::env(RESULTS)
set netlist $results/synth.v
set sdc_file constraints/oregano_fdb.func.sdc
set reports $results/reports
file mkdir $reports

# PARTITION VIEWS
# The abstract comes from the partition's own build. Without its slow view the partition is a black box
# in timing, and paths into and out of it are not timed.
set bank_master fdb_bank
set bank_lef [expr {[info exists ::env(BANK_LEF)] ? $::env(BANK_LEF) : "build/fdb_bank/views/fdb_bank.lef"}]
set bank_slow_lib [expr {[info exists ::env(BANK_LIB)] ? $::env(BANK_LIB) : ""}]

# OUTLINE
# Two columns of four partitions about a central spine. The die is fixed, and the floorplan derives the
# spine and the channels from the partition's abstract. Every size is in microns.
set die_width 720.0
set die_height 600.0
set edge_channel 5.0
set row_channel 12.0
set max_channel 12.0
set bank_columns {west MY east R0}
set bank_rows {1 {u_bank_a0 u_bank_a1} 2 {u_bank_a2 u_bank_a3} 3 {u_bank_b0 u_bank_b1} 4 {u_bank_b2 u_bank_b3}}
set bank_halo 2.0
set min_row_piece 20.0
set port_register_width 40.0   ;# west end of a pin window kept for the port registers

# Row origins snap to 0.192 um, the common multiple of the M4 and M6 track pitches, so that the
# partitions' edge pins land on the top's tracks.
set origin_grid 0.192

# BUMPS AND GRID
# Bump columns alternate VSS and VDD from the west edge, the first and last equally far from the die
# edges, so the column on the centre line carries VDD.
set bump_pitch 50.0
set bump_x0 10.0
set bump_y0 25.0
set bump_pad 16.0
set supply_volts 0.70
set m7_width 0.288
set m7_pitch 5.0
# The VDD strap that falls on the west and east die edges cannot be drawn, so the rails there are fed from
# a full strap pitch away. The routed top's cells are moved at least half a pitch from those edges.
set edge_keepout [expr {$m7_pitch / 2.0}]
set m8_width 1.5               ;# the widest that keeps the 1 um wide-metal spacing at this pitch
set m8_pitch 5.0
set m9_width 2.0               ;# the widest M9 shape the design rules allow
set m9_space 2.08              ;# the grid generator drops a strap closer than its own width to another
set m9_straps 4                ;# straps per bump column, 8 um of metal, all under the 16 um pad

# PINS
# West windows lie in the channel between the two named rows of the west column.
set pin_table flow/oregano_fdb/pin_order.txt
set west_windows {source {1 2} destination {3 4}}
set west_pin_step 0.08
set south_pin_step 0.24
set south_group_gap 2.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# ROWS AND TAPS
set tap_master TAPCELL_ASAP7_75t_[primary_tag]
set tap_distance 25
set site asap7sc7p5t

# SCAN
# The top's own chains follow the partitions' chains on the scan ports, core chains first, then ring
# chains. No chain may end on the first stage of a synchronizer.
set bank_chains [expr {8 * [package_value rtl/fdb_pkg.sv BANK_SCAN_CHAINS]}]
set core_chains [package_value rtl/fdb_pkg.sv CORE_SCAN_CHAINS]
set ring_chains [package_value rtl/fdb_pkg.sv RING_SCAN_CHAINS]
set scan_plan [list clk $core_chains $bank_chains ring_clk $ring_chains [expr {$bank_chains + $core_chains}]]
set scan_chain_limit 400
set scan_sync_first {*sync_stage1*}

# PLACEMENT
set place_density 0.60
set max_wire_length 60

# UNIT PLACES
# Each band is centred at a fraction of the die height, spans a share of the spine's width and is sized for
# the density below. It takes the registers of the listed instance paths, where unit@clock takes only that
# clock's registers and !unit keeps a path out, and a register goes to the first band that lists it.
# Each copy's dispatch and merge sit at the middle of its half, on the west side of the spine where its
# buses leave the channel. The ring node sits at the south end beside its pins. The crossing FIFOs are read
# or written by the core every cycle, so they stay with the core logic. The control units get no band: a
# fence around them cut their many connections at its edges and overflowed global routing there, and they
# settle about the centre on their own.
set unit_density 1.0
set min_band_height 10.0
set unit_bands {
    copy_a   {0.75 {0.0 0.5} {u_dispatch_a u_merge_a}}
    copy_b   {0.25 {0.0 0.5} {u_dispatch_b u_merge_b}}
    ring     {0.00 {0.0 1.0} {!u_ring.u_*_fifo u_ring@ring_clk u_rst_ring}}
}

# WIRE VALUES
# M8 and M9 carry only the supply straps, and the platform gives them no resistance, which stops any drop
# analysis of the grid. They take the extraction rules' values.
proc set_platform_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# READING A STAGE
# A saved stage is read with the partition's view of the same corner, where one is given, so that the
# paths across the partition edges are timed.
proc block_libs {corner} {
    global bank_slow_lib
    if {$bank_slow_lib eq ""} {
        return {}
    }
    return [list [string map [list _slow.lib _$corner.lib] $bank_slow_lib]]
}

proc read_stage {stage {corner slow}} {
    global results sdc_file
    read_platform_libs $corner
    foreach lib [block_libs $corner] {
        read_liberty $lib
    }
    read_db $results/$stage.odb
    read_sdc $sdc_file
    set_platform_rc
}

# CLOCK TREE
# The port registers must lie within 30 ps of their mean arrival, so the tree is held to that skew.
set clock_root_buffer BUFx12_ASAP7_75t_[primary_tag]
set clock_buffers [list BUFx4_ASAP7_75t_[primary_tag] BUFx8_ASAP7_75t_[primary_tag] BUFx12_ASAP7_75t_[primary_tag]]
set clock_max_skew 30

# REPAIR
# Setup is repaired to a margin at every stage from the tree on, so that the
# few picoseconds that extraction, flat timing and sign-off move a path leave
# it above 10 ps.
set setup_margin 15

# Hold is repaired at the fast corner with a margin for what flat timing takes from the views.
set hold_margin 10
set route_hold_margin -1       ;# below zero, ends that meet hold are not padded
set eco_hold_margin 3
set slew_margin 15             ;# percent, for what extraction adds to the estimate
set shift_sdc_file constraints/oregano_fdb.shift.sdc
