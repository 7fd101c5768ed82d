# ==============================================================================
# report_bist_clock.tcl  Macro read paths against the BIST clock pins
# ==============================================================================

# The kit's SRAM Liberty has no arc from a BIST clock pin to the read data,
# so in the bist mode every read is timed from the functional clock pin. The
# report gives both clocks' arrivals and the read paths' slacks, from which
# scripts/report_bist_clock.py works out the slacks from the BIST clock.
set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

set ::SIGNOFF_MODE bist
set ::clock_tree_built 1
source $::env(VIEW_SDC)

file delete -force $::env(REPORT_FILE)
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  foreach port {A B} {
    if { [llength [get_pins -quiet $name/${port}_BIST_CLK]] == 0 } {
      continue
    }
    foreach {label pins delay} [list \
        read_setup   $name/${port}_DOUT*      max \
        read_hold    $name/${port}_DOUT*      min \
        bist_early   $name/${port}_BIST_ADDR* max \
        bist_late    $name/${port}_BIST_ADDR* min] {
      set direction [expr { [string match read_* $label] ? "-from" : "-to" }]
      set report [open $::env(REPORT_FILE) a]
      puts $report "=== $name $port $label"
      close $report
      sta::redirect_file_append_begin $::env(REPORT_FILE)
      report_checks $direction [get_pins $pins] -path_delay $delay \
        -format full_clock_expanded -digits 4
      sta::redirect_file_end
    }
  }
}
