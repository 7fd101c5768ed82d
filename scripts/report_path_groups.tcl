# ==============================================================================
# report_path_groups.tcl  Worst setup slack by unit and path group
# ==============================================================================

# Reads one layout at one corner (the slow one, where setup binds) and writes
# one line for each endpoint with its slack, unit and path group, as CSV:
#   endpoint,startpoint,group,unit,slack_ns
# scripts/path_groups.py turns one or two such files into the table.
#
# Environment:
#   PATH_LIBS    Liberty files of the corner, cells first
#   PATH_LEFS    technology LEF first, then the cells' and macros' LEFs
#   PATH_DEF     the layout (or PATH_ODB, a database of the layout tool)
#   PATH_SPEF    extracted parasitics; without it the wires are estimated
#                with the platform's layer RC (PATH_RC), from placement or
#                from global routes (PATH_ESTIMATE=global_routing)
#   PATH_SDC     the constraints, read in mode PATH_MODE
#   PATH_OUT     the CSV to write
#   PATH_IDEAL   1 to keep the clocks ideal (a layout without a clock tree)

foreach library $::env(PATH_LIBS) {
  read_liberty $library
}
if { [info exists ::env(PATH_ODB)] && $::env(PATH_ODB) ne "" } {
  read_db $::env(PATH_ODB)
} else {
  foreach lef $::env(PATH_LEFS) {
    read_lef $lef
  }
  read_def $::env(PATH_DEF)
}

set ideal [expr { [info exists ::env(PATH_IDEAL)] && $::env(PATH_IDEAL) == 1 }]
set ::SIGNOFF_MODE $::env(PATH_MODE)
set ::clock_tree_built [expr { !$ideal }]
source $::env(PATH_SDC)

if { [info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne "" } {
  read_spef $::env(PATH_SPEF)
} else {
  source $::env(PATH_RC)
  if { [info exists ::env(PATH_ESTIMATE)] && $::env(PATH_ESTIMATE) eq "global_routing" } {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# The unit is the first u_* instance below u_core, less its lane or bank
# number; fetch is split into its parts. Ports and top-level cells name
# themselves.
proc unit_of { name } {
  set path [split [string map {\\ {}} $name] ./]
  if { [lindex $path 0] ne "u_core" } {
    if { [llength $path] == 1 } {
      return (port)
    }
    return [regsub {_[0-9]+$} [lindex $path 0] {}]
  }
  set units [lsearch -all -inline -regexp [lrange $path 1 end-1] {^u_}]
  if { ![llength $units] } {
    return (core)
  }
  set unit [regsub {_[0-9]+$} [lindex $units 0] {}]
  if { $unit eq "u_fetch" && [llength $units] > 1 } {
    append unit . [lindex $units 1]
  }
  return $unit
}

# A pin of a macro (an SRAM) or of a port marks the memory and I/O groups.
proc kind_of { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  set name [get_property [get_property $pin instance] ref_name]
  if { [string match RM_IHPSG13_* $name] } {
    return mem
  }
  if { [string match *lgcp* $name] } {
    return gate
  }
  return reg
}

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 1e6 \
            -sort_by_slack]
if { ![llength $ends] } {
  error "report_path_groups: no timed paths"
}
set out [open $::env(PATH_OUT) w]
puts $out "endpoint,startpoint,group,unit,slack_ns"
set count 0
foreach path $ends {
  set end_pin   [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set slack     [get_property $path slack]
  if { $slack eq "" || $slack > 1e29 } {
    continue
  }
  set end_name   [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  set group "[kind_of $start_pin]2[kind_of $end_pin]"
  set unit [unit_of $end_name]
  if { $unit eq "(port)" } {
    set unit [unit_of $start_name]
  }
  puts $out [format "%s,%s,%s,%s,%.4f" $end_name $start_name $group $unit $slack]
  incr count
}
close $out
puts "report_path_groups: $count endpoints written to $::env(PATH_OUT)"
if { $count == 0 } {
  error "report_path_groups: no endpoint with a slack"
}
