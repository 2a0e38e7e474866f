# INPUT PORT BUFFERS
# Every input port whose net still reaches logic, or more than one pin, gets a
# buffer of its own, so that no port meets logic directly. The clock ports
# named in skip feed their trees' root buffers and are left alone. Returns
# the new buffers' names, as read back from each port's net, since the
# buffer inserter appends a number to the name that it is given.
proc buffer_logic_ports {buffer_cell skip} {
  set block [ord::get_db_block]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $skip} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set base [string trimright [regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _] _]
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name ${base}_port -net_name ${base}_port_out
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      error "port [$bterm getName] drives [llength $loads] pins after its buffer was inserted"
    }
    lappend added [[[lindex $loads 0] getInst] getName]
  }
  return $added
}
