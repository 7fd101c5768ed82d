# ==============================================================================
# pad_ring.tcl  Pad ring of 56 pads, corners, fillers and bond pads
# ==============================================================================

set block [ord::get_db_block]

# The pad cell of a port bit, or of a supply pad, sits inside the wrapper
# u_pad_<name>, whatever the synthesized hierarchy calls it.
proc pad_cell { block name } {
  set found {}
  foreach inst [$block getInsts] {
    if { ![string match PAD* [[$inst getMaster] getType]] } {
      continue
    }
    if { [regexp "^u_pad_${name}(\[./\]|$)" [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Pad u_pad_$name: found [llength $found] pad cells ($found)."
  }
  return [lindex $found 0]
}

# Supply pads are named u_pad_<kind>_<side><n>, and each side takes its own in
# order of n.
proc side_pads { block side order } {
  set pads {}
  foreach entry $order {
    if { $entry in {VDD VSS IOVDD IOVSS} } {
      set kind [string tolower $entry]
      if { ![info exists next($kind)] } {
        set next($kind) 0
      }
      lappend pads [pad_cell $block ${kind}_$side$next($kind)]
      incr next($kind)
    } else {
      lappend pads [pad_cell $block $entry]
    }
  }
  return $pads
}

# ------------------------------------------------------------------------------
# Pad order
# ------------------------------------------------------------------------------

# North and south run west to east, east and west run south to north. The
# panel pads follow the connector counterclockwise from the southwest corner.
# Supply pads stand in front of the keep-out and the list macro, where a signal
# would have to route round them, and the clock pads sit at the ends of the
# north side, clear of the bitmap banks.
set north_order {VSS spi_sclk VDD IOVSS VSS IOVDD VDD VSS IOVDD IOVSS VDD VSS
                 clk_core clk_pix}
set west_order  {VSS IOVDD test_mode scan_en rst_n irq VDD IOVSS spi_cs_n
                 spi_io_0 spi_io_1 VDD spi_io_2 spi_io_3}
set south_order {VDD IOVSS lcd_r_0 lcd_r_1 lcd_r_2 lcd_r_3 lcd_r_4 IOVDD lcd_r_5
                 lcd_g_0 lcd_g_1 lcd_g_2 lcd_g_3 lcd_g_4}
set east_order  {lcd_g_5 lcd_b_0 lcd_b_1 lcd_b_2 IOVSS lcd_b_3 lcd_b_4 lcd_b_5
                 IOVDD lcd_pclk VSS lcd_hsync lcd_vsync lcd_de}

# ------------------------------------------------------------------------------
# Supply nets of the ring
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ------------------------------------------------------------------------------
# Rows and pads
# ------------------------------------------------------------------------------

set pad_length   $::env(IO_LENGTH)
set ring_offset  [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) }]

make_fake_io_site -name IOLibSite  -width 1            -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length  -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
              -corner_site IOLibCSite -offset $ring_offset

place_pads -row IO_NORTH [side_pads $block n $north_order]
place_pads -row IO_EAST  [side_pads $block e $east_order]
place_pads -row IO_SOUTH [side_pads $block s $south_order]
place_pads -row IO_WEST  [side_pads $block w $west_order]

place_corners sg13g2_Corner

set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
             sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

# ------------------------------------------------------------------------------
# Bond pads and terminals
# ------------------------------------------------------------------------------

set pad_cells {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)] $pad_cells

# The bond pads bring port pins on TopMetal2. Signal ports are moved to Metal5
# where the bond pad meets its pad, so that no signal pin lies above Metal5.
# Supply ports lie on the bond pads of the supply pads.
proc pin_box { inst pin layer } {
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq $layer } {
        set rect [$box getBox]
        [$inst getTransform] apply $rect
        return $rect
      }
    }
  }
  utl::error FLW 902 "[$inst getName]: no $pin shape on $layer."
}

proc add_port_pin { bterm layer rect } {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  $bpin setPlacementStatus FIRM
}

set supply_pin {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}
set metal5     [[ord::get_db_tech] findLayer Metal5]
set topmetal2  [[ord::get_db_tech] findLayer TopMetal2]
foreach name $pad_cells {
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  set bond   [$block findInst IO_BOND_$name]
  if { [dict exists $supply_pin $master] } {
    set net [[$inst findITerm [dict get $supply_pin $master]] getNet]
    [$bond findITerm pad] connect $net
    set bterm [$block findBTerm [$net getName]]
    if { $bterm eq "NULL" } {
      set bterm [odb::dbBTerm_create $net [$net getName]]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
    }
    set bond_box [$bond getBBox]
    set held 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box xMin] <= [$bond_box xMin] && [$box yMin] <= [$bond_box yMin] && \
             [$box xMax] >= [$bond_box xMax] && [$box yMax] >= [$bond_box yMax] } {
          set held 1
        }
      }
    }
    if { !$held } {
      add_port_pin $bterm $topmetal2 $bond_box
    }
  } else {
    set net [[$inst findITerm pad] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      add_port_pin $bterm $metal5 [pin_box $inst pad Metal5]
    }
  }
}

remove_io_rows
