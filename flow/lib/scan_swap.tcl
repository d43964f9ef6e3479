set design_block [ord::get_db_block]
set database [ord::get_db]

if {[llength [$design_block getModInsts]] > 0} {
  error "scan_swap: the database is hierarchical, and the swap handles a flat netlist only"
}

# scan enable
set scan_enable_term [$design_block findBTerm scan_en]
if {$scan_enable_term eq "NULL"} {
  error "scan_swap: no port scan_en"
}
set scan_enable_net [$scan_enable_term getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $design_block scan_en]
  $scan_enable_term connect $scan_enable_net
}

# One tie holds every scan input low until the stitch after placement removes it.
if {![info exists ::scan_tie_cell]} {
  set ::scan_tie_cell {TIELOx1_ASAP7_75t_L L}
}
lassign $::scan_tie_cell tie_cell tie_port
set tie_master [$database findMaster $tie_cell]
if {$tie_master eq "NULL"} {
  error "scan_swap: no master $tie_cell"
}
if {[$design_block findInst scan_si_tie] ne "NULL"} {
  error "scan_swap: the flops were swapped before"
}
set tie_inst [odb::dbInst_create $design_block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $design_block scan_si_tie]
[$tie_inst findITerm $tie_port] connect $tie_net

# swap plain flops for scan flops of the same drive and Vt
set swapped [dict create]
set kept [list]
set refused [list]
foreach inst [$design_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no master SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set connections [dict create]
    foreach pin {D CLK QN} {
      dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    $inst rename "${name}__scan_swap"
    set scan_inst [odb::dbInst_create $design_block $scan_master $name]
    dict for {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    [$scan_inst findITerm SE] connect $scan_enable_net
    [$scan_inst findITerm SI] connect $tie_net
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
    dict incr swapped "$master_name -> [$scan_master getName]"
  } elseif {[string match DFFASRHQN* $master_name]} {
    lappend kept [$inst getName]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    if {![string match SDF* $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
  }
}

# report
set total 0
dict for {pair count} $swapped {
  puts [format "scan_swap: %6d  %s" $count $pair]
  incr total $count
}
puts [format "scan_swap: %6d  flops swapped" $total]
puts [format "scan_swap: %6d  asynchronous reset flops kept off the chains" [llength $kept]]
foreach name $kept {
  puts "scan_swap:           $name"
}
if {[llength $refused] > 0} {
  foreach item $refused {
    puts "scan_swap: no scan twin for $item"
  }
  error "scan_swap: [llength $refused] sequential cells have no scan twin"
}
if {$total == 0} {
  error "scan_swap: no flop was swapped"
}
