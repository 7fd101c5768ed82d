# ==============================================================================
# eco.tcl  Clock slew and hold repair on the routed layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# The platform's rules read clock slews about a sixth under sign-off's maximum
# wires, hence the slew target.
# Its worst slacks are port paths: this extraction counts the bond pads'
# metal into the port nets (1.9 pF on clk_core, 1.6 pF beside the board load
# on irq), which sign-off leaves out. Only the SRAM pins' figures are used.
set clock_slew_target 0.45
# Own extraction reads SRAM hold up to 61 ps over sign-off, and a neighbour's delay cell took 40 ps more.
set hold_margin       0.11
set clock_buffer      sg13g2_buf_8
set hold_buffer       sg13g2_dlygate4sd3_1

define_process_corner -ext_model_index 0 X

proc extract {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# The ECO judges each sign-off mode in turn. The port budgets are set from the
# mean clock arrival, so the constraints are read once the parasitics are
# there, and the loads that they set are extracted again. Deleting the clocks
# drops the port delays and exceptions that name them, and the test pins'
# case values are cleared, since the shift mode leaves scan_en free.
set ::clock_tree_built 1

proc read_mode { mode } {
  if { [llength [all_clocks]] > 0 } {
    delete_clock [all_clocks]
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  set ::SIGNOFF_MODE $mode
  source $::env(ECO_SDC)
  extract
}

proc sram_pins { filter } {
  set cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  return [get_pins -of_objects $cells -filter "direction == input && $filter"]
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_iterm { pin } {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

proc report_state { label } {
  utl::info FLW 960 "$label"
  foreach pin [sram_pins "name =~ *CLK"] {
    set slew [get_property $pin slew_max]
    if { $slew > 0.3 } {
      utl::info FLW 961 [format "%-44s slew %.3f ns" [get_full_name $pin] $slew]
    }
  }
  report_checks -corner fast -path_delay min -to [sram_pins "name !~ *CLK"] \
    -group_path_count 8 -format end
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

proc report_clock_pins { pins } {
  foreach pin $pins {
    utl::info FLW 964 [format "%-44s slew %.3f ns, arrival %.3f ns" [get_full_name $pin] \
                         [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  }
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------

# SRAM clock slew and the hold slack of both corners, in every mode
set clock_names {}
set hold_names  {}
extract
foreach mode {func bist shift} {
  read_mode $mode
  report_state "before the ECO, mode $mode"
  foreach pin [sram_pins "name =~ *CLK"] {
    if { [get_property $pin slew_max] > $clock_slew_target } {
      lappend clock_names [get_full_name $pin]
    }
  }
  foreach pin [sram_pins "name !~ *CLK"] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack < $hold_margin } {
      lappend hold_names [get_full_name $pin]
    }
  }

  # Register inputs too. The flow repairs hold in the shift mode once, at
  # the tree, and the later repairs see the functional mode alone, so a scan
  # input from a pad can end a little short after routing.
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup ne "" && $setup < 1.0 } {
      utl::warn FLW 968 [format "%s: hold %.3f ns, left alone for its setup slack of %.3f ns" \
                           [get_full_name $pin] [get_property $path slack] $setup]
      continue
    }
    lappend hold_names [get_full_name $pin]
  }
}
set clock_pins {}
foreach name [lsort -unique $clock_names] {
  lappend clock_pins [get_pins $name]
}
set hold_pins {}
foreach name [lsort -unique $hold_names] {
  lappend hold_pins [get_pins $name]
}
utl::info FLW 965 "[llength $clock_pins] SRAM clock pins over the slew target, [llength $hold_pins] inputs under the hold margin"

report_clock_pins $clock_pins

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set old_insts [$block getInsts]
set new_cells {}

# Clock slew
# A branch net runs from its driver beside the pad's tree across the core to
# the SRAM. A buffer halfway splits the wire, and adds 0.1 to 0.2 ns to the
# SRAM's clock.
set branch_nets {}
foreach pin $clock_pins {
  set net [[pin_iterm $pin] getNet]
  if { $net in $branch_nets } {
    continue
  }
  lappend branch_nets $net
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  set from [[$driver getInst] getLocation]
  set to   [[[pin_iterm $pin] getInst] getLocation]
  set dbu  [$block getDbUnitsPerMicron]
  set x    [expr { ([lindex $from 0] + [lindex $to 0]) / 2.0 / $dbu }]
  set y    [expr { ([lindex $from 1] + [lindex $to 1]) / 2.0 / $dbu }]
  set loads {}
  foreach iterm [$net getITerms] {
    if { $iterm ne $driver } {
      lappend loads [sta_pin $iterm]
    }
  }
  set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list $x $y] \
                -buffer_name eco_clock -net_name eco_clock_net]
  lappend new_cells $buffer
  lappend branch_nets [[pin_iterm $pin] getNet]
  utl::info FLW 962 "[$net getName]: [get_full_name $buffer] at $x $y um"
}

# Hold
foreach pin $hold_pins {
  set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
                -buffer_name eco_hold -net_name eco_hold_net]
  lappend new_cells $buffer
  utl::info FLW 963 "[get_full_name $pin]: [get_full_name $buffer]"
}

# Only new cells move
set locked {}
foreach inst $old_insts {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach cell $new_cells {
  foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && $net ni $touched } {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# A call of the router that ends with markers left goes on from its own
# wires when called again, so the route is repeated until it is clean.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
for { set round 1 } { 1 } { incr round } {
  detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $drc_report
  set channel [open $drc_report]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
  utl::info FLW 966 "ECO route round $round: $markers markers"
  if { $markers == 0 } {
    break
  }
  if { $round == 4 } {
    utl::error FLW 967 "ECO route left $markers markers after $round rounds"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------

foreach mode {func bist shift} {
  read_mode $mode
  report_state "after the ECO, mode $mode"
}
report_clock_pins $clock_pins

write_db $::env(RESULTS_DIR)/6_1_fill.odb
