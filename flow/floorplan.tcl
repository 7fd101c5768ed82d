# ==============================================================================
# floorplan.tcl  Keep-out, macro placement and halos in the core
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set core  [$block getCoreArea]
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
set core_w [expr { [$core dx] / double($dbu) }]
set core_h [expr { [$core dy] / double($dbu) }]

foreach row [$block getRows] {
  set site [$row getSite]
  if { [$site getClass] eq "CORE" } {
    set ::site_width [expr { [$site getWidth] / double($dbu) }]
    set row_height   [expr { [$site getHeight] / double($dbu) }]
    break
  }
}
if { ![info exists row_height] } {
  utl::error FLW 912 "No core row to take the site from."
}

# ------------------------------------------------------------------------------
# Keep-out at the southwest core corner
# ------------------------------------------------------------------------------

# The keep-out is reserved for the process monitor and clamp of the next
# revision, so neither cells nor signal wires may enter it.
set keepout $::env(KEEPOUT_SIDE)
create_blockage -region [list $core_x $core_y \
                              [expr { $core_x + $keepout }] [expr { $core_y + $keepout }]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$core xMin] [$core yMin] \
    [expr { [$core xMin] + round($keepout * $dbu) }] [expr { [$core yMin] + round($keepout * $dbu) }]
}

# ------------------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  if { [regexp {u_list_ram[./]} $name] } {
    set list_macro $name
  } elseif { [regexp {u_bmp_ram_([01])[./]} $name -> bank] } {
    set bitmap_macro($bank) $name
  } elseif { [regexp {u_lb_([01])_([0-3])[./]} $name -> buffer lane] } {
    set linebuf_macro($buffer,$lane) $name
  }
}
if { ![info exists list_macro] || [array size bitmap_macro] != 2 || [array size linebuf_macro] != 8 } {
  utl::error FLW 911 "Expected 1 list, 2 bitmap and 8 line-buffer macros."
}

# ------------------------------------------------------------------------------
# Placement with halos
# ------------------------------------------------------------------------------

# Pins of these macros lie on the bottom edge of the cell, so the orientation
# decides which edge faces the logic.
set pin_edge {R0 south MX north R90 east R270 west R180 north MY south}
set pin_halo   20
set plain_halo 40

# Site grid rounded up, so that a gap measured from a snapped edge stays whole.
proc site_ceil { x } {
  return [expr { ceil($x / $::site_width - 1e-6) * $::site_width }]
}

# Place a macro with its lower-left corner at x, y in the core, snapped to the
# sites and rows, and block placement in its halo.
proc place_in_core { name x y orient } {
  upvar core_x core_x core_y core_y row_height row_height
  upvar pin_edge pin_edge pin_halo pin_halo plain_halo plain_halo
  upvar block block dbu dbu

  set x [expr { $core_x + [site_ceil $x] }]
  set y [expr { $core_y + floor($y / $row_height) * $row_height }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  foreach side {west south east north} {
    set halo($side) $plain_halo
  }
  set halo([dict get $pin_edge $orient]) $pin_halo
  create_blockage -region [list \
    [expr { [$box xMin] / double($dbu) - $halo(west) }] \
    [expr { [$box yMin] / double($dbu) - $halo(south) }] \
    [expr { [$box xMax] / double($dbu) + $halo(east) }] \
    [expr { [$box yMax] / double($dbu) + $halo(north) }]]
}

proc size_of { block name } {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

lassign [size_of $block $linebuf_macro(0,0)] linebuf_width linebuf_height
lassign [size_of $block $bitmap_macro(0)]    bitmap_width  bitmap_height
lassign [size_of $block $list_macro]         list_length   list_depth

# Line buffers: four lane pairs in a two-by-two array in the southeast, with
# room for the scanout between the array and the east pads. In each pair
# buffer 0's bank faces down onto a 220 um channel and buffer 1's bank,
# mirrored below it, faces up, so the lane's blend logic sits between the two
# pin rows. The gap between the columns is the only upright passage out of the
# lane channels below Metal5, so it is twice the pinless minimum.
set lane_channel    220.0
set column_gap       80.0
set row_gap          80.0
set list_channel     84.0
set scanout_margin  200.0
set pair_height [expr { 2 * $linebuf_height + $lane_channel }]
set array_width [expr { 2 * $linebuf_width + $column_gap }]

# The scanout margin takes at most 45% of the width that the list and the
# array leave free. On a smaller core both sides then narrow: with the
# margin fixed, a core 91 um smaller took it all from the list's channel,
# and global routing overflowed there on 700 gcell edges.
set free_width  [expr { $core_w - $list_depth - $array_width }]
set scanout_margin [expr { min($scanout_margin, 0.45 * $free_width) }]
set array_x     [site_ceil [expr { max($list_depth + $list_channel, $core_w - $scanout_margin - $array_width) }]]

foreach lane {0 1 2 3} {
  set x [expr { $array_x + ($lane % 2) * ($linebuf_width + $column_gap) }]
  set y [expr { ($lane < 2) ? $pair_height + $row_gap : 0.0 }]
  place_in_core $linebuf_macro(1,$lane) $x $y MX
  place_in_core $linebuf_macro(0,$lane) $x [expr { $y + $linebuf_height + $lane_channel }] R0
}

# Bitmap banks: side by side along the north edge, pins facing south onto the
# bitmap unit, even bank to the west.
set bank_gap 40.0
set bank_x [site_ceil [expr { ($core_w - 2 * $bitmap_width - $bank_gap) / 2 }]]
set bank_y [expr { $core_h - $bitmap_height }]
place_in_core $bitmap_macro(0) $bank_x $bank_y R0
place_in_core $bitmap_macro(1) [expr { $bank_x + $bitmap_width + $bank_gap }] $bank_y R0

# List: on the west edge at mid-height beside the host pads, turned so that its
# pins face east onto the fetch unit.
place_in_core $list_macro 0.0 [expr { ($core_h - $list_length) / 2 }] R90
