# Power grid: core ring fed from the supply pads, TopMetal straps, Metal1 rails, Metal5 over the SRAMs
read_db $::env(INPUT)
source flow/supplies.tcl

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) \
  -spacings $::env(PDN_RING_SPACING) -core_offsets $::env(PDN_RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
  -offset [expr {$::env(PDN_STRAP_PITCH) / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
  -offset [expr {$::env(PDN_STRAP_PITCH) / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -name sram -macro -cells $::env(SRAMS) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_STRAP_WIDTH) -pitch $::env(PDN_SRAM_STRAP_PITCH) \
  -offset [expr {$::env(PDN_SRAM_STRAP_PITCH) / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
global_connect

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT)
