# ==============================================================================
# report_place.tcl  Cells by unit and slack of the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

# A unit is the first instance below u_core on a cell's path, less its lane
# or bank number, and the fetch unit is split into its parts. Gates lost their
# names in the flat netlist, so a gate counts to the unit of a cell that it
# drives, found back from the named registers and wrapper cells.
set unknown {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set name [$inst getName]
  set path [split [string map {\\ {}} $name] .]
  set units [lsearch -all -inline -regexp [lrange $path 1 end-1] {^u_}]
  if { [lindex $path 0] eq "u_core" && [llength $units] } {
    set unit [regsub {_[0-9]+$} [lindex $units 0] {}]
    if { $unit eq "u_fetch" && [llength $units] > 1 } {
      append unit . [lindex $units 1]
    }
    set unit_of($name) $unit
  } elseif { [lindex $path 0] eq "u_core" && [llength $path] > 2 } {
    set unit_of($name) (core)
  } elseif { [string match scan_* $name] } {
    set unit_of($name) (scan)
  } elseif { [regexp {^u_pad_} $name] } {
    set unit_of($name) (pads)
  } else {
    lappend unknown $inst
  }
}
for { set pass 0 } { $pass < 64 && [llength $unknown] } { incr pass } {
  set left {}
  foreach inst $unknown {
    set found ""
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [[$load getInst] getName]
        if { [info exists unit_of($other)] && $unit_of($other) ne "(pads)" } {
          set found $unit_of($other)
          break
        }
      }
    }
    if { $found eq "" } {
      lappend left $inst
    } else {
      set unit_of([$inst getName]) $found
    }
  }
  if { [llength $left] == [llength $unknown] } {
    break
  }
  set unknown $left
}
foreach inst $unknown {
  set unit_of([$inst getName]) (other)
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  set unit $unit_of([$inst getName])
  if { ![info exists cells($unit)] } {
    set cells($unit) 0
    set areas($unit) 0.0
  }
  incr cells($unit)
  set areas($unit) [expr { $areas($unit) + [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
}
set total_cells 0
set total_area  0.0
puts [format "%-24s %8s %12s" unit cells "area (um2)"]
foreach unit [lsort [array names cells]] {
  puts [format "%-24s %8d %12.1f" $unit $cells($unit) $areas($unit)]
  incr total_cells $cells($unit)
  set total_area [expr { $total_area + $areas($unit) }]
}
puts [format "%-24s %8d %12.1f" total $total_cells $total_area]
puts ""

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one; the figures are the
# worst over both.
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -digits 3
