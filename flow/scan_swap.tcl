# ==============================================================================
# scan_swap.tcl  Replace every flip-flop by its scan twin
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Twins with Q alone are smaller, so they take every flop whose Q_N is unread.
set scan_twin {
  sg13g2_dfrbp_1  {sg13g2_sdfrbp_1  sg13g2_sdfrbpq_1}
  sg13g2_dfrbp_2  {sg13g2_sdfrbp_2  sg13g2_sdfrbpq_2}
  sg13g2_dfrbpq_1 {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}
  sg13g2_dfrbpq_2 {sg13g2_sdfrbpq_2 sg13g2_sdfrbpq_2}
}

set flops {}
foreach inst [$block getInsts] {
  if { [dict exists $scan_twin [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The scan twin has two more pins, so each flop is made anew under its own name
# with its nets; SCD and SCE stay open until the chains are stitched.
set swapped [dict create]
set skipped {}
foreach inst $flops {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set clock  [$inst findITerm CLK]
  if { [$clock getNet] eq "NULL" } {
    lappend skipped $name
    continue
  }

  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { [$iterm getNet] ne "NULL" && $type ne "POWER" && $type ne "GROUND" } {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [dict get $scan_twin $master] with_qn q_only
  set twin [expr { [dict exists $pins Q_N] ? $with_qn : $q_only }]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for { pin net } $pins {
    [$scan findITerm $pin] connect $net
  }
  dict incr swapped "$master -> $twin"
}

global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
puts $report "Scan swap of [llength $flops] flip-flops"
dict for { pair count } $swapped {
  puts $report [format "  %-40s %6d" $pair $count]
}
puts $report "Left without scan (clock pin open): [llength $skipped]"
foreach name $skipped {
  puts $report "  $name"
}
close $report
utl::info FLW 921 "Scan swap: [expr { [llength $flops] - [llength $skipped] }] flops, [llength $skipped] left."
