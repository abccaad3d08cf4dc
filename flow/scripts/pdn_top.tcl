# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 runs across the whole die, over the slices too. TopMetal1 straps
# stand only where the slices leave room, in the strip and the channels.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slice grid
# The slices bring their supply up as TopMetal1 straps, which the TopMetal2
# straps above pick up. Nothing else is drawn over them.
define_pdn_grid -name slices -macro -cells aclr_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
