set project [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
cd $project

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set reports [setting FLAT_REPORTS build/checks/flat_timing]
file mkdir $reports
set modes {func shift}
set corners {SS FF}

# One session for each mode and corner, so that no corner's clock latency mixes into another's.
if {![info exists ::env(FLAT_SESSION)]} {
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(FLAT_SESSION) "$mode $corner"
      set log $reports/${mode}_$corner.log
      file delete -force $reports/${mode}_$corner.result
      set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads 4 -exit $script >& $log}]
      set text [read [set stream [open $log]]]
      close $stream
      set faults {}
      foreach line [split $text \n] {
        set empty_box [regexp {neither a module nor a library cell} $line]
        set physical [regexp {: (TAPCELL|FILLER|DECAP)\w* is neither} $line]
        set tool_error [regexp {\[ERROR|^Error:} $line]
        set spef [regexp -nocase {warning.*spef|spef.*warning} $line]
        if {($empty_box && !$physical) || $tool_error || $spef} {
          lappend faults $line
        }
      }
      if {$status || [llength $faults] || ![file exists $reports/${mode}_$corner.result]} {
        lappend failed "$mode $corner: session failed, see $log: [lindex $faults 0]"
      }
    }
  }
  unset ::env(FLAT_SESSION)

  set columns "%-6s %-6s %10s %12s %10s %12s  %s"
  puts [format $columns mode corner "setup wns" "setup tns" "hold wns" "hold tns" parasitics]
  foreach mode $modes {
    foreach corner $corners {
      set result $reports/${mode}_$corner.result
      if {![file exists $result]} {
        continue
      }
      set stream [open $result]
      lassign [split [string trim [read $stream]] \t] setup_wns setup_tns hold_wns hold_tns source
      close $stream
      puts [format $columns $mode $corner [format %.1f $setup_wns] [format %.1f $setup_tns] \
        [format %.1f $hold_wns] [format %.1f $hold_tns] $source]
      if {$setup_wns < 0 || $hold_wns < 0} {
        lappend failed "$mode $corner: negative slack"
      }
    }
  }
  puts "times in ps, reports in $reports"
  if {[llength $failed]} {
    puts "flat_timing: FAIL, [join $failed {; }]"
    exit 1
  }
  puts "flat_timing: PASS, [llength $modes] modes at [llength $corners] corners"
  exit 0
}

lassign $::env(FLAT_SESSION) mode corner

# libraries of the corner
set kit build/kit/asap7/lib/NLDM
set libraries [glob -nocomplain $kit/asap7sc7p5t_*_nldm_2*.lib*]
set libraries [lsearch -all -inline -glob $libraries *_${corner}_nldm_*]
if {[llength $libraries] == 0} {
  error "flat_timing: no $corner cell library in $kit, run the kit set-up first"
}
foreach library $libraries {
  read_liberty $library
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $kit/$macro.lib
}

# both levels' final netlists, linked flat
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/hagg/layout/final.v]
set partition_netlist [setting FLAT_PARTITION_NETLIST build/signoff/hagg_bucket/layout/final.v]
read_verilog $partition_netlist
read_verilog $top_netlist
link_design hagg

# parasitics of each level
# A level given as "none" has no wire parasitics, which only a trial before routing may use.
set top_spef [setting FLAT_TOP_SPEF_$corner build/signoff/hagg/parasitics/$corner.spef]
set partition_spef [setting FLAT_PARTITION_SPEF_$corner build/signoff/hagg_bucket/parasitics/$corner.spef]
set source {}
if {$top_spef eq "none"} {
  lappend source "top none"
} else {
  read_spef $top_spef
  lappend source "top [file tail $top_spef]"
}
if {$partition_spef eq "none"} {
  lappend source "partitions none"
} else {
  foreach index {0 1 2 3} {
    read_spef -path u_bucket$index $partition_spef
  }
  lappend source "partitions [file tail $partition_spef]"
}

# Clocks are propagated through the built trees. FLAT_IDEAL_CLOCKS=1 keeps them ideal for a
# trial on netlists that have no tree yet.
set ideal [setting FLAT_IDEAL_CLOCKS 0]
set ::clock_tree_built [expr {!$ideal}]
read_sdc [setting FLAT_CONSTRAINTS constraints/hagg]_$mode.sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
} else {
  lappend source "ideal clocks"
}

# slack
set figures {}
foreach {command side} {report_worst_slack -max report_tns -max report_worst_slack -min report_tns -min} {
  with_output_to_variable output [list $command $side -digits 1]
  if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $output] -> value]} {
    error "flat_timing: cannot read '$command $side': $output"
  }
  lappend figures $value
}

# worst paths
set paths $reports/${mode}_$corner.paths
with_output_to_variable text {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1}
set stream [open $paths w]
puts $stream $text
with_output_to_variable text {report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1}
puts $stream $text
close $stream

set stream [open $reports/${mode}_$corner.result w]
puts $stream [join [concat $figures [list [join $source {, }]]] \t]
close $stream
puts "flat_timing: $mode $corner [join $figures { }]"
