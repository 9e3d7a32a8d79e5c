# Scan pins freed for placement

# Remove the cells that tie the scan pins low
# The pins stay open through the first global placement, so that neither
# the tie cells nor the chains pull the flops, and the chains are stitched
# by the flops' places right after it.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match scan_tie_* [$inst getName]] } {
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr count
  }
}
puts "Scan: $count tie cells removed ahead of placement"
