set block $::env(BLOCK)
set build $::env(BLOCK_BUILD)
set kit $::env(PLATFORM_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)

# Every scan flop feeds the next one directly, so hold repair pads most chain links and needs
# more than its default allowance of buffers.
set hold_buffer_percent 40

source flow/$block/setup.tcl

# options that only the layout tool in use knows, from its hook file
proc tool_options {command} {
  if {[info exists ::tool_options($command)]} {
    return $::tool_options($command)
  }
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# the macros of one master, by instance name with the escapes dropped
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [string map {\\ ""} [$inst getName]] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
}

# One corner a session keeps the views apart. Repairs load SS and FF together, where setup
# binds at the first and hold at the second.
proc read_timing {corners} {
  set ::corners [string tolower $corners]
  define_corners {*}$::corners
  foreach corner $corners {
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$corner)] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
  source $::kit/setRC.tcl
  foreach {layer resistance} $::power_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  apply_tool_settings tool_timing_settings
  set_dont_use $::env(DONT_USE)
}

# Any warning while the constraints are read stops the step: it stands for a name that
# matches nothing or a delay on a port of the wrong direction.
proc read_constraints {sdc} {
  tee -variable text [list read_sdc $sdc]
  set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $text]
  if {[llength $warnings]} {
    error "$sdc: [join $warnings {; }]"
  }
}

# The flow leaves the scan enable free, so that the shift paths get hold repair with the rest.
# Ports whose hold check the functional mode waives but the shift mode keeps get it back.
# Behind the tree the port budgets follow the mean clock arrival, which the constraints find
# once ::clock_tree_built is set.
proc read_flow_constraints {} {
  read_constraints $::sdc_func
  unset_case_analysis [get_ports scan_en]
  if {[llength $::shift_hold_ports]} {
    unset_path_exceptions -hold -from [get_ports $::shift_hold_ports]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# stages after the clock tree
set tree_stages {clock groute route eco final}

# settings that only the layout tool in use knows, from its hook file
proc apply_tool_settings {hook} {
  if {[info commands $hook] ne ""} {
    $hook
  }
}

proc load_stage {stage corners} {
  read_db $::build/$stage.odb
  apply_tool_settings tool_settings
  read_timing $corners
  set ::clock_tree_built [expr {$stage in $::tree_stages}]
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  write_verilog $::build/$stage.v
}

proc report_to {name script} {
  tee -file $::build/reports/$name -quiet [list uplevel #0 $script]
}

# The database and DEF are written before this, since extraction drops the router's patches.
# ASAP7 has one set of extraction rules, which serves every corner.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules {*}[tool_options extract_parasitics]
  write_spef $spef
  read_spef $spef
}
