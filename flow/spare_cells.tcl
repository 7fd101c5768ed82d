# ==============================================================================
# spare_cells.tcl  Spare gates and flops for metal-only ECOs
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set bin_count 8
set ::spare_tie_master sg13g2_tielo
set ::spare_tie_pin    L_LO
set ::spare_tie_load   8
set ::spare_tie_count  0

# Kinds and counts
set spare_kinds {
  sg13g2_inv_2      40
  sg13g2_inv_4      16
  sg13g2_buf_2      24
  sg13g2_buf_4      16
  sg13g2_nand2_1    40
  sg13g2_nor2_1     40
  sg13g2_and2_1     24
  sg13g2_or2_1      24
  sg13g2_xor2_1     16
  sg13g2_mux2_1     24
  sg13g2_a21oi_1    16
  sg13g2_o21ai_1    16
  sg13g2_sdfrbpq_1  32
}

# ------------------------------------------------------------------------------
# Logic per bin
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set bin_dx [expr { double([$core dx]) / $bin_count }]
set bin_dy [expr { double([$core dy]) / $bin_count }]

set total_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set column [expr { min($bin_count - 1, max(0, int(($x - [$core xMin]) / $bin_dx))) }]
  set row    [expr { min($bin_count - 1, max(0, int(($y - [$core yMin]) / $bin_dy))) }]
  lappend cells($column,$row) [list $x $y [$box xMin] [$box yMin]]
  incr total_cells
}
if { $total_cells == 0 } {
  utl::error FLW 971 "No placed standard cell to share the spares by."
}

# ------------------------------------------------------------------------------
# Shares by largest remainder
# ------------------------------------------------------------------------------

set spare_total [tcl::mathop::+ {*}[dict values $spare_kinds]]
set assigned 0
set remainders {}
for { set row 0 } { $row < $bin_count } { incr row } {
  for { set column 0 } { $column < $bin_count } { incr column } {
    set count [expr { [info exists cells($column,$row)] ? [llength $cells($column,$row)] : 0 }]
    set exact [expr { double($spare_total) * $count / $total_cells }]
    set share($column,$row) [expr { int($exact) }]
    incr assigned $share($column,$row)
    lappend remainders [list [expr { $exact - int($exact) }] $column $row]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr { $spare_total - $assigned - 1 }]] {
  lassign $entry remainder column row
  incr share($column,$row)
}

# Every kind is spread evenly along one sequence, and the bins take runs of it
# in serpentine order, so that each bin gets a mix and the rare kinds are not
# bunched in the first bins.
set keyed {}
dict for { master count } $spare_kinds {
  for { set index 0 } { $index < $count } { incr index } {
    lappend keyed [list [expr { ($index + 0.5) / $count }] $master]
  }
}
set sequence [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]

set bin_order {}
for { set row 0 } { $row < $bin_count } { incr row } {
  for { set step 0 } { $step < $bin_count } { incr step } {
    lappend bin_order [list [expr { $row % 2 ? $bin_count - 1 - $step : $step }] $row]
  }
}

# ------------------------------------------------------------------------------
# Spares near each bin's centre of logic
# ------------------------------------------------------------------------------

# The tree builder stops on a flop under dont_touch, so the flops and their
# own tie cells stay free. The flops are scan flops on the core clock with
# their reset held off, so that the stitching that follows puts them on the
# chains and scan loads and observes them. Their data input is tied low.
proc tie_inputs { block pins location touch {tie_master ""} {tie_pin ""} } {
  if { $tie_master eq "" } {
    set tie_master $::spare_tie_master
    set tie_pin    $::spare_tie_pin
  }
  set master [[ord::get_db] findMaster $tie_master]
  for { set start 0 } { $start < [llength $pins] } { incr start $::spare_tie_load } {
    set name spare_tie_$::spare_tie_count
    incr ::spare_tie_count
    set tie [odb::dbInst_create $block $master $name]
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $pins $start [expr { $start + $::spare_tie_load - 1 }]] {
      $iterm connect $net
    }
    if { $touch } {
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
    }
  }
}

set core_clock [$block findNet u_pad_clk_core.data_in]
if { $core_clock eq "NULL" } {
  utl::error FLW 974 "No core clock net u_pad_clk_core.data_in for the spare flops."
}

set next      0
set bins_used 0
set made      [dict create]
set report    [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "%-6s %-6s %8s %7s  %s" column row cells spares "centre of logic (um)"]

foreach bin $bin_order {
  lassign $bin column row
  set quota $share($column,$row)
  if { $quota == 0 } {
    continue
  }
  set members $cells($column,$row)
  set cx [expr { [tcl::mathop::+ 0.0 {*}[lmap cell $members { lindex $cell 0 }]] / [llength $members] }]
  set cy [expr { [tcl::mathop::+ 0.0 {*}[lmap cell $members { lindex $cell 1 }]] / [llength $members] }]
  set nearest {}
  foreach cell $members {
    lappend nearest [list [expr { hypot([lindex $cell 0] - $cx, [lindex $cell 1] - $cy) }] \
                          [lindex $cell 2] [lindex $cell 3]]
  }
  set nearest [lsort -real -index 0 $nearest]

  # Each spare takes the place of one of the cells nearest the centre, every
  # fourth one, so that legalization has room around them.
  set gates      {}
  set gate_pins  {}
  set flop_pins  {}
  set flop_reset {}
  for { set index 0 } { $index < $quota } { incr index } {
    set master [lindex $sequence $next]
    incr next
    set label  [string map {sg13g2_ ""} $master]
    set number [expr { [dict exists $made $master] ? [dict get $made $master] : 0 }]
    dict set made $master [expr { $number + 1 }]

    set spare [odb::dbInst_create $block [$db findMaster $master] spare_${label}_$number]
    set spot  [lindex $nearest [expr { min(4 * $index, [llength $nearest] - 1) }]]
    $spare setLocation [lindex $spot 1] [lindex $spot 2]
    $spare setPlacementStatus PLACED

    set inputs {}
    foreach iterm [$spare getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [string match sg13g2_*df* $master] } {
      foreach iterm $inputs {
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $core_clock }
          RESET_B { lappend flop_reset $iterm }
          default { lappend flop_pins $iterm }
        }
      }
    } else {
      lappend gates $spare
      lappend gate_pins {*}$inputs
    }
  }

  set spot [lrange [lindex $nearest 0] 1 2]
  tie_inputs $block $gate_pins $spot 1
  tie_inputs $block $flop_pins $spot 0
  tie_inputs $block $flop_reset $spot 0 sg13g2_tiehi L_HI
  foreach spare $gates {
    $spare setDoNotTouch 1
  }
  incr bins_used
  puts $report [format "%-6d %-6d %8d %7d  %.1f %.1f" $column $row [llength $members] $quota \
    [expr { $cx / $dbu }] [expr { $cy / $dbu }]]
}

global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts $report ""
dict for { master count } $made {
  puts $report [format "%-20s %4d" $master $count]
}
puts $report [format "%-20s %4d" "tie cells" $::spare_tie_count]
puts $report [format "%-20s %4d" "spares" $next]
close $report

if { $next != $spare_total } {
  utl::error FLW 972 "Placed $next of $spare_total spare cells."
}
utl::info FLW 973 "Spares: $next cells in $bins_used bins, $::spare_tie_count tie cells."
