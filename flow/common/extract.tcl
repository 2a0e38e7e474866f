source $::env(FLOW_SETUP)

# EXTRACTION WITH VIA RESISTANCE
# A routed stage's wires extracted with the platform's resistance of every
# cut layer, which the layout program's own extraction leaves out (the tools'
# notes say where). Read from the stage's DEF, with a level's partitions by
# their abstract, and written as one SPEF that a layout session reads back.
read_platform_lefs
if {[info exists bank_lef]} {
  read_lef $bank_lef
}
read_def $::env(EXTRACT_DEF)
# The slow corner's libraries give the units in which the wire values are written.
read_platform_libs slow
set_platform_rc
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
