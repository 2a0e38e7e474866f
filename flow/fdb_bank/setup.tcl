source flow/common/platform.tcl
source flow/common/report.tcl

# DESIGN
set design fdb_bank
set results $::env(RESULTS)
set netlist $results/synth.v
set sdc_file constraints/fdb_bank.func.sdc
set reports $results/reports
file mkdir $reports

# OUTLINE
# Die sides are multiples of the top's 10 um strap pitch. The core top is a
# multiple of 2.16 um (rows and M4 tracks), so the macro row ends flush with it
# and its pins stay on track.
set die_area {0 0 270 138}
set core_area {1.08 0.54 268.92 136.08}

# MACRO ROW
set sram_master fakeram_256x128
set log_sram_pattern {*log*}
set macro_grid 0.432           ;# sites and M5 tracks
set pin_channel 6.48           ;# between the pin edges of a facing pair
set macro_halo 1.0             ;# rows kept clear beside every macro
set channel_density 50         ;# percent, in the shared pin channels
set endcap_margin 0.6          ;# channel blockage to row end

# PINS
# South to north along the west edge, one group after the other.
set pin_groups {lk_* up_* lr_* ur_* lg_* clk rst_n scan_en scan_in* scan_out*}
set pin_layers {M4 M6}
set pin_margin 1.0

# ROUTING
# M1 holds the cell pins, so global routes start on M2.
set signal_layers M2-M6
set clock_layers M4-M6

# TAPS
set tap_master TAPCELL_ASAP7_75t_[primary_tag]
set tap_distance 25

# SCAN
# One clock, its chains on scan ports 0 up, and no synchronizer.
set scan_plan [list clk [package_value rtl/fdb_pkg.sv BANK_SCAN_CHAINS] 0]
set scan_chain_limit 400
set scan_sync_first {}

# PLACEMENT
set place_density 0.68
set place_setup_margin 15

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_[primary_tag]
set clock_buffers [list BUFx4_ASAP7_75t_[primary_tag] BUFx8_ASAP7_75t_[primary_tag] BUFx12_ASAP7_75t_[primary_tag]]
set clock_max_skew 30
set sram_clock_buffer BUFx8_ASAP7_75t_[primary_tag]  ;# one SRAM clock pin, 25 fF

# The SRAMs are clocked one tree level ahead of their neighbours, because
# their inputs need 50 ps of hold at every corner. At the registers' own depth
# the clock tree stage took 5,400 hold cells, one level ahead 3,200, and only
# the few deep paths into the write data lose setup.
set sram_clock_levels 2
set enable_port_buffer BUFx12f_ASAP7_75t_[primary_tag]

# REPAIR
# Setup is repaired to a margin at every stage from the tree on, so that the
# few picoseconds that extraction and sign-off move a path leave it above
# 10 ps.
set setup_margin 15

# Hold is repaired at the fast corner with room for what the top's flat
# timing takes from a partition's hold (4 to 6 ps).
set hold_margin 10
set slew_margin 15             ;# percent, for what extraction adds to the estimate
set shift_sdc_file constraints/fdb_bank.shift.sdc
