# ==============================================================================
# spare_eco.tcl  Release 1.3 line-start change on spare cells
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scope u_core.u_scanout.u_read
set record [open $::env(ECO_RECORD) w]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc fail { message } {
  utl::error FLW 980 $message
}

proc register { name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match "${name}\$_*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    fail "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  fail "net [$net getName] has no driver"
}

proc inputs { inst } {
  set result {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend result $iterm
    }
  }
  return $result
}

proc is_register { inst } {
  return [string match "*\$_*DFF*" [$inst getName]]
}

proc loads { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend result $iterm
    }
  }
  return $result
}

# The registers that a net depends on, through any logic
proc support { net } {
  set key [$net getName]
  if { [info exists ::support_memo($key)] } {
    return $::support_memo($key)
  }
  set inst [[driver $net] getInst]
  if { [is_register $inst] } {
    set result [list [string map {\\ ""} [regsub {\$_.*} [$inst getName] ""]]]
  } else {
    set result {}
    foreach iterm [inputs $inst] {
      lappend result {*}[support [$iterm getNet]]
    }
    set result [lsort -unique $result]
  }
  set ::support_memo($key) $result
  return $result
}

# Every net of the logic in front of a net, up to the registers
proc cone { net } {
  set result [list $net]
  set inst [[driver $net] getInst]
  if { ![is_register $inst] } {
    foreach iterm [inputs $inst] {
      foreach member [cone [$iterm getNet]] {
        if { $member ni $result } {
          lappend result $member
        }
      }
    }
  }
  return $result
}

proc centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu }]
}

# ------------------------------------------------------------------------------
# Nets of the 1.2 logic that the change joins
# ------------------------------------------------------------------------------

set engine_reset  [pin_net [register u_core.u_regs.engine_reset] Q]
set start_pending [pin_net [register $scope.start_pending] Q]
set render_lost   [pin_net [register $scope.render_lost] Q]
set lost_reg      [register $scope.render_lost]
set underrun_reg  [register $scope.underrun_set]
set start_reg     [register $scope.eng_start]

# Start blocked: in front of eng_start, the last net that depends on the
# render buffer's clear flags and nothing else
set clear_flags [list $scope.clear_mask\[0\] $scope.clear_mask\[1\] \
                      $scope.clear_pending\[0\] $scope.clear_pending\[1\] $scope.display_buf]
set blocked ""
foreach net [cone [pin_net $start_reg D]] {
  set regs [support $net]
  if { [llength $regs] > 1 && [lsort $regs] eq [lsort $clear_flags] } {
    set blocked $net
    break
  }
}
if { $blocked eq "" } {
  fail "no net in front of eng_start carries the clear flags alone"
}
set blocked_loads [loads $blocked]

# Lost set: the gate in front of render_lost that takes engine_reset and
# render_lost; its third input is the engine's claim on the line.
set lost_gate ""
foreach net [cone [pin_net $lost_reg D]] {
  set inst [[driver $net] getInst]
  set nets [lmap iterm [inputs $inst] { $iterm getNet }]
  if { [llength $nets] == 3 && $engine_reset in $nets && $render_lost in $nets } {
    set lost_gate $inst
  }
}
if { $lost_gate eq "" } {
  fail "no gate in front of render_lost takes engine_reset and render_lost"
}
foreach iterm [inputs $lost_gate] {
  if { [$iterm getNet] ne $engine_reset && [$iterm getNet] ne $render_lost } {
    set owes_pin $iterm
  }
}
set engine_owes [$owes_pin getNet]

# Lost clear: the other input of the gate that drives render_lost/D, high
# when the scanout stops or a token is taken
set lost_d_gate [[driver [pin_net $lost_reg D]] getInst]
set lost_inputs [inputs $lost_d_gate]
if { [llength $lost_inputs] != 2 } {
  fail "render_lost/D is driven by [[$lost_d_gate getMaster] getName], not a two-input gate"
}
set lost_clear ""
foreach iterm $lost_inputs {
  if { [[driver [$iterm getNet]] getInst] ne $lost_gate } {
    set lost_clear [$iterm getNet]
  }
}

