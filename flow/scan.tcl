# Scan insertion by odb edits, because scan_replace fails on ASAP7

# Swap every plain flop for the scan flop of the same drive and flavour, with
# its scan enable on scan_en. A new instance takes the old one's name, since
# the kit's scan flops have two more pins and odb cannot swap masters.
proc swap_scan_flops {block scan_enable} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    set name [$master getName]
    if {[string match SDF* $name] || [string match ICG* $name] || [$master isBlock]} {
      continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavor]} {
      error "scan: $name of [$inst getName] has no scan equivalent"
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    set inst_name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# Column-wise serpentine order, so that neighbours in a chain are neighbours
# on the die. Locations are in database units, the column width in microns.
proc serpentine_order {insts column_width dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($column_width * $dbu))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# A chain must not end on a synchronizer's first stage, which would then
# drive a port besides its second stage.
proc first_sync_stage {inst} {
  return [string match */stage1_q* [$inst getName]]
}

proc move_legal_end {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_sync_stage [lindex $flops $index]]} {
      set last [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $last]]
    }
  }
  error "scan: every flop of a chain is a synchronizer's first stage"
}

proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# SI of each flop on the previous flop's QN, the first on the scan input and
# the last on the scan output. SDFH has only QN, so the chain inverts at each flop.
proc connect_chain {block flops index} {
  set net [port_net $block [$block findBTerm "scan_in\[$index\]"]]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[$scan_out getNet] ne "NULL"} {
    $scan_out disconnect
  }
  $scan_out connect $net
}

# Chains 0 to 6 share the clk flops in serpentine order, chain 7 takes the
# pclk flops. Returns the chains as lists of instances.
proc stitch_scan_chains {block core_chains column_width} {
  set domains [dict create]
  foreach clock {clk pclk} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    dict set domains $clock [serpentine_order $flops $column_width [$block getDbUnitsPerMicron]]
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set clk_flops [dict get $domains clk]
  set pclk_flops [dict get $domains pclk]
  if {[llength $clk_flops] + [llength $pclk_flops] != $scan_flops} {
    error "scan: $scan_flops scan flops, but [llength $clk_flops] on clk and [llength $pclk_flops] on pclk"
  }

  set chains {}
  set length [expr {int(ceil(double([llength $clk_flops]) / $core_chains))}]
  for {set index 0} {$index < $core_chains} {incr index} {
    set chain [lrange $clk_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    lappend chains [move_legal_end $chain]
  }
  lappend chains [move_legal_end $pclk_flops]

  set index 0
  foreach chain $chains {
    connect_chain $block $chain $index
    incr index
  }
  return $chains
}

# A buffer tree by location: each level gathers its loads into squares of
# the given pitch and drives each square from one buffer at its centre.
proc buffer_tree {block net_name levels} {
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set level 0
  foreach {pitch cell} $levels {
    set master [[ord::get_db] findMaster $cell]
    set groups [dict create]
    foreach load $loads {
      lassign $load iterm x y
      dict lappend groups "[expr {int($x / $pitch)}],[expr {int($y / $pitch)}]" $load
    }
    set loads {}
    set index 0
    dict for {key members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        lassign $member iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set name ${net_name}_tree_${level}_$index
      set buffer [insert_cell $block $master $name [lmap member $members {lindex $member 0}] $x $y]
      lappend loads [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "$net_name: level $level, [dict size $groups] buffers of $cell"
    incr level
  }
}

# One buffer between a net and some of its loads, placed at x y in microns.
# The loads must share one net.
proc insert_cell {block master name iterms x y} {
  set dbu [$block getDbUnitsPerMicron]
  set old_net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Hold delay at stitching. A scan input has no minimum input delay and is
# timed from the mean clock arrival, so the head of each chain gets a short
# delay chain beside its first flop. A link between flops far apart joins
# two clock leaves whose arrivals differ, and its wire is long, so it gets
# one buffer beside the scan input at its far end, where a later hold buffer
# would otherwise sit behind the wire.
proc scan_hold_delays {block chains head_stages link_length} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set heads 0
  set links 0
  set count 0
  foreach chain $chains {
    set previous ""
    foreach flop $chain {
      lassign [[$flop findITerm SI] getAvgXY] found x y
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      if {$previous eq ""} {
        for {set stage 0} {$stage < $head_stages} {incr stage} {
          insert_cell $block $master scan_hold_$count [list [$flop findITerm SI]] $x $y
          incr count
        }
        incr heads
      } else {
        lassign [[$previous findITerm QN] getAvgXY] found from_x from_y
        set length [expr {(abs($from_x / double($dbu) - $x) + abs($from_y / double($dbu) - $y))}]
        if {$length > $link_length} {
          insert_cell $block $master scan_hold_$count [list [$flop findITerm SI]] $x $y
          incr count
          incr links
        }
      }
      set previous $flop
    }
  }
  puts [format "scan hold delays: %d chain heads of %d stages, %d links over %.0f um, %d buffers" \
    $heads $head_stages $links $link_length $count]
}
