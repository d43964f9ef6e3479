set row_height 0.27
set site_width 0.054
set track 0.048

# macros by master and hierarchy: u_table.g_way[N].u_key, .u_accumulator and u_table.u_valid
set key {}
set accumulator {}
foreach entry [macros_of fakeram_256x64] {
  lassign $entry name inst
  if {![regexp {g_way\[(\d+)\]\.u_(key|accumulator)\.} $name -> way role]} {
    error "floorplan: $name is neither a key nor an accumulator macro"
  }
  dict set $role $way $inst
}
set valid [lindex [macros_of fakeram7_256x32] 0 1]
lassign [size_of [dict get $key 0]] ram_width ram_height
lassign [size_of $valid] valid_width

# core width: two ways and the valid macro behind its own channel in the first row
# Macros that abut break the spacing of their own M4 obstructions, so neighbours stand a few
# tracks apart.
set way_width [snap_up [expr {2 * $ram_width + $pin_channel + $macro_gap}] $track]
set core_width [snap_up [expr {2 * $way_width + $valid_channel + $valid_width}] $site_width]

# core height: two macro rows, then a logic band for the placement utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  lassign [size_of $inst] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set needed_height [expr {($macro_area + $cell_area / $utilization) / $core_width}]
set least_height [expr {2 * $ram_height + 4 * $macro_halo}]
set core_height [snap_up [expr {max($needed_height, $least_height)}] $row_height]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit/openRoad/make_tracks.tcl

# macro rows along the north edge
# Each key macro is mirrored so that its pins face its accumulator across the pin channel.
# The first row holds ways 0 and 1 and the valid macro, the second ways 2 and 3, each way
# under the one above it, so that first-row read data crosses the second row on M5.
set first_row_y [snap_down [expr {$core_y1 - $ram_height}] $track]
set second_row_y [expr {$first_row_y - $ram_height - $macro_gap}]
foreach way {0 1 2 3} {
  set y [expr {$way < 2 ? $first_row_y : $second_row_y}]
  set key_x [snap_up [expr {$core_x0 + ($way % 2) * $way_width}] $track]
  set accumulator_x [snap_up [expr {$key_x + $ram_width + $pin_channel}] $track]
  place_macro -macro_name [[dict get $key $way] getName] -location [list $key_x $y] -orientation MY -exact
  place_macro -macro_name [[dict get $accumulator $way] getName] -location [list $accumulator_x $y] -orientation R0 -exact
}
# The grid's M5 straps are joined to the macro's M4 supply bars by vias under each strap. Near
# the pin edge those vias break the M4 spacing to the pins, so the pin edge keeps 0.5 um from
# every strap, and the macro moves west off the core's edge until it does.
set valid_x [snap_down [expr {$core_x1 - $valid_width}] $track]
proc strap_distance {x} {
  set distance inf
  foreach offset $::m5_strap_offsets {
    set phase [expr {fmod($x - $::core_x0 - $offset, $::m5_strap_pitch)}]
    set distance [expr {min($distance, $phase, $::m5_strap_pitch - $phase)}]
  }
  return $distance
}
while {[strap_distance $valid_x] < 0.5} {
  set valid_x [expr {$valid_x - $track}]
}
place_macro -macro_name [$valid getName] -location [list $valid_x $first_row_y] -orientation R0 -exact

# signal pins on the south edge, one stretch per interface, west to east
set groups [list \
  link [get_ports {lk_*}] \
  control [get_ports {core_clk rst_n scan_*}] \
  sweep [get_ports {sw_*}] \
  partial [get_ports {pq_*}] \
  status [get_ports {st_*}]]
set pin_count 0
foreach {name ports} $groups {
  incr pin_count [llength $ports]
}
set edge_start [expr {$core_x0 + 1.0}]
set edge_length [expr {$core_width - 2.0}]
foreach {name ports} $groups {
  set length [expr {$edge_length * [llength $ports] / $pin_count}]
  set_io_pin_constraint -pin_names $ports \
    -region [format "bottom:%.3f-%.3f" $edge_start [expr {$edge_start + $length}]]
  set edge_start [expr {$edge_start + $length}]
}
set pin_edges {-exclude top:* -exclude left:* -exclude right:*}
