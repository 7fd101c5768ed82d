# ==============================================================================
# equiv.tcl  Equivalence of a gate netlist with the RTL
# ==============================================================================

package require json

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts stderr "equiv.tcl: $name is not set"
    exit 5
  }
  return $::env($name)
}

proc read_file { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file { path text } {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# A tool that fails ends the run with exit 5, apart from a failed proof.
proc run_tool { log args } {
  if { [catch { exec {*}$args >& $log }] } {
    puts stderr "equiv.tcl: [lindex $args 0] [lindex $args 1] failed, see [file normalize $log]"
    puts stderr [join [lrange [split [string trim [read_file $log]] \n] end-9 end] \n]
    exit 5
  }
}

set top        [setting EQUIV_TOP]
set sources    [lmap file [setting EQUIV_SOURCES] { file normalize $file }]
set netlist    [file normalize [setting EQUIV_NETLIST]]
set cell_libs  [setting EQUIV_LIBERTY]
set pad_lib    [setting EQUIV_PAD_LIBERTY]
set synth_exe  [setting EQUIV_SYNTH_EXE]
set check_exe  [setting EQUIV_CHECK_EXE]

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the physical path with the inputs one level below.
file mkdir [file join [setting EQUIV_DIR] inputs]
cd [setting EQUIV_DIR]
set run [pwd]
file delete -force report.json check.log check.out

# ------------------------------------------------------------------------------
# Top with split inout buses
# ------------------------------------------------------------------------------

# The reference writer refuses a bit of an inout bus on a pad pin. Both
# designs are therefore read through the same wrapper, whose inout ports are
# single bits, and which changes nothing else.
run_tool inputs/ports.log $synth_exe ports --top $top -o inputs/ports.json {*}$sources
set ports [dict get [json::json2dict [read_file inputs/ports.json]] modules $top ports]

set wrapper_top ${top}_split
set declarations {}
set connections  {}
dict for { name port } $ports {
  set direction [dict get $port direction]
  set width     [llength [dict get $port bits]]
  if { $direction eq "inout" && $width > 1 } {
    set bits {}
    for { set bit [expr { $width - 1 }] } { $bit >= 0 } { incr bit -1 } {
      lappend declarations "  inout ${name}_$bit"
      lappend bits ${name}_$bit
    }
    lappend connections "    .${name}(\{[join $bits {, }]\})"
  } else {
    set range [expr { $width > 1 ? "\[[expr { $width - 1 }]:0\] " : "" }]
    lappend declarations "  $direction $range$name"
    lappend connections  "    .${name}(${name})"
  }
}
write_file inputs/split_ports.v [join [list \
  "module $wrapper_top (" [join $declarations ",\n"] ");" \
  "  $top u_top (" [join $connections ",\n"] "  );" \
  "endmodule" ""] \n]

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# Pads and scan muxes are kept by dont_touch in synthesis, unread ones too,
# so the reference keeps every box.
set lib_options {}
foreach lib [concat $cell_libs $pad_lib] {
  lappend lib_options --lib $lib
}
run_tool inputs/reference.log $synth_exe ref --top $wrapper_top {*}$lib_options \
  -o inputs/reference.v --findings inputs/findings.txt --all-boxes --ignore-assertions \
  {*}$sources inputs/split_ports.v

# ------------------------------------------------------------------------------
# Pad cells
# ------------------------------------------------------------------------------

# Pad cells from their library would be boxes, which would leave the held
# test inputs free behind their pads. Pads with a plain function are read as
# logic instead. Three-state and bidirectional pads stay boxes, because the
# check reads no z where the RTL's x is taken as a free choice.
run_tool inputs/pad_models.log $synth_exe models --lib $pad_lib -o inputs/pad_library.v
set models {}
set modelled {}

# The first quantifier sets the greed of the whole pattern, so each match
# ends at the first endmodule.
set library [read_file inputs/pad_library.v]
foreach { model name } [regexp -all -inline {module (\w+?)\(.*?endmodule\n} $library] {
  if { ![string match *'bz* $model] } {
    append models $model
    lappend modelled $name
  }
}
write_file inputs/pad_models.v $models

set boxes {}
set cell {}
set pins [dict create]
foreach line [split [read_file $pad_lib] \n] {
  if { [regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name] } {
    set cell $name
    dict set pins $cell {}
  } elseif { [regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> name] } {
    set pin $name
  } elseif { [regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction] && $cell ne "" } {
    dict lappend pins $cell [list $pin $direction]
  }
}
dict for { name cell_pins } $pins {
  if { $name in $modelled || [llength $cell_pins] == 0 } {
    continue
  }
  set names [lmap entry $cell_pins { lindex $entry 0 }]
  append boxes "(* blackbox *)\nmodule $name ([join $names {, }]);\n"
  foreach entry $cell_pins {
    append boxes "  [lindex $entry 1] [lindex $entry 0];\n"
  }
  append boxes "endmodule\n"
}
write_file inputs/pad_boxes.v $boxes

# ------------------------------------------------------------------------------
# Hints
# ------------------------------------------------------------------------------

# Synthesis of the chip writes no stages for the same inout bus (FLOW-008),
# and without them the products in the coverage lanes stay undecided. The
# wrapper is therefore synthesized once more by the team's script, for its
# stages alone. They guide the search and are not believed.
set hint_dir [file join $run inputs hints]
file delete -force $hint_dir
file mkdir $hint_dir
set ::env(SYNTH_TOP)     $wrapper_top
set ::env(SYNTH_SOURCES) [concat $sources [file join $run inputs split_ports.v]]
set ::env(SYNTH_SDC)     [file normalize [setting EQUIV_SDC]]
set ::env(SYNTH_NETLIST) [file join $hint_dir netlist.v]
set ::env(SYNTH_REPORTS) $hint_dir
run_tool inputs/hints.log $synth_exe [setting EQUIV_SYNTH_SCRIPT]

# Each stage is read alone, so it gets the pad cells too.
set pad_cells [read_file inputs/pad_models.v][read_file inputs/pad_boxes.v]
foreach stage [glob -directory [file join $hint_dir stages] *.v] {
  set channel [open $stage a]
  puts -nonewline $channel $pad_cells
  close $channel
}

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

file copy -force $netlist inputs/netlist.v

# The three pad clocks are asynchronous, which needs the control rule off.
# Glitches and crossings are then left to the crossing check of sign-off.
# The RTL's x, such as a read past the end of an array, may take any value
# in the netlist. The findings of the reference list each.

set clocks [join [setting EQUIV_CLOCKS] {, }]
set held   [join [lmap pair [setting EQUIV_HOLD] { string map {= {: }} $pair }] {, }]
set quoted [join [lmap lib $cell_libs { format '%s' $lib }] {, }]

write_file job.yaml [join [list \
  "input_paths:" \
  "  - \['inputs/reference.v', 'inputs/reference.v.boxes', 'inputs/pad_models.v', 'inputs/pad_boxes.v'\]" \
  "  - \['inputs/netlist.v', 'inputs/split_ports.v', 'inputs/reference.v.boxes', 'inputs/pad_models.v', 'inputs/pad_boxes.v'\]" \
  "verilog_design1_top: '$wrapper_top'" \
  "verilog_design2_top: '$wrapper_top'" \
  "liberty_files: \[$quoted\]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: \[$clocks\]" \
  "control_rule: off" \
  "constants: \{$held\}" \
  "report_json: report.json" \
  "log_file: check.log" \
  "threads: [setting EQUIV_THREADS]" \
  "budget_wall_s: [setting EQUIV_WALL_S]" \
  "budget_rss_gb: [setting EQUIV_MEMORY_GB]" \
  "hints: \['inputs/hints/stages'\]" \
  ""] \n]

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Exit 0 alone is a pass. Exit 1 is a difference, and 2 (no answer) fails
# too, since a real fault can end there.
set status 0
if { [catch { exec $check_exe --config job.yaml >& check.out } message options] } {
  set code [dict get $options -errorcode]
  if { [lindex $code 0] ne "CHILDSTATUS" } {
    puts stderr "equiv.tcl: $message"
    exit 5
  }
  set status [lindex $code 2]
}
foreach line [split [read_file check.out] \n] {
  if { [regexp {Verdict: (.*)} $line -> verdict] } {
    puts "Equivalence: $verdict"
  }
}
puts "Equivalence: exit $status, job $run/job.yaml"
exit $status
