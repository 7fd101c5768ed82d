# ==============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ==============================================================================

set target_utilization 52.0
set utilization_low    46.0
set utilization_high   54.0
set pad_depth          350.0
set keepout_side       300.0
set pin_halo           20.0
set plain_halo         40.0
set lane_channel       220.0
set pin_channel        80.0
set pinless_gap        40.0
set chain_count        4
set chain_balance      0.02
set top_signal_layer   Metal5

set failures 0

proc check { ok text } {
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set def [expr { [info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$::env(RESULTS_DIR)/3_place.odb.def" }]
read_def $def
puts "Checking $def"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

proc um { value } {
  return [expr { $value / $::dbu }]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set core_w [expr { $core_x1 - $core_x0 }]
set core_h [expr { $core_y1 - $core_y0 }]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

check [expr { abs($core_w - $core_h) < 0.01 }] [format "core is square: %.2f x %.2f um" $core_w $core_h]
check [expr { [$die dx] == [$die dy] }] [format "die is square: %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

set margins [list [um [expr { [$core xMin] - [$die xMin] }]] [um [expr { [$core yMin] - [$die yMin] }]] \
                  [um [expr { [$die xMax] - [$core xMax] }]] [um [expr { [$die yMax] - [$core yMax] }]]]
check [expr { [tcl::mathfunc::min {*}$margins] >= $pad_depth - 0.01 && \
              [tcl::mathfunc::max {*}$margins] <= $pad_depth + 4.0 }] \
  "die adds $pad_depth um (up to 4 um for the site grid) on each side of the core: [join [lmap margin $margins { format %.2f $margin }] {, }]"

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE" && ![string match sg13g2_fill* [$master getName]] && \
             ![string match sg13g2_decap* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}
set usable [expr { $core_w * $core_h - $keepout_side * $keepout_side }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $usable }]
set rule_side [expr { sqrt(($cell_area + $macro_area) / ($target_utilization / 100.0) + $keepout_side * $keepout_side) }]
puts [format "      cells %d, cell area %.0f um2, macro area %.0f um2, core less keep-out %.0f um2" \
  $cell_count $cell_area $macro_area $usable]
puts [format "      at %.0f%% these cells alone would need a core of %.1f um" $target_utilization $rule_side]
check [expr { $utilization >= $utilization_low && $utilization <= $utilization_high }] \
  [format "utilization over the core less the keep-out %.1f%% (target %.0f%%, placed design within %.0f%% to %.0f%%)" \
    $utilization $target_utilization $utilization_low $utilization_high]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

set keepout [odb::Rect]
$keepout init [$core xMin] [$core yMin] \
  [expr { [$core xMin] + round($keepout_side * $dbu) }] [expr { [$core yMin] + round($keepout_side * $dbu) }]

proc covers { outer inner } {
  return [expr { [$outer xMin] <= [$inner xMin] && [$outer yMin] <= [$inner yMin] && \
                 [$outer xMax] >= [$inner xMax] && [$outer yMax] >= [$inner yMax] }]
}

set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    set box [$inst getBBox]
    if { [$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && \
         [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin] } {
      lappend intruders [$inst getName]
    }
  }
}
check [expr { [llength $intruders] == 0 }] \
  "no cell inside the ${keepout_side} um keep-out at the southwest core corner ([llength $intruders] found[expr { [llength $intruders] ? ", such as [lindex $intruders 0]" : "" }])"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [covers [$blockage getBBox] $keepout] } {
    set placement_blocked 1
  }
}
check $placement_blocked "hard placement blockage over the keep-out"

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set routing_blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq $layer && [covers $box $keepout] } {
      set routing_blocked 1
    }
  }
  check $routing_blocked "routing blockage on $layer over the keep-out"
}

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

# Side of a box in the ring, by the die edge that it is nearest to.
proc side_of { box } {
  set die $::die
  set distance [dict create \
    west  [expr { [$box xMin] - [$die xMin] }] \
    south [expr { [$box yMin] - [$die yMin] }] \
    east  [expr { [$die xMax] - [$box xMax] }] \
    north [expr { [$die yMax] - [$box yMax] }]]
  return [lindex [lsort -stride 2 -index 1 -real $distance] 0]
}

