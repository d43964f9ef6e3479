source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage place {SS FF}
read_flow_constraints

# Each pin is taken off its clock net, and remembered with the register clock pins that
# shared that net, so that it can join the same clock again below the tree. Clock gates sit
# near the root of the tree and are no guide to a register's arrival.
proc detach_clock_pins {master_pins} {
  set detached {}
  foreach {master pin} $master_pins {
    foreach entry [macros_of $master] {
      set iterm [[lindex $entry 1] findITerm $pin]
      set net [$iterm getNet]
      set peers {}
      foreach peer [$net getITerms] {
        set peer_master [[$peer getInst] getMaster]
        if {[$peer_master isSequential] && ![$peer_master isBlock]
            && ![string match ICG* [$peer_master getName]]} {
          lappend peers $peer
        }
      }
      $iterm disconnect
      lappend detached [list $iterm $net $peers]
    }
  }
  return $detached
}

# the net that feeds the buffer which drives this one, or the net itself at the root
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $net
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return $net
}

# Each pin hangs on the tree beside the nearest register that shared its net, through a buffer
# of its own, since an SRAM clock pin and its wire are far heavier than a flop's. The buffer
# is fed one level above that register's leaf, so that it stands in for the leaf buffer.
# A pin whose net no register shared goes back on that net.
proc attach_to_register_tree {detached buffer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach entry $detached {
    lassign $entry iterm net peers
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best ""
    foreach peer $peers {
      lassign [lrange [$peer getAvgXY] 1 2] peer_x peer_y
      set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set net [parent_net [$peer getNet]]
      }
    }
    $iterm connect $net
    if {[llength $peers]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_$index -net_name sram_clock_$index
      incr index
    }
    puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$net getName]"
  }
}

source flow/$block/clock.tcl

# Clock wires are estimated on M5, where the tree is routed, instead of the platform's
# average, which is far more resistive.
set_wire_rc -clock -layer M5

# The SRAM clock pins are left out of the build and then hung on the register tree, so that
# they are not balanced on a macro tree of their own, far from the flops that they talk to.
set detached [detach_clock_pins $sram_clock_pins]
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_size $cluster_size {*}[tool_options clock_tree_synthesis]
attach_to_register_tree $detached $sram_buffer
detailed_placement

set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage clock
report_to clock_skew.rpt {
  foreach corner $::corners {
    report_clock_skew -scenes $corner -digits 1
  }
  report_clock_latency -digits 1
}
source flow/lib/timing_report.tcl
save_stage clock
