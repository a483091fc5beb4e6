# Leaf buffers of the clock trees, placed at their registers before routing.
#
# The tree builder puts the last buffers of a gated subtree at the branch
# points of its H-tree, and a leaf net of the score unit's Q words then runs
# about 50 um from its buffer to a group of 5 to 13 registers that spans only
# 20 to 40 um. On the routed database of 341f504 those nets gave 50 to 136 ps
# of clock-pin slew at SS, against the 60 ps that sign-off allows at TT. The
# long wire belongs ahead of the buffer, where it carries one load: each leaf
# buffer goes to the centre of its registers, and a leaf whose registers
# themselves spread wide is cut into groups along its longer side, each with
# a copy of the buffer fed from the same net. The copies sit at the same depth
# of the tree, so the arrivals stay near their old ones; the repair at global
# route sees what changes.

# A leaf net: driven by a buffer of the tree, every load a clock pin of a
# register or a clock gate.
proc clock_leaf_sinks {net} {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]]} {
        return {}
      }
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [list $driver $sinks]
}

# Moves leaf buffers that sit over max_offset um from the centre of their
# registers, and cuts leaves whose registers span over max_span um (half
# perimeter) into groups of at most group_span um along the longer side.
# Returns the number of buffers moved and of copies added.
proc place_clock_leaves {block max_offset max_span group_span} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set copies 0
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf [clock_leaf_sinks $net]
    if {[llength $leaf]} {
      lappend leaves $leaf
    }
  }
  foreach leaf $leaves {
    lassign $leaf driver sinks
    set buffer [$driver getInst]
    set points {}
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
      lappend xs $x
      lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups 1
    if {double($dx + $dy) / $dbu > $max_span} {
      set groups [expr {int(ceil(double(max($dx, $dy)) / $dbu / $group_span))}]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set size [expr {int(ceil([llength $points] / double($groups)))}]
    set input_net [[$buffer findITerm A] getNet]
    set half_width [expr {[[$buffer getMaster] getWidth] / 2}]
    set half_height [expr {[[$buffer getMaster] getHeight] / 2}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {[llength $members] == 0} {
        continue
      }
      set sx 0
      set sy 0
      foreach member $members {
        incr sx [lindex $member 0]
        incr sy [lindex $member 1]
      }
      set cx [expr {$sx / [llength $members] - $half_width}]
      set cy [expr {$sy / [llength $members] - $half_height}]
      if {$group == 0} {
        lassign [$buffer getLocation] bx by
        if {$groups > 1 || double(abs($bx - $cx) + abs($by - $cy)) / $dbu > $max_offset} {
          $buffer setLocation $cx $cy
          $buffer setPlacementStatus PLACED
          incr moved
        }
        continue
      }
      set name "clkleaf_${copies}"
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set copy_net [odb::dbNet_create $block "${name}_net"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $copy_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "clock leaves: [llength $leaves], buffers moved to their registers: $moved, copies added: $copies"
  return [list $moved $copies]
}
