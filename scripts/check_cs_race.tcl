# ==============================================================================
# check_cs_race.tcl  Chip-select reset against the last SPI clock edge
# ==============================================================================

set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CS_RACE_DB)
read_spef $::env(CS_RACE_SPEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(CS_RACE_SDC)

set margin $::env(CS_RACE_MARGIN)

# The chip-select path starts at a port and shares no clock path with the
# bridge registers, so their hold requirement takes no reconvergence credit.
set sta_crpr_enabled 0

# ------------------------------------------------------------------------------
# Chip-select registers
# ------------------------------------------------------------------------------

# Reset pins of the SPI target that spi_cs_n reaches, and the earliest fall
# of any, which asserts the reset. rst_n has no input delay, so only the
# chip-select path gives these pins an arrival.
set reset_count   0
set reset_arrival ""
set reset_pin     ""
foreach pin [all_registers -async_pins] {
  if { ![string match u_core.u_spi.* [get_full_name $pin]] } {
    continue
  }
  set value [get_property $pin arrival_min_fall]
  if { $value eq "" || abs($value) > 1e6 } {
    continue
  }
  incr reset_count
  if { $reset_arrival eq "" || $value < $reset_arrival } {
    set reset_arrival $value
    set reset_pin [get_full_name $pin]
  }
}

# ------------------------------------------------------------------------------
# Registers behind them
# ------------------------------------------------------------------------------

# Data pins of the host bridge on the SPI clock: the write FIFO, the
# read-request toggle and the held read address. Each must take the last
# edge before chip select clears the registers that feed it.
set data_pins {}
foreach pin [all_registers -clock clk_spi -data_pins] {
  if { [string match u_core.u_bridge.* [get_full_name $pin]] && [get_property $pin lib_pin_name] eq "D" } {
    lappend data_pins $pin
  }
}

# The hold requirement of a data pin is the latest clock at its register,
# plus its hold time and the hold uncertainty, which the end of its worst
# hold path gives. The reset pin stands in for the output of the register
# that it clears, which is later still, so the check errs on the safe side.
set required ""
set required_pin ""
foreach path [find_timing_paths -to $data_pins -path_delay min -group_path_count [llength $data_pins] \
                -endpoint_path_count 1] {
  set end   [lindex [get_property $path points] end]
  set value [expr { [get_property $end arrival] - [get_property $path slack] }]
  if { $required eq "" || $value > $required } {
    set required $value
    set required_pin [get_full_name [get_property $path endpoint]]
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if { $reset_arrival eq "" || $required eq "" } {
  puts "FAIL  $corner: $reset_count chip-select reset pins and [llength $data_pins] bridge data pins found"
  exit 1
}

set race_margin [expr { $reset_arrival - $required }]
puts [format "%-5s chip-select registers %3d, earliest reset %.3f ns at %s" \
        $corner $reset_count $reset_arrival $reset_pin]
puts [format "%-5s bridge data pins      %3d, latest hold   %.3f ns at %s" \
        $corner [llength $data_pins] $required $required_pin]
puts [format "%-5s margin %.3f ns, at least %.3f ns asked" $corner $race_margin $margin]

if { $race_margin < $margin } {
  puts "FAIL  $corner: chip select resets the transfer before the last SPI edge is taken"
  exit 1
}
puts "PASS  $corner"
