# Top power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M9
# The M9 straps stand on the lanes' pitch and offset, so that over each
# lane they lie on its M9 supply pins (lane_straps.tcl lays them there).
# The top has no M8 straps over its rows: M8 runs parallel to the rails,
# so it would reach them only through the M9 stacks, and a strap of the
# other net would cut every stack under it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.35

# Stack the rails up to M9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
