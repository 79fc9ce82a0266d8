# Every pin is on the south edge, on M5. The broadcast inputs sit at the west end beside the
# pixel history, the lane sum at the east end beside the accumulator, and the clock in the
# middle, where its tree is shortest.
set ::pin_pitch 0.192
set ::pin_size {0.024 0.24}
set ::track_offset 0.012
set ::track_pitch 0.048

proc bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

proc place_pin_row {names x} {
  foreach name $names {
    set track [expr {round(($x - $::track_offset) / $::track_pitch)}]
    set center [expr {$::track_offset + $track * $::track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $center [expr {[lindex $::pin_size 1] / 2}]] \
      -pin_size $::pin_size
    set x [expr {$x + $::pin_pitch}]
  }
  return $x
}

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# broadcast and scan inputs, west end
set west [concat scan_en [bits scan_in*] rst band_enable cfg_write [bits cfg_address*] \
  [bits cfg_data*] [bits lane_index*] beat_valid beat_in_span beat_span_first beat_span_last \
  [bits beat_data*]]
place_pin_row $west 1.5

# clock, middle
place_pin_row clk [expr {$die_width / 2}]

# lane sum, east end, each input bit beside the output bit of the same weight
set east {}
foreach name [bits sum_in_*] {
  lappend east $name [string map {sum_in sum_out} $name]
}
lappend east {*}[bits scan_out*]
place_pin_row $east [expr {$die_width - 1.5 - [llength $east] * $::pin_pitch}]