# Token next: the XOR of the token synchronizer's output and token_seen,
# which is token_event one cycle ahead
set token_sync [pin_net [register $scope.u_sync_token.sync_q2] Q]
set token_seen [pin_net [register $scope.token_seen] Q]
set token_next ""
foreach iterm [loads $token_seen] {
  set inst [$iterm getInst]
  set nets [lmap pin [inputs $inst] { $pin getNet }]
  if { [string match sg13g2_xor2_* [[$inst getMaster] getName]] && $token_sync in $nets } {
    set token_next [pin_net $inst X]
  }
}
if { $token_next eq "" } {
  fail "no XOR of the token synchronizer and token_seen"
}

# Stop: in front of run/D, the gate that takes display_en and scanout_reset.
# Its output is high while the scanout is told to stop (DISPLAY_EN low,
# SCANOUT_RESET or BIST).
set display_en    [pin_net [register u_core.u_regs.display_en] Q]
set scanout_reset [pin_net [register u_core.u_regs.scanout_reset] Q]
set stop ""
foreach net [cone [pin_net [register $scope.run] D]] {
  set inst [[driver $net] getInst]
  set nets [lmap pin [inputs $inst] { $pin getNet }]
  if { $display_en in $nets && $scanout_reset in $nets } {
    set stop $net
    set stop_gate $inst
  }
}
if { $stop eq "" } {
  fail "no gate in front of run takes display_en and scanout_reset"
}
if { [[$stop_gate getMaster] getName] ne "sg13g2_nand3b_1" ||
     [[$stop_gate findITerm A_N] getNet] ne $scanout_reset || [[$stop_gate findITerm B] getNet] ne $display_en } {
  fail "the stop gate [$stop_gate getName] is not the expected nand3b, so its sense is unknown"
}

# UNDERRUN: the pin of the gate in front of underrun_set that takes
# ENGINE_RESET or BIST, which already holds the flag back
set underrun_pin ""
foreach iterm [inputs [[driver [pin_net $underrun_reg D]] getInst]] {
  if { [lsort [support [$iterm getNet]]] eq [list u_core.u_mbist.bist_busy u_core.u_regs.engine_reset] } {
    set underrun_pin $iterm
  }
}
if { $underrun_pin eq "" } {
  fail "no input of the gate in front of underrun_set carries engine_reset or BIST alone"
}
set reset_or_bist [$underrun_pin getNet]

# Start issue: the pin of the gate in front of eng_start that takes
# start_pending
set issue_pin ""
foreach net [cone [pin_net $start_reg D]] {
  foreach iterm [inputs [[driver $net] getInst]] {
    if { [$iterm getNet] eq $start_pending } {
      set issue_pin $iterm
    }
  }
}
if { $issue_pin eq "" } {
  fail "start_pending does not reach the gate in front of eng_start"
}

# Start hold: in front of start_pending, the gate that takes start_pending
# and the clear flags; its third input is run without a token. Its output
# drives one pin.
set hold_gate ""
foreach net [cone [pin_net [register $scope.start_pending] D]] {
  set inst [[driver $net] getInst]
  set nets [lmap pin [inputs $inst] { $pin getNet }]
  if { [llength $nets] == 3 && $start_pending in $nets && $blocked in $nets } {
    set hold_gate $inst
  }
}
if { $hold_gate eq "" } {
  fail "no gate in front of start_pending takes it with the clear flags"
}
foreach iterm [inputs $hold_gate] {
  if { [$iterm getNet] ne $start_pending && [$iterm getNet] ne $blocked } {
    set running [$iterm getNet]
  }
}
foreach iterm [$hold_gate getITerms] {
  if { [$iterm isOutputSignal] } {
    set hold_net [$iterm getNet]
  }
}
set hold_pins [loads $hold_net]
if { [llength $hold_pins] != 1 } {
  fail "the start hold net [$hold_net getName] has [llength $hold_pins] loads"
}
set hold_pin [lindex $hold_pins 0]

