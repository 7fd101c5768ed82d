# ==============================================================================
# report_paths.tcl  Slack through the nets of the revision
# ==============================================================================

# One corner a session, with sign-off's parasitics and 5% OCV
foreach library $::env(PATH_LIBS) {
  read_liberty $library
}
read_db $::env(PATH_DB)
read_spef $::env(PATH_SPEF)

set ::SIGNOFF_MODE     $::env(PATH_MODE)
set ::clock_tree_built 1
source $::env(PATH_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set report [open $::env(PATH_REPORT) w]
puts $report [format "%-40s %10s %10s" net setup_ns hold_ns]

# Worst slack of the paths through any pin of the net
foreach name $::env(PATH_NETS) {
  set net [get_nets -quiet $name]
  if { $net eq "" } {
    puts $report [format "%-40s %10s %10s" $name absent absent]
    continue
  }
  set setup ""
  set hold  ""
  foreach pin [get_pins -quiet -of_objects $net] {
    set value [get_property $pin slack_max]
    if { $value ne "" && $value < 1e29 && ($setup eq "" || $value < $setup) } {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if { $value ne "" && $value < 1e29 && ($hold eq "" || $value < $hold) } {
      set hold $value
    }
  }
  set setup [expr { $setup eq "" ? "untimed" : [format %.3f $setup] }]
  set hold  [expr { $hold eq "" ? "untimed" : [format %.3f $hold] }]
  puts $report [format "%-40s %10s %10s" $name $setup $hold]
}

close $report
