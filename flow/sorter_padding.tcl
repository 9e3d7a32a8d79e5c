# Room beside the sorter's register stages

# Pad the registers of sorter stages 0 to 4
# B0 adds hold buffers on the short paths between these registers, so each
# keeps two free sites on either side for them.
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isSequential]
       && [regexp {sorter.*stage_?\[?([0-9]+)} [string map {\\ {}} [$inst getName]] -> stage]
       && $stage <= 4 } {
    lappend registers [$inst getName]
  }
}
if { [llength $registers] > 0 } {
  set_placement_padding -instances $registers -left 2 -right 2
}
puts "Padding: [llength $registers] sorter registers keep two sites on either side"