puts $record "Nets joined"
foreach { label net } [list "engine reset" $engine_reset "start pending" $start_pending \
                         "render lost" $render_lost "start blocked" $blocked \
                         "engine owes" $engine_owes "lost clear" $lost_clear \
                         "token next" $token_next "stop" $stop "start hold" $hold_net \
                         "run, no token" $running "reset or BIST" $reset_or_bist] {
  puts $record [format "  %-16s %s" $label [$net getName]]
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# The core's 8 x 8 bins, as the spares were shared out
set core   [$block getCoreArea]
proc bin_of { point } {
  set core $::core
  set column [expr { min(7, max(0, int(8.0 * ([lindex $point 0] - [$core xMin]) / [$core dx]))) }]
  set row    [expr { min(7, max(0, int(8.0 * ([lindex $point 1] - [$core yMin]) / [$core dy]))) }]
  return "$column,$row"
}

set used {}

# The highest routing level of a net's wire, vias counted by their top layer
proc wire_level { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  while { [set opcode [$decoder next]] != 12 } {
    set layer ""
    if { $opcode in {0 1 2 3} } {
      set layer [$decoder getLayer]
    } elseif { $opcode == 6 } {
      set layer [[$decoder getVia] getTopLayer]
    } elseif { $opcode == 7 } {
      set layer [[$decoder getTechVia] getTopLayer]
    }
    if { $layer ne "" && [$layer getRoutingLevel] > $level } {
      set level [$layer getRoutingLevel]
    }
  }
  return $level
}
set top_level [[[[ord::get_db] getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]

# The free spare of a kind nearest the mean of the pins that it will join.
# Spares whose tie nets run above the revision's masks are passed over, since
# those wires would have to go.
proc take_spare { kind pins } {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [centre $iterm] px py
    set x [expr { $x + $px }]
    set y [expr { $y + $py }]
  }
  set target [list [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]]
  set best ""
  foreach inst [$::block getInsts] {
    if { ![string match "spare_${kind}_*" [$inst getName]] || $inst in $::used } {
      continue
    }
    set high 0
    foreach iterm [inputs $inst] {
      if { [wire_level [$iterm getNet]] > $::top_level } {
        set high 1
      }
    }
    if { $high } {
      continue
    }
    set gap [distance [inst_centre $inst] $target]
    if { $best eq "" || $gap < $best_gap } {
      set best $inst
      set best_gap $gap
    }
  }
  if { $best eq "" } {
    fail "no free spare $kind"
  }
  lappend ::used $best
  $best setDoNotTouch 0
  puts $::record [format "  %-22s %-18s bin %-4s %7.1f um from its pins" [$best getName] \
                    [[$best getMaster] getName] [bin_of [inst_centre $best]] $best_gap]
  return $best
}

# A spare input leaves its tie net for a net of the change
proc join_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old eq "NULL" || ![string match "spare_tie_*" [$old getName]] } {
    fail "[$inst getName]/$pin is not on a spare tie net"
  }
  lappend ::losing $old
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch 1
  $iterm connect $net
  lappend ::gaining $net
}

proc output_net { inst pin name } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    fail "[$inst getName]/$pin already drives [[$iterm getNet] getName]"
  }
  set net [odb::dbNet_create $::block $name]
  $iterm connect $net
  lappend ::losing $net
  return $net
}

# A load pin of the 1.2 logic moves to a new net
proc move_pin { iterm net } {
  set old [$iterm getNet]
  if { [wire_level $old] > $::top_level } {
    fail "[$old getName] runs above the revision's masks and cannot lose a pin"
  }
  lappend ::losing $old
  $iterm disconnect
  $iterm connect $net
  lappend ::gaining $net
}

set losing  {}
set gaining {}
puts $record "\nSpares used"

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

global_route -start_incremental

# The start also waits while the engine is in reset, as the scanout stops
# and in the cycle before a token. The issue gate takes start_pending & ~wait,
# and the hold gate's output is ANDed with ~(start_pending & running & wait),
# where wait = stop | reset | token next.
set gate [take_spare or2_1 [list $issue_pin $hold_pin]]
join_pin $gate A $engine_reset
join_pin $gate B $token_next
set reset_or_token [output_net $gate X eco_reset_or_token]

set gate [take_spare nor2_1 [list $issue_pin $hold_pin]]
join_pin $gate A $stop
join_pin $gate B $reset_or_token
set start_free [output_net $gate Y eco_start_free]

set gate [take_spare and2_1 [list $issue_pin]]
join_pin $gate A $start_pending
join_pin $gate B $start_free
set start_issue [output_net $gate X eco_start_issue]
move_pin $issue_pin $start_issue

set gate [take_spare nand2_1 [list $hold_pin]]
join_pin $gate A $start_pending
join_pin $gate B $running
set pending_idle_n [output_net $gate Y eco_pending_running_n]

set gate [take_spare or2_1 [list $hold_pin]]
join_pin $gate A $pending_idle_n
join_pin $gate B $start_free
set no_wait_hold [output_net $gate X eco_no_wait_hold]

