source $::env(FLOW_SETUP)

set stage $::env(STAGE)
set view_file [expr {[info exists ::env(VIEW_FILE)] ? $::env(VIEW_FILE) : ""}]

# Hand-off views come from a routed stage, so the clock tree is always built.
set ::clock_tree_built 1

switch $::env(VIEW) {
  lef {
    # ABSTRACT
    read_db $results/$stage.odb
    write_abstract_lef -bloat_occupied_layers $view_file
  }
  lib {
    # TIMING VIEW
    # The port drivers are left out of the constraints, as in the partition's
    # views, because the model would count the clock port's driver into every
    # arc. The level above gives its own drivers.
    set corner $::env(CORNER)
    rename set_driving_cell set_driving_cell_in_sdc
    proc set_driving_cell {args} {}
    read_stage $stage $corner
    rename set_driving_cell {}
    rename set_driving_cell_in_sdc set_driving_cell

    # The chip times both modes against this one view, so the scan enable is
    # left free and the scan inputs keep their arcs, as in the partition's.
    unset_case_analysis [get_ports -quiet scan_en]
    unset_path_exceptions -from [get_ports -quiet scan_in*]

    set_wire_rc -clock -layer M5
    extract_with_vias $results/$stage.def $::env(VIEW_SPEF) $::env(VIEW_LOG)
    write_timing_model -library_name ${design}_$corner $view_file
  }
  spef {
    # PARASITICS
    # One set of extraction rules serves every corner, so the layout is
    # extracted once, with the cut layers' resistance, and that result is
    # written as each corner's file.
    read_stage $stage $::env(CORNER)
    set files $::env(VIEW_FILES)
    extract_with_vias $results/$stage.def [lindex $files 0] $::env(VIEW_LOG)
    foreach file [lrange $files 1 end] {
      file copy -force [lindex $files 0] $file
    }
  }
  sdc {
    # CONSTRAINTS
    # Port delays are placed against the mean clock arrival of this layout,
    # which needs the built clock tree.
    if {$::env(MODE) eq "shift"} {
      set sdc_file $shift_sdc_file
    } elseif {$::env(MODE) ne "func"} {
      error "unknown mode $::env(MODE)"
    }
    read_stage $stage
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $view_file
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
