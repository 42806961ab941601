source $::env(FLOW_DIR)/common.tcl
read_physical_views
read_db $::env(INPUT)
set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring fed from the VDD and VSS pads, stripes across the core, rails along the rows
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {20.0 20.0} -spacings {5.0 5.0} \
  -core_offsets {15.0 15.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 100.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 100.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# the banks' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over the whole macro, so horizontal
# metal5 straps cross them and reach the TopMetal1 stripes above.
define_pdn_grid -macro -cells $sram_master -name bank_grid -orient {R0 MX} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net and on the grid
set missing 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr missing
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "power grid of $net: $message"
    incr missing
  }
}
if {$missing} {
  error "$missing supply connections missing"
}

write_db $::env(OUTPUT)