set pads [dict create]
set corners 0
set bond_pads 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_IOPad* $master] } {
    dict lappend pads [side_of [$inst getBBox]] $inst
  } elseif { $master eq "sg13g2_Corner" } {
    incr corners
  } elseif { [string match bondpad_* $master] } {
    incr bond_pads
  }
}
check [expr { $corners == 4 }] "four corner cells ($corners)"
check [expr { $bond_pads == 56 }] "a bond pad on every pad ($bond_pads)"

# Pads of a side in order: west to east on north and south, south to north on
# east and west. A signal pad is named by its port bit, a supply pad by kind.
set supply_kind {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach side {north east south west} {
  set keyed {}
  foreach inst [dict get $pads $side] {
    set box [$inst getBBox]
    set key [expr { $side in {north south} ? [$box xMin] : [$box yMin] }]
    set master [[$inst getMaster] getName]
    if { [dict exists $supply_kind $master] } {
      set label [dict get $supply_kind $master]
    } else {
      set label ?
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL" } {
          foreach bterm [[$iterm getNet] getBTerms] {
            set label [$bterm getName]
          }
        }
      }
    }
    lappend keyed [list $key $label $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set order($side) [lmap entry $keyed { lindex $entry 1 }]
  set insts($side) [lmap entry $keyed { lindex $entry 2 }]
  puts "      $side: $order($side)"
}

foreach side {north east south west} {
  check [expr { [llength $order($side)] == 14 }] "$side side has 14 pads ([llength $order($side)])"
}

proc signals_of { labels } {
  return [lsearch -all -inline -not -regexp $labels {^(VDD|VSS|IOVDD|IOVSS)$}]
}
proc count_of { labels kind } {
  return [llength [lsearch -all -exact $labels $kind]]
}

check [expr { [lsort [signals_of $order(north)]] eq [lsort {clk_core clk_pix spi_sclk}] }] \
  "north carries the clock inputs"
check [expr { [lsort [signals_of $order(west)]] eq \
              [lsort {spi_cs_n spi_io[0] spi_io[1] spi_io[2] spi_io[3] irq rst_n test_mode scan_en}] }] \
  "west carries the host, interrupt, reset and test pads"
set south_panel {lcd_r[0] lcd_r[1] lcd_r[2] lcd_r[3] lcd_r[4] lcd_r[5] lcd_g[0] lcd_g[1] lcd_g[2] lcd_g[3] lcd_g[4]}
set east_panel  {lcd_g[5] lcd_b[0] lcd_b[1] lcd_b[2] lcd_b[3] lcd_b[4] lcd_b[5] lcd_pclk lcd_hsync lcd_vsync lcd_de}
check [expr { [join [signals_of $order(south)]] eq [join $south_panel] }] \
  "south carries lcd_r\[5:0\] and lcd_g\[4:0\] west to east"
check [expr { [join [signals_of $order(east)]] eq [join $east_panel] }] \
  "east carries lcd_g\[5\], lcd_b\[5:0\], lcd_pclk and the syncs south to north"

set supplies {north {3 4 2 2} west {2 1 1 1} south {1 0 1 1} east {0 1 1 1}}
foreach side {north east south west} {
  set counts [lmap kind {VDD VSS IOVDD IOVSS} { count_of $order($side) $kind }]
  check [expr { $counts eq [dict get $supplies $side] }] \
    "$side supply pads VDD, VSS, IOVDD, IOVSS: $counts (expected [dict get $supplies $side])"
}

# Neighbouring pads are separated by I/O fillers, never abutted.
set abutting {}
foreach side {north east south west} {
  set previous ""
  foreach inst $insts($side) {
    if { $previous ne "" } {
      set a [$previous getBBox]
      set b [$inst getBBox]
      set gap [expr { $side in {north south} ? [$b xMin] - [$a xMax] : [$b yMin] - [$a yMax] }]
      if { $gap <= 0 } {
        lappend abutting "[$previous getName]|[$inst getName]"
      }
    }
    set previous $inst
  }
}
check [expr { [llength $abutting] == 0 }] "no two pads abut ([llength $abutting] pairs)"

# Port pins lie on the side of their pad.
set misplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side [side_of $box]
      if { [$bterm getName] ni $order($side) } {
        lappend misplaced [$bterm getName]
      }
    }
  }
}
check [expr { [llength $misplaced] == 0 }] "every port pin lies on its pad's side ([llength $misplaced] not: $misplaced)"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The edge of a placed macro that holds its signal pins.
proc pin_edge { inst } {
  set box [$inst getBBox]
  set transform [$inst getTransform]
  set xs {}
  set ys {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [$shape getBox]
        $transform apply $rect
        lappend xs [$rect xMin] [$rect xMax]
        lappend ys [$rect yMin] [$rect yMax]
      }
    }
  }
  set reach [expr { round(1.0 * $::dbu) }]
  set edges {}
  if { [tcl::mathfunc::max {*}$ys] <= [$box yMin] + $reach } { lappend edges south }
  if { [tcl::mathfunc::min {*}$ys] >= [$box yMax] - $reach } { lappend edges north }
  if { [tcl::mathfunc::max {*}$xs] <= [$box xMin] + $reach } { lappend edges west }
  if { [tcl::mathfunc::min {*}$xs] >= [$box xMax] - $reach } { lappend edges east }
  return $edges
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  if { [regexp {u_list_ram[./]} $name] } {
    set expected east
    set role list
  } elseif { [regexp {u_bmp_ram_([01])[./]} $name -> bank] } {
    set expected south
    set role bitmap_$bank
  } elseif { [regexp {u_lb_([01])_([0-3])[./]} $name -> buffer lane] } {
    set expected [expr { $buffer == 0 ? "south" : "north" }]
    set role linebuf_${buffer}_$lane
  } else {
    set expected ?
    set role other
  }
  set macro($role) $inst
  lappend macros $inst
  set edge($inst) [pin_edge $inst]
  check [expr { $edge($inst) eq $expected }] \
    "$name ([$inst getOrient]) has its pins facing $expected ($edge($inst))"

  set box [$inst getBBox]
  set grid [expr { round(0.005 * $dbu) }]
  set on_grid [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
  set on_sites [expr { ([$box xMin] - [$core xMin]) % round(0.48 * $dbu) == 0 && \
                       ([$box yMin] - [$core yMin]) % round(3.78 * $dbu) == 0 }]
  check [expr { $on_grid && $on_sites && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && \
                [covers $core $box] }] \
    "$name is fixed inside the core on the manufacturing grid, sites and rows"
}
check [expr { [llength $macros] == 11 }] "eleven macros ([llength $macros])"

