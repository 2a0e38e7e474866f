# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps across the rails and over the SRAM row, M6
# straps as the supply pins that the top's M7 straps reach. Each strap pair
# takes under a tenth of its layer's tracks, which leaves M5 and M6 to the
# buses that cross the SRAM row.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# PIN CHANNEL STRAPS
# The 5.4 um pattern can leave a channel's rails fed by one strap of a net at
# its far end, and the SRAM clock buffers at the channel tops then drop too
# much on the top rail. Every channel gets a strap pair over its rows near each
# end, unless a regular pair already lies there. A pair is kept 0.3 um inside
# the rows, where the rails can take its vias, and 0.6 um from any regular one,
# since the grid generator drops straps that crowd another.
set strap_pitch 5.4
set strap_offset 0.3
set pair_width 0.312
set end_window 1.2
set core_west [expr {[$core xMin] / double($dbu)}]
for {set position 1} {$position < [llength $srams] - 1} {incr position 2} {
  set rows_west [expr {$sram_x($position) + $sram_width + $macro_halo + 0.3}]
  set rows_east [expr {$sram_x([expr {$position + 1}]) - $macro_halo - 0.3 - $pair_width}]
  set regular {}
  for {set x [expr {$core_west + $strap_offset}]} {$x < $rows_east + 1} {set x [expr {$x + $strap_pitch}]} {
    if {$x > $rows_west - 1} {
      lappend regular $x
    }
  }
  foreach {low high step} [list $rows_west [expr {$rows_west + $end_window}] 0.048 \
      $rows_east [expr {$rows_east - $end_window}] -0.048] {
    set served 0
    foreach x $regular {
      if {$x >= min($low, $high) - 1e-6 && $x <= max($low, $high) + 1e-6} {
        set served 1
      }
    }
    if {$served} continue
    set chosen {}
    for {set x $low} {$step > 0 ? $x <= $high : $x >= $high} {set x [expr {$x + $step}]} {
      set clear 1
      foreach other $regular {
        if {abs($other - $x) < 0.6} {
          set clear 0
        }
      }
      if {$clear} {
        set chosen $x
        break
      }
    }
    if {$chosen eq ""} {
      error "pin channel $position: no room for a strap pair between [format %.3f $low] and [format %.3f $high] um"
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
      -offset [expr {$chosen - $core_west}] -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The M5 straps that cross an SRAM land on its M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
