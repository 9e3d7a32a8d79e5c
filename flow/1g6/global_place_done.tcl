# After global placement

source $::env(LAYOUT_DIR)/scan_stitch.tcl

# Give every input that meets logic a buffer of its own
# The timing-driven placer keeps its repair, which was seen to remove the
# buffer of an AXI4-Lite data input and drive the logic from the port, so
# the buffer is put back beside the pin. Each input net is then held, so
# that no later repair adds a load to it or takes its buffer away. The
# ready input gets its tree and its buffer after the resize instead.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_MASTER)]
set added 0
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
       || [$bterm getName] in $::env(READY_TREE_PORTS) } {
    continue
  }
  set loads {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      set clocked [expr { $clocked || [[$iterm getMTerm] getSigType] eq "CLOCK" }]
    }
  }
  if { [llength $loads] == 0 || $clocked } {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if { [llength $loads] != 1 || ![string match BUF* [[$first getMaster] getName]] } {
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_buffer_master ${name}_port_buffer]
    set box [$bterm getBBox]
    $buffer setLocation [expr { max([$box xMin], [[$block getCoreArea] xMin]) }] \
      [expr { min([$box yMin], [[$block getCoreArea] yMax] - [$port_buffer_master getHeight]) }]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    incr added
  }
  $net setDoNotTouch 1
  incr held
}
puts "Ports: $added input buffers put back, $held input nets held"

# Move the port registers under their pins
# The A0 script finds its band as a soft blockage across the whole core, so
# a copy of the port band across the core stands while it runs. The port
# registers then take the band's rows under every north pin, and the open
# slot keeps only the tie cell of its ready output.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_band ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] && [$box yMax] == [$core yMax] && [$box xMin] == [$core xMin] } {
    set port_band $box
  }
}
if { $port_band eq "" } {
  utl::error FLW 702 "Ports: no port band under the north pins"
}
set full_band [odb::dbBlockage_create $block [$core xMin] [$port_band yMin] [$core xMax] [$core yMax]]
$full_band setSoft
source $::env(LAYOUT_DIR)/port_registers.tcl
odb::dbBlockage_destroy $full_band

source $::env(LAYOUT_DIR)/clock_gates.tcl