# Bitmap banks along the north edge, list on the west edge at mid-height, line
# buffers as lane pairs around the channel between them.
set row [expr { round(3.78 * $dbu) }]
if { [info exists macro(bitmap_0)] && [info exists macro(bitmap_1)] } {
  set a [$macro(bitmap_0) getBBox]
  set b [$macro(bitmap_1) getBBox]
  check [expr { [$core yMax] - [$a yMax] < $row && [$core yMax] - [$b yMax] < $row && [$a xMax] <= [$b xMin] }] \
    "bitmap banks side by side on the north core edge, even bank to the west"
}
if { [info exists macro(list)] } {
  set box [$macro(list) getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  check [expr { [$box xMin] == [$core xMin] && abs($middle - ([$core yMin] + [$core yMax]) / 2.0) < 0.05 * [$core dy] }] \
    "list macro on the west core edge at mid-height"
}
foreach lane {0 1 2 3} {
  if { [info exists macro(linebuf_0_$lane)] && [info exists macro(linebuf_1_$lane)] } {
    set upper [$macro(linebuf_0_$lane) getBBox]
    set lower [$macro(linebuf_1_$lane) getBBox]
    set channel [um [expr { [$upper yMin] - [$lower yMax] }]]
    check [expr { [$upper xMin] == [$lower xMin] && abs($channel - $lane_channel) < 3.78 }] \
      [format "lane %d pair: buffer 0 above buffer 1 with a %.1f um channel" $lane $channel]
  }
}

# Clear distance in front of each edge to the next macro, the keep-out or the
# core edge: a pin edge needs a channel, a plain edge a gap.
proc clearance { box side others } {
  set core $::core
  set limit [dict get [list west [expr { [$box xMin] - [$core xMin] }] east [expr { [$core xMax] - [$box xMax] }] \
                            south [expr { [$box yMin] - [$core yMin] }] north [expr { [$core yMax] - [$box yMax] }]] $side]
  set nearest {}
  foreach other $others {
    switch $side {
      west  { set facing [expr { [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMax] <= [$box xMin] }]
              set distance [expr { [$box xMin] - [$other xMax] }] }
      east  { set facing [expr { [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] >= [$box xMax] }]
              set distance [expr { [$other xMin] - [$box xMax] }] }
      south { set facing [expr { [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMax] <= [$box yMin] }]
              set distance [expr { [$box yMin] - [$other yMax] }] }
      north { set facing [expr { [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] >= [$box yMax] }]
              set distance [expr { [$other yMin] - [$box yMax] }] }
    }
    if { $facing && ($nearest eq "" || $distance < $nearest) } {
      set nearest $distance
    }
  }
  return [list $nearest $limit]
}

foreach inst $macros {
  set others [list $keepout]
  foreach other $macros {
    if { $other ne $inst } {
      lappend others [$other getBBox]
    }
  }
  foreach side {west south east north} {
    lassign [clearance [$inst getBBox] $side $others] nearest to_core
    if { $nearest eq "" } {
      continue
    }
    set need [expr { $side in $edge($inst) ? $pin_channel : $pinless_gap }]
    check [expr { [um $nearest] >= $need - 0.01 }] \
      [format "%s %s edge: %.1f um clear (at least %.0f)" [$inst getName] $side [um $nearest] $need]
  }
}

# Halos: a hard placement blockage over each macro and its halo, 20 um on the
# pin edge and 40 um on the others, as far as the core reaches.
foreach inst $macros {
  set box [$inst getBBox]
  set grown [odb::Rect]
  set halo [dict create west $plain_halo south $plain_halo east $plain_halo north $plain_halo]
  foreach side $edge($inst) {
    dict set halo $side $pin_halo
  }
  $grown init \
    [expr { max([$core xMin], [$box xMin] - round([dict get $halo west] * $dbu)) }] \
    [expr { max([$core yMin], [$box yMin] - round([dict get $halo south] * $dbu)) }] \
    [expr { min([$core xMax], [$box xMax] + round([dict get $halo east] * $dbu)) }] \
    [expr { min([$core yMax], [$box yMax] + round([dict get $halo north] * $dbu)) }]
  set held 0
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [covers [$blockage getBBox] $grown] } {
      set held 1
    }
  }
  check $held "[$inst getName] halo held by a placement blockage"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