set gate [take_spare and2_1 [list $hold_pin]]
join_pin $gate A $hold_net
join_pin $gate B $no_wait_hold
set start_hold [output_net $gate X eco_start_hold]
move_pin $hold_pin $start_hold

# Lost only once the start has gone out: the claim is masked while the start
# is pending (A1 stays tied low)
set gate [take_spare mux2_1 [list $owes_pin]]
join_pin $gate A0 $engine_owes
join_pin $gate S  $start_pending
set owes_started [output_net $gate X eco_owes_started]
move_pin $owes_pin $owes_started

# Start held: set by a reset while the start is pending, cleared as render_lost
set flop [take_spare dfrbpq_1 [list $owes_pin $underrun_pin]]
set flop_d [$flop findITerm D]
set start_held [output_net $flop Q $scope.start_held]

set gate [take_spare a21oi_1 [list $flop_d]]
join_pin $gate A1 $engine_reset
join_pin $gate A2 $start_pending
join_pin $gate B1 $start_held
set held_next_n [output_net $gate Y eco_held_next_n]

set gate [take_spare nor2_1 [list $flop_d]]
join_pin $gate A $lost_clear
join_pin $gate B $held_next_n
set held_next [output_net $gate Y eco_held_next]
join_pin $flop D $held_next

# The flop's clock and reset: the clock leaf and the reset net of the
# scanout's own registers nearest to it, each with room under the fanout limit
# of 8
proc nearest_net { pin_name inst } {
  set best ""
  foreach reg [$::block getInsts] {
    if { ![string match "$::scope.*\$_*DFF*" [$reg getName]] } {
      continue
    }
    set net [pin_net $reg $pin_name]
    if { [llength [loads $net]] >= 8 } {
      continue
    }
    set gap [distance [centre [driver $net]] [inst_centre $inst]]
    if { $best eq "" || $gap < $best_gap } {
      set best $net
      set best_gap $gap
    }
  }
  if { $best eq "" } {
    fail "no $pin_name net of $::scope has room for another load"
  }
  return $best
}
set clock_net [nearest_net CLK $flop]
set reset_net [nearest_net RESET_B $flop]
join_pin $flop CLK $clock_net
join_pin $flop RESET_B $reset_net
puts $record [format "  clock %s, reset %s" [$clock_net getName] [$reset_net getName]]

# No UNDERRUN for a line whose start was held
set gate [take_spare or2_1 [list $underrun_pin]]
join_pin $gate A $reset_or_bist
join_pin $gate B $start_held
set reset_bist_held [output_net $gate X eco_reset_bist_held]
move_pin $underrun_pin $reset_bist_held

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets that lost a pin lose their wires and are routed anew; each runs below
# Metal4, as checked above. Nets that only gained a pin keep their wires and
# get a branch. Tie nets left without a load keep their tie cell.
set losing  [lsort -unique $losing]
set gaining [lsort -unique $gaining]
foreach net $losing {
  set gaining [lsearch -all -inline -not -exact $gaining $net]
}
puts $record "\nNets routed anew ([llength $losing])"
foreach net $losing {
  puts $record "  [$net getName]"
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts $record "\nNets with a new branch ([llength $gaining])"
foreach net $gaining {
  puts $record "  [$net getName]"
}

# The new wiring keeps to Metal2 to ECO_TOP_LAYER, and Metal1 only to reach
# pins. The router takes a net's layers by a command of its own, so the
# layout script leaves that to the hook that ECO_LAYER_HOOK names. The router
# still moves some wires of neighbouring nets to make way, up to one layer
# higher, which the revision's masks allow for.
set ::eco_nets   [lmap net [concat $losing $gaining] { $net getName }]
set ::eco_layers Metal2-$::env(ECO_TOP_LAYER)
if { ![info exists ::env(ECO_LAYER_HOOK)] || ![file exists $::env(ECO_LAYER_HOOK)] } {
  fail "ECO_LAYER_HOOK names no file, so the rerouted nets' layers cannot be set"
}
source $::env(ECO_LAYER_HOOK)

global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
for { set round 1 } { 1 } { incr round } {
  detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $drc_report
  set channel [open $drc_report]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
  utl::info FLW 981 "Spare ECO route round $round: $markers markers"
  if { $markers == 0 } {
    break
  }
  if { $round == 4 } {
    fail "spare ECO route left $markers markers after $round rounds"
  }
}
check_placement
check_antennas

close $record
write_db $::env(RESULTS_DIR)/6_1_fill.odb
