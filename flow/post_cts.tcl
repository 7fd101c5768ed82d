# ==============================================================================
# post_cts.tcl  Early branches, timing repair and legalization after the tree
# ==============================================================================

# The port delays and crossings follow the tree once the constraints are read
# with propagated clocks.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Early branches
# ------------------------------------------------------------------------------

# The trees below the pad, the muxes and the gates are built each on its own.
# A gate's clock pin, and a mux's test input, then takes a branch early
# enough that the registers behind it meet those of the pad's tree. The SRAM
# clock pins take a branch that leads the registers. Each branch is a new
# buffer on the tree net of the same polarity whose arrival, plus the
# buffer's delay, comes nearest to the target.
set ::block          [ord::get_db_block]
set ::branch_master  [[ord::get_db] findMaster sg13g2_buf_8]
set ::branch_delay   0.2
set ::branch_count   0
set ::branches       [dict create]
set ::max_fanout     8
set branch_tolerance 0.15
set branch_pins      [dict create]

proc sta_pin { iterm } {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival { iterm } {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1) }]
}

# The nets from a pin up to its tree root, each with its driver and whether
# the clock there is inverted against the pin.
proc nets_above { iterm } {
  set nets   {}
  set net    [$iterm getNet]
  set parity 0
  while { $net ne "NULL" } {
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    lappend nets [list $net $driver $parity]
    if { $driver eq "" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      set parity [expr { 1 - $parity }]
    } elseif { ![string match sg13g2_buf_* $master] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc tree_root { iterm } {
  lassign [lindex [nets_above $iterm] end] net driver parity
  if { $driver eq "" } {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# A branch buffer stands beside the driver of its tree net, so that the tree
# net gets no long wire. It serves the pins of one instance only, since a
# branch that ran to several macros missed their clock slew limit. The tree
# nets early enough for an SRAM lie near the root, often a millimetre or more
# from the macro: one buffer driving such a wire gave 0.66 ns of slew at the
# SRAM clock pins (limit 0.595 ns). A branch to a macro longer than the reach
# below therefore gets repeaters spaced evenly on the line to its pins, and
# each repeater counts as one more branch delay when the tap is chosen. The
# clock gates and muxes keep a single buffer: their pins' slew limit is far
# above what such a wire gives, and repeaters there made the branches too
# late for the gated trees below them, which are up to 1.6 ns deep. A tap is
# always a net of the tree itself, never one of an earlier branch.
set ::branch_reach 450.0
set ::branch_parts [dict create]

proc pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

set ::long_branches      {}
set ::long_branch_master [[ord::get_db] findMaster sg13g2_buf_16]

proc branch_stages { driver iterm } {
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] && [$inst getName] ni $::long_branches } {
    return 1
  }
  lassign [pin_xy $driver] x0 y0
  lassign [pin_xy $iterm]  x1 y1
  set length [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double([$::block getDbUnitsPerMicron]) }]
  return [expr { max(1, int(ceil($length / $::branch_reach))) }]
}

# The delay of a branch is estimated as one branch delay a stage, scaled for
# each instance by what its last branch measured, so that the next round
# corrects the estimate as well as the tap.
set ::branch_taps  [dict create]
set ::branch_scale [dict create]

proc stage_scale { owner } {
  if { [dict exists $::branch_scale $owner] } {
    return [dict get $::branch_scale $owner]
  }
  return 1.0
}

proc measure_branches {} {
  dict for {iterm tap} $::branch_taps {
    lassign $tap driver stages owner target
    set delay [expr { [arrival $iterm] - [arrival $driver] }]
    set scale [expr { max(0.5, min(3.0, $delay / ($::branch_delay * $stages))) }]
    dict set ::branch_scale $owner $scale
    utl::info FLW 956 [format "%-44s aim %.3f, arrival %.3f ns, %d stages, %.3f ns a stage" \
                         [get_full_name [sta_pin $iterm]] $target [arrival $iterm] $stages \
                         [expr { $delay / $stages }]]
  }
}

proc new_branch_buffer { name location net {master ""} } {
  if { $master eq "" } {
    set master $::branch_master
  }
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  [$buffer findITerm A] connect $net
  set_dont_touch [get_cells $name]
  return [list $buffer $output]
}

proc lead_branch { iterm target } {
  global block branch_master branch_delay branch_count branches max_fanout

  set owner [[$iterm getInst] getName]
  set best  ""
  foreach entry [lrange [nets_above $iterm] 1 end] {
    lassign $entry net driver parity
    if { $parity || $driver eq "" } {
      continue
    }
    if { ![dict exists $branches [list $net $owner]] && [llength [$net getITerms]] > $max_fanout } {
      continue
    }
    if { [string match clock_lead_* [[$driver getInst] getName]] } {
      continue
    }
    set delay [expr { $branch_delay * [branch_stages $driver $iterm] * [stage_scale $owner] }]
    set error [expr { abs([arrival $driver] + $delay - $target) }]
    if { $best eq "" || $error < [lindex $best 2] } {
      set best [list $net $driver $error]
    }
  }
  if { $best eq "" } {
    utl::warn FLW 954 "[get_full_name [sta_pin $iterm]]: no tree net for an early branch"
    return
  }
  lassign $best net driver
  set key [list $net $owner]
  dict set ::branch_taps $iterm [list $driver [branch_stages $driver $iterm] $owner $target]

  if { ![dict exists $branches $key] } {
    incr branch_count
    set name  clock_lead_$branch_count
    set box   [[$driver getInst] getBBox]
    set master [expr { $owner in $::long_branches ? $::long_branch_master : $::branch_master }]
    lassign [new_branch_buffer $name [list [$box xMin] [$box yMin]] $net $master] buffer branch
    set parts [list $buffer $branch]
    set stages [branch_stages $driver $iterm]
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $iterm]  x1 y1
    for { set stage 1 } { $stage < $stages } { incr stage } {
      set x [expr { round($x0 + ($x1 - $x0) * $stage / double($stages)) }]
      set y [expr { round($y0 + ($y1 - $y0) * $stage / double($stages)) }]
      lassign [new_branch_buffer ${name}_r$stage [list $x $y] $branch $master] buffer branch
      lappend parts $buffer $branch
    }
    dict set ::branch_parts $key $parts
    dict set branches $key $branch
    if { $stages > 1 } {
      utl::info FLW 955 [format "%s: %d repeaters on the branch to %s" $name [expr { $stages - 1 }] $owner]
    }
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $branches $key]

  # A branch that a pin left without loads is removed, repeaters and all.
  dict for {old_key branch} $branches {
    if { $branch eq $old_net && [llength [$branch getITerms]] == 1 } {
      foreach {buffer part_net} [dict get $::branch_parts $old_key] {
        $buffer setDoNotTouch 0
      }
      foreach {buffer part_net} [dict get $::branch_parts $old_key] {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $part_net
      }
      dict unset ::branch_parts $old_key
      dict unset branches $old_key
      break
    }
  }
}

# Clock arrivals of the registers of clk_core, by tree root
proc register_arrivals { skip_cells } {
  global block
  set arrivals [dict create]
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if { $cell_name in $skip_cells } {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if { $value eq "" } {
      continue
    }
    set iterm [[$block findInst $cell_name] findITerm [get_property $pin lib_pin_name]]
    dict lappend arrivals [tree_root $iterm] $value
  }
  return $arrivals
}

set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_names {}
foreach cell $sram_cells {
  lappend sram_names [get_full_name $cell]
}

# Gates and test clock muxes. A second round corrects the branches by the
# arrivals that the first one gave. The pixel and SPI trees are shallower
# than the core tree: balanced at the slow corner, they came 0.3 ns early at
# the fast one, where the first stages of the synchronizers then missed hold
# in the test modes. Their muxes' test inputs aim that much later.
set mux_delay 0.3
foreach inst [$::block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if { [regexp {^u_pad_clk_core[./]} $name] } {
    set core_root $name
  } elseif { $master in {sg13g2_slgcp_1 sg13g2_lgcp_1} } {
    dict set branch_pins $name [list [$inst findITerm CLK] [$inst findITerm CLK] 0.0]
  } elseif { [regexp {u_clkrst[./]u_mux_(pix|spi)[./]} $name] } {
    dict set branch_pins $name [list [$inst findITerm A1] [$inst findITerm A0] $mux_delay]
  }
}

for { set round 0 } { $round < 3 } { incr round } {
  set arrivals  [register_arrivals $sram_names]
  set core_mean [mean [dict get $arrivals $core_root]]
  dict for {name pins} $branch_pins {
    lassign $pins pin reference delay
    if { ![dict exists $arrivals $name] } {
      continue
    }
    set target [expr { $core_mean - [mean [dict get $arrivals $name]] + [arrival $reference] + $delay }]
    if { abs([arrival $pin] - $target) > $branch_tolerance } {
      lead_branch $pin $target
    }
  }
  estimate_parasitics -placement
  measure_branches
}

# The irq register. Its output has 20% of the period outside the chip and its
# pad takes 4.5 ns into the 10 pF load at the slow corner, which leaves about
# 2.15 ns at 8.696 ns for the clock insertion and the register. Its clock
# therefore comes from a tap that leads the pad's tree by 1.2 ns. The register
# sits near its pad, far from the early taps, so its branch gets repeaters as
# a macro's does: one buffer on that wire took 1.1 ns. The paths into it have
# over 5 ns to spare, and shift hold repair covers the scan path out of it.
set irq_lead 1.2
set irq_pins {}
foreach inst [$::block getInsts] {
  if { [regexp {^u_core[./]u_regs[./]irq\$} [$inst getName]] } {
    lappend irq_pins [$inst findITerm CLK]
    lappend ::long_branches [$inst getName]
  }
}
if { [llength $irq_pins] != 1 } {
  utl::error FLW 957 "expected one irq register, found [llength $irq_pins]"
}
for { set round 0 } { $round < 3 } { incr round } {
  set arrivals  [register_arrivals $sram_names]
  set core_mean [mean [dict get $arrivals $core_root]]
  foreach iterm $irq_pins {
    set target [expr { $core_mean - $irq_lead }]
    if { abs([arrival $iterm] - $target) > $branch_tolerance } {
      lead_branch $iterm $target
    }
  }
  estimate_parasitics -placement
  measure_branches
}
# The branch's repeaters are buf_16 and its wires take twice the width and
# spacing. With buf_8 and plain wires, its seven stages took 0.15 to 0.22 ns
# each, and the output missed by 0.065 ns after extraction. The register is a
# flop of twice the drive, for the buffers to the pad's input.
create_ndr -name irq_branch -width *2 -spacing *2
dict for {key parts} $::branch_parts {
  if { [lindex $key 1] in $::long_branches } {
    foreach {buffer part_net} $parts {
      assign_ndr -ndr irq_branch -net [$part_net getName]
    }
  }
}

foreach iterm $irq_pins {
  [$iterm getInst] swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
}
estimate_parasitics -placement

foreach iterm $irq_pins {
  utl::info FLW 958 [format "%-44s arrival %.3f ns, lead %.3f ns" [get_full_name [sta_pin $iterm]] \
                       [arrival $iterm] [expr { $core_mean - [arrival $iterm] }]]
}

# SRAM clock pins. Their inputs hold for 0.85 to 1.0 ns after the clock at
# the slow corner (hold_rising of ADDR, DIN and BM at clock slews of 0.1 to
# 0.2 ns), while a register launches 0.35 to 0.4 ns after its clock. The
# setup of those inputs is negative by 0.65 to 0.8 ns at the same slews. A
# lead of 0.5 ns covers the gap between hold and clock-to-output, leaves the
# write paths their full period, and gives the read paths that much more.
set sram_lead 0.5
set sram_pins {}
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input && name =~ *CLK"] {
  lappend sram_pins [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] \
                       findITerm [get_property $pin lib_pin_name]]
}

