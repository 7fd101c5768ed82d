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
# Core grid
# ------------------------------------------------------------------------------

# Lines wider than 5 um on TopMetal2 keep 5 um to a parallel neighbour (TM2.bR),
# so the ring pair and the straps are spaced for it on both top layers.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
             -widths 8.0 -spacings 5.0 -core_offsets 4.0 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -spacing 44.0 -pitch 100.0 \
               -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -spacing 44.0 -pitch 100.0 \
               -offset 20.0 -extend_to_core_ring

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
