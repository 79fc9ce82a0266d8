source [file join [file dirname [info script]] top_geometry.tcl]

set west {}
set east_stat {}
set east_lens {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {scan_in[19] scan_out[19]}} {
    lappend north $name
    continue
  }
  switch -glob -- $name {
    clk - rst_n - scan_en - test_mode - pix_* - pd_* {
      lappend west $name
    }
    stat_* {
      lappend east_stat $name
    }
    lens_* {
      lappend east_lens $name
    }
    reg_* - irq {
      lappend north $name
    }
    scan_in* {
      lappend west $name
    }
    scan_out* {
      lappend east_lens $name
    }
    default {
      error "port $name has no side"
    }
  }
}

proc span {low high} {
  return "[ord::dbu_to_microns $low]-[ord::dbu_to_microns $high]"
}

# west: pixels, phase detect, clock and test inputs
set_io_pin_constraint -pin_names $west -region left:[span [lindex $row_y 0] $array_top]

# east: statistics and lens between the SRAMs, in the gaps beside the two pin channels
set_io_pin_constraint -pin_names $east_stat \
  -region right:[span [expr {[lindex $sram_y 0] + $sram_height}] [lindex $sram_y 1]]
set_io_pin_constraint -pin_names $east_lens \
  -region right:[span [expr {[lindex $sram_y 2] + $sram_height}] [lindex $sram_y 3]]

# north: register port
set_io_pin_constraint -pin_names $north -region top:[span [lindex $column_x 1] [lindex $column_x 3]]