# Each functional clock pin leads the registers of its own tree. The BIST
# reads are timed from the functional pin, since the kit's Liberty has no arc
# from a BIST clock pin to the read data, so each BIST clock pin aims at the
# same arrival as its port's functional pin. Aimed at the registers behind
# the BIST clock gate instead, the list macro's BIST pin came 1.13 ns after
# its functional pin in release 1.3, which 8.696 ns does not leave.
proc reference_pin { iterm } {
  set name [[$iterm getMTerm] getName]
  if { [string match *_BIST_CLK $name] } {
    return [[$iterm getInst] findITerm [string map {_BIST_CLK _CLK} $name]]
  }
  return $iterm
}

proc tree_mean { arrivals iterm } {
  set root [tree_root $iterm]
  if { [dict exists $arrivals $root] } {
    return [mean [dict get $arrivals $root]]
  }
  set values {}
  dict for {root tree_values} $arrivals {
    lappend values {*}$tree_values
  }
  return [mean $values]
}

for { set round 0 } { $round < 3 } { incr round } {
  set arrivals [register_arrivals $sram_names]
  foreach iterm $sram_pins {
    set target [expr { [tree_mean $arrivals [reference_pin $iterm]] - $sram_lead }]
    if { abs([arrival $iterm] - $target) > $branch_tolerance } {
      lead_branch $iterm $target
    }
  }
  estimate_parasitics -placement
  measure_branches
}

