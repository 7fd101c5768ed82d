# ==============================================================================
# em_geometry.tcl  Supply wires, vias and pad pins of a routed DEF
# ==============================================================================

foreach lef $::env(EM_LEFS) {
  read_lef $lef
}
read_def $::env(EM_DEF)

set block [ord::get_db_block]
set out   [open $::env(EM_GEOMETRY) w]
puts $out "units [$block getDbUnitsPerMicron]"

proc box_line { kind net layer cuts box } {
  puts $::out "$kind $net $layer $cuts [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set name [$net getName]

  # Block pins lie on the bond pads, where sign-off feeds the net
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        box_line pad $name [[$box getTechLayer] getName] 0 $box
      }
    }
  }

  # A via is one array, and its cuts are counted from its definition
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] } {
        box_line wire $name [[$box getTechLayer] getName] 0 $box
        continue
      }
      set via [$box getBlockVia]
      if { $via eq "NULL" } {
        set via [$box getTechVia]
      }
      set cuts 0
      foreach shape [$via getBoxes] {
        if { [[$shape getTechLayer] getType] eq "CUT" } {
          set cut_layer [[$shape getTechLayer] getName]
          incr cuts
        }
      }
      box_line via $name $cut_layer $cuts $box
    }
  }

  # Pins of macros, pads, pad fillers and bond pads carry current too. Their
  # shapes are in the master's frame, with the instance's origin and
  # orientation. Standard cells give only their outline.
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if { [string match CORE* [$master getType]] } {
      box_line cell $name - 0 [$inst getBBox]
      continue
    }
    puts $out "instance [$inst getName] [$inst getOrient] [join [$inst getOrigin]]"
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        if { [$shape getTechLayer] ne "NULL" } {
          box_line pin $name [[$shape getTechLayer] getName] 0 $shape
        }
      }
    }
  }
}
close $out
