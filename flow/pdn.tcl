# Power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M9
# A power and a ground strap every 5.4 um cross every memory, the narrowest
# of which is 6.08 um wide, and every channel between them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.35

# Stack the rails up to M9
# Two columns of cuts keep each stack narrow, because every stack blocks
# tracks on the signal layers M3 to M7.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# Memory grids from the M4 supply pins through M5 and M8 to M9
# M8 straps cross only the memories. Over the rows they would cover rails of
# the other net and cut their stacks to M9. Cuts through V6 stand 78 nm and
# through V8 114 nm apart to meet those layers' spacing.
# The M8 straps are 0.64 um wide, because the M6 pad of each M5 to M8 stack
# takes the strap's width and M6 allows at most 640 nm across (M6.W.2). They
# keep the centre lines of the earlier 1.0 um straps.
# The M5 straps are 0.216 um wide, the next width that M5 allows above
# 0.12 um, so that each stack holds two columns of cuts. The drop on the
# smallest memory (sorter stage 5), which has the fewest stacks for its
# power, was 17.4 mV of VSS with 0.12 um straps, 2.49% of the supply.
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} \
  -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.744 -pitch 1.92 -offset 0.48
add_pdn_stripe -grid memories -layer M8 -width 0.64 -spacing 2.06 -pitch 5.4 -offset 1.18
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch 0.114