# Arrivals after the branches
set arrivals [register_arrivals $sram_names]
dict for {root values} $arrivals {
  utl::info FLW 951 [format "%-44s registers %5d, clock arrival %.3f to %.3f ns, mean %.3f ns" \
                       $root [llength $values] [tcl::mathfunc::min {*}$values] \
                       [tcl::mathfunc::max {*}$values] [mean $values]]
}
foreach iterm $sram_pins {
  set value [arrival $iterm]
  utl::info FLW 953 [format "%-44s arrival %.3f ns, lead %.3f ns" [get_full_name [sta_pin $iterm]] \
                       $value [expr { [tree_mean $arrivals [reference_pin $iterm]] - $value }]]
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

repair_timing_helper

# ------------------------------------------------------------------------------
# Hold in the test mode
# ------------------------------------------------------------------------------

# The shift mode clocks every tree from the clk_core pad through the test
# muxes, so it times for hold the crossings that the flow's constraints
# exempt, mostly the first stages of synchronizers. Its hold alone is
# repaired here. Deleting the clocks also drops the port delays and
# exceptions that name them, before the other mode is read.
delete_clock [all_clocks]
set ::SIGNOFF_MODE shift
source $::env(CONSTRAINTS_SDC)
report_worst_slack -min -digits 3

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min -digits 3

delete_clock [all_clocks]
unset ::SIGNOFF_MODE
source $::env(CONSTRAINTS_SDC)

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ------------------------------------------------------------------------------
# Forwarded pixel clock
# ------------------------------------------------------------------------------

set panel_ports [get_ports {lcd_r[*] lcd_g[*] lcd_b[*] lcd_hsync lcd_vsync lcd_de}]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -to $panel_ports -format end -group_path_count 3
  report_checks -corner $corner -path_delay min -to $panel_ports -format end -group_path_count 3
}
report_checks -corner slow -path_delay min -to $panel_ports -fields {slew cap} -digits 3
