# Hand-off views of blaj_bsa: VIEW=lef gives the abstract, GDS, netlist,
# parasitics and constraints, VIEW=ss or VIEW=ff the timing model of that corner

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] plan.tcl]

set stage_dir $build_dir
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir [file normalize $::env(STAGE_DIR)]
}
set views_dir [file join [file dirname $build_dir] views]
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir [file normalize $::env(VIEWS_DIR)]
}
file mkdir $views_dir
set view $::env(VIEW)

# The free part of a box after the cuts are taken out, as rectangles. Slabs
# between the cut edges in x are split in y, and equal neighbours merged.
proc free_rects {box cuts} {
  lassign $box x0 y0 x1 y1
  set xs [list $x0 $x1]
  foreach cut $cuts {
    lappend xs [expr {max($x0, min($x1, [lindex $cut 0]))}] [expr {max($x0, min($x1, [lindex $cut 2]))}]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach cut $cuts {
      lassign $cut a b c d
      if {$a <= $left && $c >= $right} {
        lappend spans [list $b $d]
      }
    }
    set y $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span b d
      if {$b > $y} {
        lappend rects [list $left $y $right [expr {min($b, $y1)}]]
      }
      set y [expr {max($y, $d)}]
    }
    if {$y < $y1} {
      lappend rects [list $left $y $right $y1]
    }
  }
  set merged {}
  foreach rect [lsort -integer -index 1 [lsort -integer -index 3 [lsort -integer -index 0 $rects]]] {
    lassign [lindex $merged end] a b c d
    if {[llength $merged] && $b == [lindex $rect 1] && $d == [lindex $rect 3] && $c == [lindex $rect 0]} {
      lset merged end 2 [lindex $rect 2]
    } else {
      lappend merged $rect
    }
  }
  return $merged
}

if {$view eq "lef"} {
  read_db [file join $stage_dir final.odb]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set lef [file join $views_dir blaj_bsa.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # Pin shapes by layer, as the abstract gives them
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set pin_shapes [dict create]
  set in_pin 0
  foreach line $lines {
    if {[regexp {^  PIN } $line]} {
      set in_pin 1
    } elseif {[regexp {^  END } $line]} {
      set in_pin 0
    } elseif {$in_pin && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      continue
    } elseif {$in_pin && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> a b c d]} {
      dict lappend pin_shapes $layer [lmap value [list $a $b $c $d] {expr {round($value * $dbu)}}]
    }
  }

  # The abstract covers every occupied layer from edge to edge, its own pins
  # too, and the top's router then finds no access to them (DRT-0073). The
  # obstruction of a pin layer leaves each pin free with one routing pitch
  # around it, which makes room for an access via and nothing else.
  set die [[ord::get_db_block] getDieArea]
  set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set output {}
  set in_obstruction 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $line eq "  END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      lappend output $line
      if {![dict exists $pin_shapes $layer]} {
        lappend output [format "     RECT  %.4f %.4f %.4f %.4f ;" {*}[lmap value $box {expr {double($value) / $dbu}}]]
        continue
      }
      set pitch [[$tech findLayer $layer] getPitch]
      set cuts {}
      foreach shape [dict get $pin_shapes $layer] {
        lassign $shape a b c d
        lappend cuts [list [expr {$a - $pitch}] [expr {$b - $pitch}] [expr {$c + $pitch}] [expr {$d + $pitch}]]
      }
      foreach rect [free_rects $box $cuts] {
        lappend output [format "     RECT  %.4f %.4f %.4f %.4f ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
      }
      continue
    } elseif {$in_obstruction} {
      continue
    }
    lappend output $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $output \n]
  close $channel

  file copy -force [file join $stage_dir final.gds] [file join $views_dir blaj_bsa.gds]
  file copy -force [file join $stage_dir final.v] [file join $views_dir blaj_bsa.v]
  foreach corner {ss tt ff} {
    file copy -force [file join $stage_dir final_$corner.spef] [file join $views_dir blaj_bsa_$corner.spef]
  }
  foreach mode {func shift} {
    file copy -force [file join $root_dir constraints $mode.sdc] [file join $views_dir blaj_bsa_$mode.sdc]
  }
  exit
}

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output, which hides hold misses at the top.
set kit_corner [string toupper $view]
read_timing_views $kit_corner
read_db [file join $stage_dir final.odb]
read_spef [file join $stage_dir final_$view.spef]

# The constraints without set_driving_cell, which the model would otherwise
# count into every arc from the clock port, and without set_load. The model
# takes the port load out before it times the outputs, but the delays that
# the constraints' own timing leaves behind keep it, and the tables would
# count it twice.
set channel [open [file join $root_dir constraints func.sdc]]
set constraints [read $channel]
close $channel
regsub -all -line {^(set_driving_cell|set_load) .*$} $constraints {} constraints
set channel [file tempfile model_sdc]
puts -nonewline $channel $constraints
close $channel

set sta_input_port_default_clock 1
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc

# The model gives the block's own clock latency, without the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name blaj_bsa_$view -cell_name blaj_bsa \
  [file join $views_dir blaj_bsa_$view.lib]
