proc environment {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

# LAYOUT
set def_file [environment CHECK_DEF]
if {![file readable $def_file]} {
  puts "FAIL input: no DEF at $def_file"
  exit 2
}
set design ""
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> design]} break
}
close $channel
if {$design ni {fdb_bank oregano_fdb}} {
  puts "FAIL input: $def_file holds design '$design', not fdb_bank or oregano_fdb"
  exit 2
}
set work [environment CHECK_WORK build/checks/$design]
file mkdir $work
set ::env(RESULTS) $work
source [environment CHECK_SETUP flow/$design/setup.tcl]

# Every threshold flavour is read, so that a cell of any flavour is counted.
read_lef $tech_lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
if {$design eq "oregano_fdb"} {
  if {![file readable $bank_lef]} {
    puts "FAIL input: no partition abstract at $bank_lef"
    exit 2
  }
  read_lef $bank_lef
}
if {[catch {read_def $def_file} message]} {
  puts "FAIL input: $def_file is not a readable DEF ($message)"
  exit 2
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
