# A grid step of 0.432 um is a whole number of M5 tracks (0.048) and of sites (0.054), so
# every copy of the partition has its pins on track and the strip rows stay whole.
set grid_step 0.432
set strip_top [snap_up $strip_height 2.16]

set partitions [macros_of hagg_bucket]
set banks [macros_of fakeregfile_128x64]
lassign [size_of [lindex $partitions 0 1]] partition_width partition_height
lassign [size_of [lindex $banks 0 1]] bank_width bank_height

# partitions in one row on the strip, u_bucket0 to u_bucket3 from west to east
set partition_x {}
set x [snap_up $west_channel $grid_step]
foreach entry $partitions {
  lappend partition_x $x
  set x [snap_down [expr {$x + $partition_width + $channel}] $grid_step]
}
set notch_x $x
set die_top [snap_up [expr {$strip_top + $partition_height + $edge_channel}] 2.16]

# under the notch: the output stage, then the spill buffer in four pairs, each pair's pins
# facing across a channel
set pair_width [snap_up [expr {2 * $bank_width + $spill_channel}] $grid_step]
set spill_x [snap_up [expr {$notch_x + $output_stage_width}] $grid_step]
set die_right [snap_up [expr {$spill_x + 4 * $pair_width + $edge_channel}] $grid_step]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, notch from x %.3f y %.3f" \
  $partition_width $partition_height $die_right $die_top $notch_x $strip_top]

set m $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_right 0 $die_right $strip_top $notch_x $strip_top $notch_x $die_top 0 $die_top] \
  -core_area [list $m $m [expr {$die_right - $m}] $m [expr {$die_right - $m}] [expr {$strip_top - $m}] \
    [expr {$notch_x - $m}] [expr {$strip_top - $m}] [expr {$notch_x - $m}] [expr {$die_top - $m}] $m [expr {$die_top - $m}]]
source $kit/openRoad/make_tracks.tcl

foreach entry $partitions x $partition_x {
  place_macro -macro_name [[lindex $entry 1] getName] -location [list $x $strip_top] -orientation R0 -exact
}

# The banks stand against the notch so that the output stage keeps the band below them.
# The unmirrored bank of a pair stands half an M5 pitch off the track grid. On the grid an M5
# track crosses each of its small M4 pins, and a via there breaks the spacing to the macro's
# M4 obstruction 0.076 um away; off it the pins are reached along M4 from the channel.
set bank_y [snap_down [expr {$strip_top - $m - $bank_height}] 0.048]
foreach {left right} $banks pair {0 1 2 3} {
  set left_x [expr {$spill_x + $pair * $pair_width}]
  set right_x [expr {[snap_up [expr {$left_x + $bank_width + $spill_channel}] 0.048] + 0.024}]
  place_macro -macro_name [[lindex $left 1] getName] -location [list $left_x $bank_y] -orientation MY -exact
  place_macro -macro_name [[lindex $right 1] getName] -location [list $right_x $bank_y] -orientation R0 -exact
}

# The channels around the partitions carry wires only: rows stop at the strip, so the top's
# cells, taps and buffers all stay in it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach row [[ord::get_db_block] getRows] {
  if {[lindex [$row getOrigin] 1] >= round(($strip_top - $m) * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# pins: tuples, register port, secondary clock and resets at the strip's west end, partials
# on the south edge under the output stage, core_clk under the middle of the row, the scan
# ports of the chains through each partition under it and the other scan ports at the west
set west_ports [get_ports {in_* reg_* cfg_clk core_rst_n cfg_rst_n}]
set_io_pin_constraint -pin_names $west_ports -region [format "left:%.3f-%.3f" [expr {$m + 1}] [expr {$strip_top - 2}]]
set_io_pin_constraint -pin_names [get_ports {out_*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$notch_x - 10}] [expr {$spill_x + 10}]]
set middle [expr {$notch_x / 2}]
set_io_pin_constraint -pin_names [get_ports core_clk] -region [format "bottom:%.3f-%.3f" [expr {$middle - 2}] [expr {$middle + 2}]]
set chain 0
foreach x $partition_x {
  set ports {}
  for {set bit $chain} {$bit < $chain + 4} {incr bit} {
    lappend ports [get_ports "scan_in\[$bit\]"] [get_ports "scan_out\[$bit\]"]
  }
  set_io_pin_constraint -pin_names $ports -region [format "bottom:%.3f-%.3f" [expr {$x + 10}] [expr {$x + 30}]]
  incr chain 4
}
set west_scan_ports [get_ports {scan_en scan_mode}]
for {set bit $chain} {$bit < 32} {incr bit} {
  lappend west_scan_ports [get_ports "scan_in\[$bit\]"] [get_ports "scan_out\[$bit\]"]
}
set_io_pin_constraint -pin_names $west_scan_ports -region [format "bottom:%.3f-%.3f" 5 30]
set pin_edges {-exclude top:* -exclude right:*}