check [expr { $::env(MAX_ROUTING_LAYER) eq $top_signal_layer }] \
  "flow routes signals up to $::env(MAX_ROUTING_LAYER) (expected $top_signal_layer)"

# Wires are read from the DEF text, ports from the database.
set high_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel] } {
    lappend high_layers [$layer getName]
  }
}
set high_signals {}
set in_nets 0
set net_name ""
set file [open $def]
while { [gets $file line] >= 0 } {
  if { [regexp {^NETS\s} $line] } {
    set in_nets 1
  } elseif { [regexp {^END NETS} $line] } {
    set in_nets 0
  } elseif { $in_nets } {
    regexp {^\s*-\s+(\S+)} $line -> net_name
    foreach layer $high_layers {
      if { [string first " $layer " $line] >= 0 } {
        lappend high_signals $net_name
      }
    }
  }
}
close $file
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] in $high_layers } {
        lappend high_signals [$bterm getName]
      }
    }
  }
}
set high_signals [lsort -unique $high_signals]
check [expr { [llength $high_signals] == 0 }] \
  "no signal wire or port above $top_signal_layer ([llength $high_signals] found[expr { [llength $high_signals] ? ": [lrange $high_signals 0 4]" : "" }])"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of { net } {
  if { $net eq "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The clock a flop hangs on, traced back through buffers, inverters and clock
# gates to the first cell of another kind.
proc clock_source { inst pin } {
  set iterm [$inst findITerm $pin]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of [$iterm getNet]]
    if { $driver eq "NULL" } {
      return [[$iterm getNet] getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match sg13g2_*lgcp* $master] } {
      set iterm [$cell findITerm CLK]
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set iterm [$cell findITerm A]
    } else {
      return [$cell getName]
    }
  }
  return [$cell getName]
}

