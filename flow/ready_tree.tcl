# Buffer trees behind the ready input

# Repeaters are the buffers and inverters that only pass a signal on
proc repeater { inst } {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc inverting { inst } {
  string match INV* [[$inst getMaster] getName]
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Walk the repeaters below a net and sort the pins they reach by polarity
proc repeater_tree { root } {
  set repeaters {}
  set true_pins {}
  set inverted_pins {}
  set nets [list [list $root 0]]
  while { [llength $nets] > 0 } {
    lassign [lindex $nets end] net inverted
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [repeater $inst] && [output_of $inst] ne "NULL" } {
        lappend repeaters $inst
        lappend nets [list [output_of $inst] [expr { $inverted ^ [inverting $inst] }]]
      } elseif { $inverted } {
        lappend inverted_pins $iterm
      } else {
        lappend true_pins $iterm
      }
    }
  }
  return [list $repeaters $true_pins $inverted_pins]
}

# Split located items into compact groups of at most a given size
proc split_groups { items size } {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -real -index [expr { $wide ? 1 : 2 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# Drive pins from a net through buffers placed at the middle of their groups
# The levels go on up to a single buffer, so that the gate at the root sees
# one load. Nets take a prefix apart from the buffers', because a netlist
# written from the layout keeps nets and instances in one name space.
proc build_tree { root pins prefix net_prefix master fanout } {
  set block [ord::get_db_block]
  set items {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set level 0
  set count 0
  while { [llength $items] > 1 } {
    set next {}
    set index 0
    foreach group [split_groups $items $fanout] {
      set xs [lmap item $group { lindex $item 1 }]
      set ys [lmap item $group { lindex $item 2 }]
      set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
      set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      set name ${prefix}_${level}_${index}
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr { $x - [$master getWidth] / 2 }] $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${net_prefix}_${level}_${index}]
      [$buffer findITerm Y] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr count
    }
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $root
  }
  return $count
}

# Rebuild the wide nets behind each fast port as trees by place
# The repair after placement drives the about 1,100 load enables behind
# node_ready through chains of up to eleven small buffers and inverters.
# Every net that the port reaches through repeaters and one gate, and that
# fans out to more than a tree's leaf, gets a tree of large buffers built by
# place instead, with an inverter at its root for pins that take the
# inverted signal.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(READY_TREE_BUFFER)]
set inverter [[ord::get_db] findMaster $::env(READY_TREE_INVERTER)]
set fanout $::env(READY_TREE_FANOUT)
foreach port $::env(READY_TREE_PORTS) {
  set port_net [[$block findBTerm $port] getNet]
  lassign [repeater_tree $port_net] repeaters true_pins inverted_pins
  set roots [list $port_net]
  foreach iterm [concat $true_pins $inverted_pins] {
    set net [output_of [$iterm getInst]]
    if { $net ne "NULL" && [lsearch -exact $roots $net] < 0 } {
      lappend roots $net
    }
  }

  set index 0
  foreach root $roots {
    lassign [repeater_tree $root] repeaters true_pins inverted_pins
    if { [llength $true_pins] + [llength $inverted_pins] <= $fanout } {
      continue
    }
    set old_nets [lmap inst $repeaters { output_of $inst }]
    foreach inst $repeaters {
      odb::dbInst_destroy $inst
    }
    foreach iterm [concat $true_pins $inverted_pins] {
      $iterm disconnect
    }
    foreach net $old_nets {
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
    set count [build_tree $root $true_pins ${port}_tree_${index} ${port}_branch_${index} $buffer $fanout]
    if { [llength $inverted_pins] > 0 } {
      set driver [odb::dbInst_create $block $inverter ${port}_tree_${index}_inverse]
      set box [[lindex [$root getITerms] 0] getBBox]
      $driver setLocation [$box xMin] [$box yMin]
      $driver setPlacementStatus PLACED
      [$driver findITerm A] connect $root
      set inverse [odb::dbNet_create $block ${port}_branch_${index}_inverted]
      [$driver findITerm Y] connect $inverse
      incr count [build_tree $inverse $inverted_pins ${port}_tree_${index}_inverse \
        ${port}_branch_${index}_inverse $buffer $fanout]
    }
    puts [format "Tree: %s net %s, %d pins through %d buffers instead of %d repeaters" $port \
      [$root getName] [expr { [llength $true_pins] + [llength $inverted_pins] }] $count [llength $repeaters]]
    incr index
  }

  # Leave exactly one buffer on the port net
  # Every switching port needs a buffer of its own, and the repairs after the
  # tree were seen to hang a gate on this net beside it. The net is marked
  # do-not-touch, so that no later repair adds, moves or removes its loads.
  set loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set first [lindex $loads 0]
  if { [llength $loads] != 1 || ![repeater [$first getInst]] || [inverting [$first getInst]] } {
    set port_buffer [odb::dbInst_create $block $buffer ${port}_input]
    set box [[$block findBTerm $port] getBBox]
    $port_buffer setLocation [$box xMin] [$box yMin]
    $port_buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${port}_buffered]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm Y] connect $buffered
    set first [$port_buffer findITerm A]
  }
  $port_net setDoNotTouch 1
  puts [format "Port: %s drives only %s (%s)" $port [[$first getInst] getName] \
    [[[$first getInst] getMaster] getName]]
}
