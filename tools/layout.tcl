# Commands and options of the layout program that OpenROAD lacks, behind the
# names that the layout scripts use. run_pnr hands this file to every layout
# step in LAYOUT_PROCS.

# CLOCK TREE
# OpenROAD's builder has no skew bound; this one holds the tree to it.
proc build_clock_trees {root_buffer buffers max_skew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew
}

# REPAIR ON EXTRACTED WIRES
# Rounds of repair, incremental routing and extraction, each kept only if it
# helps. With a slew margin the round repairs slew and setup too, without
# one it repairs hold alone.
proc repair_extracted {hold_margin rules drc_report {slew_margin ""} {setup_margin 0}} {
  set common [list -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $drc_report]]
  if {$slew_margin eq ""} {
    repair_routed_timing -skip_design {*}$common
  } else {
    repair_routed_timing -setup_margin $setup_margin -design_args [list -slew_margin $slew_margin] {*}$common
  }
}

# EXTRACTION WITH VIA RESISTANCE
# The layout program's extraction leaves the cut layers' resistance out, with
# the technology's cut resistance set and with every option tried (README.rst,
# Layout hooks). OpenROAD extracts the stage's DEF in a session of its own by
# flow/common/extract.tcl, with the platform's via values, and the result is
# read back. Where the design has changed since the stage was written, the
# caller writes the DEF first.
proc extract_with_vias {def spef log} {
  file delete $spef
  exec -ignorestderr env -u LAYOUT_PROCS EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    openroad -exit -no_init -no_splash -threads 1 -log $log flow/common/extract.tcl > /dev/null
  if {![file isfile $spef]} {
    error "extraction with via resistance wrote no $spef (see $log)"
  }
  read_spef $spef
}
