# ==============================================================================
# pdn.tcl  Core ring, straps, rails and SRAM supply grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}        -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VDD   -pin_pattern {^vdd$}        -power
add_global_connection -net VSS   -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}       -ground
add_global_connection -net VSS   -pin_pattern {^vss$}        -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}      -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap offsets clear of the macro grids
# ------------------------------------------------------------------------------

# A macro grid joins its Metal5 straps to any TopMetal1 strap that crosses
# them, and clips that connection at the macro's edge. A core strap that
# straddles or runs beside a macro edge so gets clipped TopVia1 arrays next
# to the core grid's own via stacks, which break TV1.a, TV1.b and M5.b. The
# offsets of the upright TopMetal1 straps are therefore derived from the
# macros' east and west edges, and those of the level TopMetal2 straps from
# the north and south edges of the macros whose grid reaches TopMetal2 (the
# turned list macro), so that every strap keeps the clearance below from
# every such edge, whatever the outline. Of the offsets that keep it, the
# one with the widest clearance is taken.
#
# The VDD and VSS straps stand half a pitch apart, so every edge counts
# modulo 50 um, and a core about 90 um smaller than the frozen one left no
# offset with the clearance. The pitch is then shortened in steps of 0.5 um,
# with the spacing inside a pair, until an offset fits. It is never
# lengthened, so that the drop never grows.
set ::strap_width     6.0
set ::strap_pitch     100.0
set ::strap_clearance 2.0
set ::pitch_step      0.5
set ::pitch_floor     90.0

set pdn_block [ord::get_db_block]
set pdn_dbu   [$pdn_block getDbUnitsPerMicron]
set pdn_core  [$pdn_block getCoreArea]
set macro_x_edges {}
set macro_y_edges {}
foreach inst [$pdn_block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  lappend macro_x_edges [expr { [$box xMin] / double($pdn_dbu) }] [expr { [$box xMax] / double($pdn_dbu) }]
  if { [$inst getOrient] in {R90 R270 MXR90 MYR90} } {
    lappend macro_y_edges [expr { [$box yMin] / double($pdn_dbu) }] [expr { [$box yMax] / double($pdn_dbu) }]
  }
}
if { [llength $macro_x_edges] == 0 } {
  utl::error FLW 921 "No macro found for the strap offsets."
}

# Straps of a pair stand at offset and offset + pitch / 2 from the origin,
# repeated at the pitch, and pdngen measures the offset to a strap's centre
# line. The clearance from an edge is its distance to the nearer side
# of the nearest strap, negative where a strap covers the edge.
proc strap_clearance { edges origin offset pitch } {
  set worst 1e9
  foreach centre [list $offset [expr { $offset + $pitch / 2.0 }]] {
    foreach edge $edges {
      set t [expr { fmod($edge - $origin - $centre, $pitch) }]
      if { $t < 0 } {
        set t [expr { $t + $pitch }]
      }
      set distance [expr { min($t, $pitch - $t) - $::strap_width / 2.0 }]
      set worst [expr { min($worst, $distance) }]
    }
  }
  return $worst
}

# Pitch and offset of a layer's straps
proc strap_place { layer edges origin } {
  for { set pitch $::strap_pitch } { $pitch >= $::pitch_floor - 1e-9 } \
      { set pitch [expr { $pitch - $::pitch_step }] } {
    set best_offset ""
    set best_clearance -1e9
    for { set step 0 } { $step < round($pitch * 10) } { incr step } {
      set offset [expr { $step / 10.0 }]
      set clearance [strap_clearance $edges $origin $offset $pitch]
      if { $clearance > $best_clearance + 1e-9 } {
        set best_offset $offset
        set best_clearance $clearance
      }
    }
    if { $best_clearance >= $::strap_clearance } {
      utl::info FLW 923 [format "%s strap pitch %.1f um, offset %.1f um, %.2f um clear of %d macro edges" \
                           $layer $pitch $best_offset $best_clearance [llength $edges]]
      return [list $pitch $best_offset]
    }
  }
  utl::error FLW 922 [format "%s straps: no pitch from %.1f to %.1f um keeps %.2f um from the macro edges." \
                        $layer $::strap_pitch $::pitch_floor $::strap_clearance]
}

lassign [strap_place TopMetal1 $macro_x_edges [expr { [$pdn_core xMin] / double($pdn_dbu) }]] tm1_pitch tm1_offset
if { [llength $macro_y_edges] > 0 } {
  lassign [strap_place TopMetal2 $macro_y_edges [expr { [$pdn_core yMin] / double($pdn_dbu) }]] tm2_pitch tm2_offset
} else {
  set tm2_pitch  $::strap_pitch
  set tm2_offset 20.0
}

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Lines wider than 5 um on TopMetal2 keep 5 um to a parallel neighbour (TM2.bR),
# so the ring pair and the straps are spaced for it on both top layers.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
             -widths 8.0 -spacings 5.0 -core_offsets 4.0 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::strap_width \
               -spacing [expr { $tm1_pitch / 2.0 - $::strap_width }] \
               -pitch $tm1_pitch -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::strap_width \
               -spacing [expr { $tm2_pitch / 2.0 - $::strap_width }] \
               -pitch $tm2_pitch -offset $tm2_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The macros' supplies are upright Metal4 rails: VDD! in the periphery band
# along the pin edge, VDDARRAY! over the array and VSS! over the full height.
# Metal5 straps at a 30 um pitch cross every rail, with a VDD strap inside the
# periphery band for either orientation, and are tied up to TopMetal1.
set srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
           RM_IHPSG13_2P_256x32_c2_bm_bist}

define_pdn_grid -name sram_grid -macro -cells $srams -voltage_domains CORE \
                -orient {R0 MX MY R180} -halo {0 0 0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -spacing 11.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# The list macro is turned, so its rails run across and TopMetal1 straps of its
# own cross them, again with a VDD strap inside the periphery band.
define_pdn_grid -name list_grid -macro -cells $srams -voltage_domains CORE \
                -orient {R90 R270 MXR90 MYR90} -halo {0 0 0 0}
add_pdn_stripe -grid list_grid -layer TopMetal1 -width 4.0 -spacing 11.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid list_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid list_grid -layers {TopMetal1 TopMetal2}
