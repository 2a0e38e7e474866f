source $::env(FLOW_SETUP)

set stage $::env(STAGE)
set views $results/views
file mkdir $views

switch $::env(VIEW) {
  lef {
    # ABSTRACT
    # Written beside the final view, which the level's rules may derive from it.
    read_db $results/$stage.odb
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  }
  lib {
    # TIMING VIEW
    # The port drivers stay out of the view, since the model would count the
    # clock port's driver into every arc. The top gives its own drivers.
    set corner $::env(CORNER)
    set ::clock_tree_built $::env(CLOCK_TREE)
    rename set_driving_cell set_driving_cell_in_sdc
    proc set_driving_cell {args} {}
    read_stage $stage $corner
    rename set_driving_cell {}
    rename set_driving_cell_in_sdc set_driving_cell

    # The level above times both modes against this one view, so the scan
    # enable is left free and the scan inputs keep their paths. From the
    # functional constraints alone the view had no arcs on scan_in, and the
    # top's shift mode left every scan path into the partition untimed.
    unset_case_analysis [get_ports -quiet scan_en]
    unset_path_exceptions -from [get_ports -quiet scan_in*]

    if {$::clock_tree_built} {
      set_wire_rc -clock -layer M5
    }
    if {$::env(ROUTED)} {
      # With the cut layers' resistance, as in the level's routed timing
      extract_with_vias $results/$stage.def $results/${stage}_lib_$corner.spef $results/logs/lib_${corner}_extract.log
    } else {
      estimate_parasitics -placement
    }
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
