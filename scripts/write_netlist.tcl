# Netlist from a layout DEF

# Read the views and the design
# LAYOUT_LEFS names the technology and cell views, LAYOUT_DEF the design and
# LAYOUT_NETLIST the Verilog file to write.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Write the cells and nets
write_verilog $::env(LAYOUT_NETLIST)
puts "Netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(LAYOUT_NETLIST)"
