# ==============================================================================
# scan_stitch.tcl  Four scan chains by placement, with scan enable tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  4
set band_height  [expr { 40 * $dbu }]
set tree_fanout  8
set tree_buffer  sg13g2_buf_4
set leaf_buffer  sg13g2_buf_2
set lockup_latch sg13g2_dllrq_1
set tie_high     sg13g2_tiehi

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Net on a pin, made if the pin is open.
proc pin_net { block iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc new_cell { block master name xy } {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [lindex $xy 0] [lindex $xy 1]
  $inst setPlacementStatus PLACED
  return $inst
}

# The clock tree of a flop: the test clock mux or pad that its clock comes
# from, through buffers, inverters and clock gates.
proc clock_tree { iterm } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return none
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set inst   [$driver getInst]
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if { [regexp {u_mux_(pix|spi)[./]} $name -> tree] || [regexp {u_pad_clk_(core|pix)[./]} $name -> tree] } {
      return [expr { $inverted ? "${tree}_inverted" : $tree }]
    }
    if { [regexp {u_pad_spi_sclk[./]} $name] } {
      return [expr { $inverted ? "spi_inverted" : "spi" }]
    }
    if { [string match sg13g2_*lgcp* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      if { [string match sg13g2_inv* $master] } {
        set inverted [expr { !$inverted }]
      }
      set iterm [$inst findITerm A]
    } else {
      return $name
    }
  }
  return $name
}

# ------------------------------------------------------------------------------
# Scan flops by clock tree and place
# ------------------------------------------------------------------------------

set tree_order {spi core pix}
set flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set tree [clock_tree [$inst findITerm CLK]]
  if { $tree ni $tree_order } {
    lappend tree_order $tree
  }
  dict lappend flops $tree $inst
}

# A synchronizer's first stage is followed by its own second stage, so that a
# chain never reads it elsewhere and never ends on it.
set second_stage [dict create]
set paired       [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match *sync_q1* $name] && [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    set partner [$block findInst [string map {sync_q1 sync_q2} $name]]
    if { $partner ne "NULL" } {
      dict set second_stage $name $partner
      dict set paired [$partner getName] 1
    }
  }
}

# Serpentine through horizontal bands, east in even bands and west in odd ones.
# The second sort is stable, so it keeps the x order within a band.
set ordered [dict create]
set total 0
foreach tree $tree_order {
  if { ![dict exists $flops $tree] } {
    continue
  }
  set keyed {}
  foreach inst [dict get $flops $tree] {
    if { [dict exists $paired [$inst getName]] } {
      continue
    }
    lassign [center $inst] x y
    set band [expr { $y / $band_height }]
    lappend keyed [list $band [expr { $band % 2 ? -$x : $x }] $inst]
  }
  set sequence {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    lappend sequence $inst
    if { [dict exists $second_stage [$inst getName]] } {
      lappend sequence [dict get $second_stage [$inst getName]]
    }
  }
  dict set ordered $tree $sequence
  incr total [llength $sequence]
}

if { $total < $chain_count } {
  utl::error FLW 931 "Only $total scan flops found."
}

# Each clock tree is cut into one piece a chain, and each chain takes its
# pieces in the order spi, core, pix. A chain then starts on the SPI clock
# beside its scan-in pad and ends on the pixel clock that times its panel pad,
# as the functional paths there do. A cut never falls between the two stages
# of a synchronizer.
proc cut_into { sequence count } {
  set pieces {}
  set start 0
  set length [llength $sequence]
  for { set piece 0 } { $piece < $count } { incr piece } {
    set end [expr { ($piece + 1) * $length / $count }]
    if { $end < $length && $end > $start && \
         [string match *sync_q1* [[lindex $sequence [expr { $end - 1 }]] getName]] } {
      incr end
    }
    lappend pieces [lrange $sequence $start [expr { $end - 1 }]]
    set start $end
  }
  return $pieces
}

