source flow/common.tcl

set mode $::env(CHECK_MODE)
read_libraries
read_db $build/$::env(CHECK_STAGE).odb
set_parasitic_estimates

# every warning while the constraints are read is an error here
utl::teeStringBegin
switch $mode {
  flow {
    read_constraints
  }
  func {
    source $::env(FUNC_SDC)
  }
  shift {
    source $::env(SHIFT_SDC)
  }
  default {
    error "ci_checks: unknown mode $mode"
  }
}
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline {\[(?:WARNING|ERROR) [^\n]*} $sdc_log]
estimate_parasitics -placement

set failures {}
if {[llength $sdc_warnings]} {
  lappend failures "[llength $sdc_warnings] warnings while reading the constraints: [lrange $sdc_warnings 0 2]"
}

# unconstrained endpoints and other setup problems
set file $reports/ci_check_setup_$mode.txt
# the flow's own mode lets both clocks through the mux, so only the signoff modes are held to one clock a pin
if {$mode eq "flow"} {
  check_setup -verbose -unconstrained_endpoints -loops -generated_clocks > $file
} else {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $file
}
set handle [open $file]
set setup_report [string trim [read $handle]]
close $handle
if {$setup_report ne ""} {
  lappend failures "check_setup: [lindex [split $setup_report \n] 0] (see $file)"
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/ci_paths_$mode.txt

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "ci_checks %s: setup WNS %.1f ps, %d constraint warnings, check_setup %s" $mode $wns \
  [llength $sdc_warnings] [expr {$setup_report eq "" ? "clean" : "not clean"}]]
foreach failure $failures {
  puts "ci_checks $mode: FAIL $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