# Spare gates have every input tied low and their outputs open. Spare flops
# are scan flops on the chains, clocked from the core clock pad, with D tied
# low and the reset tied high. A spare that a metal-only change has put to
# use (SPARES_USED) has its output on a net and at least one input driven by
# logic instead (an input may stay tied low as a constant).
set spares_used [expr { [info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : {} }]
set spares_found {}
set scan_flops 0
set plain_flops 0
set spare_flops 0
set spare_gates 0
set spare_faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match spare_* [$inst getName]] } {
    if { [string match sg13g2_tie* $master] } {
      continue
    }
    set is_flop [string match sg13g2_*df* $master]
    if { $is_flop } {
      incr spare_flops
      incr scan_flops
    } else {
      incr spare_gates
    }
    if { [$inst getName] in $spares_used } {
      lappend spares_found [$inst getName]
      set driven 0
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
          continue
        }
        set driver [driver_of [$iterm getNet]]
        if { [$iterm getNet] eq "NULL" } {
          lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] in use but open"
        } elseif { [$iterm isInputSignal] && $driver ne "NULL" &&
                   ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
          incr driven
        }
      }
      if { $driven == 0 } {
        lappend spare_faults "[$inst getName] in use but no input is driven by logic"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set driver [driver_of [$iterm getNet]]
      set pin    [[$iterm getMTerm] getName]
      if { $is_flop } {
        set tie [expr { $driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName] }]
        if { $pin eq "CLK" && ![regexp {^u_pad_clk_core[./]} [clock_source $inst CLK]] } {
          lappend spare_faults "[$inst getName]/CLK not on the core clock"
        } elseif { $pin eq "RESET_B" && $tie ne "sg13g2_tiehi" } {
          lappend spare_faults "[$inst getName]/RESET_B not tied high"
        } elseif { $pin eq "D" && $tie ne "sg13g2_tielo" } {
          lappend spare_faults "[$inst getName]/D not tied low"
        }
        continue
      }
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] drives a net"
      } elseif { [$iterm isInputSignal] && ($driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo") } {
        lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] not tied low"
      }
    }
    continue
  }
  if { [string match sg13g2_sdf* $master] } {
    incr scan_flops
  } elseif { [string match sg13g2_df* $master] } {
    incr plain_flops
  }
}
check [expr { $plain_flops == 0 }] "every flip-flop is a scan flop ($scan_flops scan, $plain_flops plain, $spare_flops spare)"
foreach name $spares_used {
  if { $name ni $spares_found } {
    lappend spare_faults "$name listed in use but not found"
  }
}
check [expr { $spare_gates + $spare_flops > 0 && [llength $spare_faults] == 0 }] \
  "$spare_gates spare gates and $spare_flops spare flops, [llength $spares_used] in use and the rest tied as spares ([llength $spare_faults] not[expr { [llength $spare_faults] ? ": [lrange $spare_faults 0 4]" : "" }])"