set chains [lrepeat $chain_count {}]
dict for { tree sequence } $ordered {
  set piece 0
  foreach part [cut_into $sequence $chain_count] {
    lset chains $piece [concat [lindex $chains $piece] [lmap inst $part { list $inst $tree }]]
    incr piece
  }
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

proc pad_pin { block port pin } {
  foreach inst [$block getInsts] {
    if { [string match PAD* [[$inst getMaster] getType]] && [regexp "^u_pad_${port}(\[./\]|$)" [$inst getName]] } {
      return [$inst findITerm $pin]
    }
  }
  utl::error FLW 932 "No pad cell for port $port."
}

proc scan_mux_input { block chain } {
  foreach inst [$block getInsts] {
    if { [regexp [format {(u_scan_mux_%d|\[%d\\?\]\.u_scan_mux)[./]} $chain $chain] [$inst getName]] && \
         [string match sg13g2_mux2* [[$inst getMaster] getName]] } {
      return [$inst findITerm A1]
    }
  }
  utl::error FLW 933 "No scan mux for chain $chain."
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %8s  %-28s %s" chain flops lockups "scan in" "scan out"]

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]

  set scan_in [pin_net $block [pad_pin $block spi_io_$chain p2c] scan_in_$chain]
  set source  $scan_in
  set previous {}
  set chain_lockups 0
  foreach member $members {
    lassign $member inst tree
    if { $previous ne "" && $tree ne [lindex $previous 1] } {
      # Where the chain changes clock tree, a latch that is open while the
      # launching clock is low holds the bit for half a period.
      set launch [lindex $previous 0]
      set name   scan_lockup_${chain}_$chain_lockups
      set latch  [new_cell $block $lockup_latch $name [center $inst]]
      set tie    [new_cell $block $tie_high ${name}_tie [center $inst]]
      [$latch findITerm D]       connect $source
      [$latch findITerm GATE_N]  connect [[$launch findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [odb::dbNet_create $block ${name}_reset_n]
      [$tie findITerm L_HI]      connect [[$latch findITerm RESET_B] getNet]
      set source [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $source
      incr chain_lockups
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [pin_net $block [$inst findITerm Q] [$inst getName]_scan_q]
    set previous $member
  }

  set mux_input [scan_mux_input $block $chain]
  set old_net [$mux_input getNet]
  $mux_input disconnect
  $mux_input connect $source
  if { $old_net ne "NULL" && [llength [$old_net getITerms]] == 1 } {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }

  incr lockups $chain_lockups
  puts $report [format "%-6d %7d %8d  %-28s %s" $chain [llength $members] $chain_lockups \
    [$scan_in getName] [[$mux_input getInst] getName]/A1]
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Groups of at most tree_fanout pins, halving along the wider side at a
# multiple of the fanout so that nearly every group is full.
proc split_sinks { sinks fanout } {
  set count [llength $sinks]
  if { $count <= $fanout } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $wide ? 1 : 2 }] $sinks]
  set groups [expr { ($count + $fanout - 1) / $fanout }]
  set half   [expr { $fanout * (($groups + 1) / 2) }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $fanout] \
                 [split_sinks [lrange $sorted $half end] $fanout]]
}

set sinks {}
foreach member [concat {*}$chains] {
  set inst [lindex $member 0]
  lassign [center $inst] x y
  lappend sinks [list [$inst findITerm SCE] $x $y]
}

set level 0
set buffers 0
while { [llength $sinks] > $tree_fanout } {
  set next_level {}
  set index 0
  foreach group [split_sinks $sinks $tree_fanout] {
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    set name   scan_enable_${level}_$index
    set master [expr { $level == 0 ? $leaf_buffer : $tree_buffer }]
    set buffer [new_cell $block $master $name [list $x $y]]
    set net    [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    lappend next_level [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set sinks $next_level
  incr level
}

set enable [pin_net $block [pad_pin $block scan_en p2c] scan_enable]
foreach sink $sinks {
  [lindex $sink 0] disconnect
  [lindex $sink 0] connect $enable
}

global_connect

puts $report ""
puts $report "Scan flops       $total"
puts $report "Lockup latches   $lockups"
puts $report "Enable buffers   $buffers in $level levels from [$enable getName]"
close $report
utl::info FLW 934 "Scan: $total flops in $chain_count chains, $lockups lockup latches, $buffers enable buffers."
