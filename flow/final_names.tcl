# Before the final views

# Rename every net that shares its name with an instance
# Verilog keeps nets and instances in one name space, so a netlist written
# from the layout with both would not read back. The buffer trees behind
# node_ready name their nets after their buffers.
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename "[$net getName]_net"
    incr count
  }
}
puts "Names: $count nets renamed apart from their instances"