set lengths {}
set chained 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set mux ""
  foreach inst [$block getInsts] {
    if { [regexp [format {(u_scan_mux_%d|\[%d\\?\]\.u_scan_mux)[./]} $chain $chain] [$inst getName]] && \
         [string match sg13g2_mux2* [[$inst getMaster] getName]] } {
      set mux $inst
    }
  }
  if { $mux eq "" } {
    check 0 "chain $chain: scan mux u_scan_mux_$chain found"
    continue
  }

  # Walk back from the mux's scan input to the scan-in pad, through the
  # buffers, delay cells and inverter pairs that repair put on scan nets.
  set net [[$mux findITerm A1] getNet]
  set flops {}
  set ok 1
  set start ""
  set last_flop ""
  set lockup 0
  set missing_lockup 0
  set inversions 0
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      set ok 0
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match sg13g2_sdf* $master] } {
      if { $last_flop ne "" && [clock_source $cell CLK] ne [clock_source $last_flop CLK] && !$lockup } {
        incr missing_lockup
      }
      lappend flops $cell
      set last_flop $cell
      set lockup 0
      set net [[$cell findITerm SCD] getNet]
    } elseif { $master eq "sg13g2_dllrq_1" } {
      set lockup 1
      set net [[$cell findITerm D] getNet]
    } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set net [[$cell findITerm A] getNet]
    } elseif { [string match sg13g2_inv_* $master] } {
      incr inversions
      set net [[$cell findITerm A] getNet]
    } elseif { [regexp {^u_pad_spi_io_(\d)[./]} [$cell getName] -> pad_bit] && [[$driver getMTerm] getName] eq "p2c" } {
      set start $pad_bit
      break
    } else {
      set ok 0
      break
    }
    if { [llength $flops] > 1000000 } {
      set ok 0
      break
    }
  }
  lappend lengths [llength $flops]
  incr chained [llength $flops]
  check [expr { $ok && $start eq $chain }] \
    "chain $chain runs from spi_io\[$chain\] through [llength $flops] flops to [$mux getName]/A1"
  if { [llength $flops] } {
    set ends_on [[lindex $flops 0] getName]
    check [expr { ![string match *sync_q1* $ends_on] }] "chain $chain does not end on a synchronizer's first stage ($ends_on)"
  }
  check [expr { $missing_lockup == 0 }] "chain $chain has a lockup latch at each change of clock tree ($missing_lockup missing)"
  check [expr { $inversions % 2 == 0 }] "chain $chain passes an even number of inverters ($inversions)"
}

if { [llength $lengths] == $chain_count } {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check [expr { $longest > 0 && ($longest - $shortest) <= $chain_balance * $longest }] \
    "chains balanced within [expr { round($chain_balance * 100) }]%: $lengths"
}
check [expr { $chained == $scan_flops }] "every scan flop is on a chain ($chained of $scan_flops)"

# Scan enable reaches every scan flop from the scan_en pad through buffers.
set unreached 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    if { ![regexp {^u_pad_scan_en[./]} [clock_source $inst SCE]] } {
      incr unreached
    }
  }
}
check [expr { $unreached == 0 }] "scan enable of every scan flop comes from the scan_en pad ($unreached not)"

# ------------------------------------------------------------------------------
# Supplies and macro legality
# ------------------------------------------------------------------------------

# Every supply pin of every placed instance is on a supply net.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr { [llength $open_supplies] == 0 }] \
  "every supply pin is on a supply net ([llength $open_supplies] not: [lrange $open_supplies 0 4])"

# Macros lie inside the core and overlap nothing.
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend blocks $inst
  }
}
set illegal {}
foreach inst $blocks {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "[$inst getName] outside the core"
  }
  foreach other $blocks {
    if { [$other getName] <= [$inst getName] } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
         [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
check [expr { [llength $illegal] == 0 }] "macros inside the core and apart ([llength $illegal] not: $illegal)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { $failures } {
  puts "FLOORPLAN CHECK FAILED: $failures failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
