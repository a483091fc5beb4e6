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
# clock-to-output, which hides hold misses at the top. Each corner gives two
# models of one cell: blaj_bsa_CORNER.lib with the latest clock-to-output
# (for the top's setup analysis, read_liberty -max) and blaj_bsa_CORNER_min.lib
# with the earliest (for its hold analysis, read_liberty -min). Both carry the
# same setup and hold checks of the inputs, as tables of the input's
# transition.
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
# The copy is read from elsewhere, so its own path names the original's.
regsub -all {\[info script\]} $constraints "{[file join $root_dir constraints func.sdc]}" constraints
set channel [file tempfile model_sdc]
puts -nonewline $channel $constraints
close $channel

set sta_input_port_default_clock 1
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc

# The model gives the block's own clock latency, without the source's.
set_clock_latency -source 0 [all_clocks]

set clock_ports [dict create]
foreach clock [all_clocks] {
  dict set clock_ports [get_full_name [lindex [get_property $clock sources] 0]] [get_name $clock]
}
set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_ports [get_full_name $port]]} {
    lappend data_inputs $port
  }
}

proc model_fault {message} {
  puts "Error: views $::view: $message"
  exit 1
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# The timer writes scalar setup and hold checks at the input transition that
# the constraints give. One model is written at each transition of the index,
# and their checks become tables of constrained_pin_transition; every other
# line must agree between them.
set input_transitions {5 10 20 40 80 160 320}
set models {}
foreach transition $input_transitions {
  set_input_transition $transition $data_inputs
  set path [file join $views_dir blaj_bsa_${view}_$transition.partial]
  write_timing_model -library_name blaj_bsa_$view -cell_name blaj_bsa $path
  lappend models [read_lines $path]
  file delete $path
}
set reference [lindex $models 0]
foreach model $models transition $input_transitions {
  if {[llength $model] != [llength $reference]} {
    model_fault "the model at an input transition of $transition ps has [llength $model] lines, at [lindex $input_transitions 0] ps [llength $reference]"
  }
}
set template "  lu_table_template(input_transition) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join $input_transitions {, }]\");\n  \}"
set latest {}
set constraint 0
set tables 0
for {set index 0} {$index < [llength $reference]} {incr index} {
  set line [lindex $reference $index]
  set others [lsort -unique [lmap model $models {lindex $model $index}]]
  if {[regexp {^(\s+)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
    lappend latest "$indent${edge}_constraint(input_transition) \{"
    set constraint 1
  } elseif {$constraint} {
    set values {}
    foreach model $models {
      if {![regexp {^(\s+)values\("([^",]+)"\);$} [lindex $model $index] -> indent value]} {
        model_fault "line [expr {$index + 1}] holds no scalar check: [lindex $model $index]"
      }
      lappend values $value
    }
    lappend latest "${indent}values(\"[join $values {, }]\");"
    set constraint 0
    incr tables
  } elseif {[llength $others] > 1} {
    model_fault "line [expr {$index + 1}] differs between input transitions: [join $others { | }]"
  } else {
    if {[regexp {^  lu_table_template\(template_1\)} $line]} {
      lappend latest {*}[split [subst $template] \n]
    }
    lappend latest $line
  }
}
if {$tables == 0 || [lsearch -glob $latest {*lu_table_template(input_transition)*}] < 0} {
  model_fault "no setup or hold check, or no template for them"
}

# The earliest clock-to-output of each output and clock port, at each load of
# the table: the flat timing's earliest arrival at the port, with the same
# load, less the latest, corrects the latest model's entry. The index is the
# port net's whole capacitance, the pin's own included, so the load on the
# port is the index less the pin's capacitance (at least 0). Slews alike.
set pin_capacitance [dict create]
set loads {}
set port ""
foreach line $latest {
  if {[regexp {^\s+pin\("?([^")]+)"?\)} $line -> port]} {
  } elseif {$port ne "" && [regexp {^\s+capacitance : (\S+);} $line -> capacitance]} {
    dict set pin_capacitance $port $capacitance
  } elseif {[regexp {^\s+index_1\("([^"]+)"\)} $line -> index] && $loads eq "" && [regexp {^\s+variable_1 : total_output_net_capacitance} $previous]} {
    set loads [lmap value [split $index ,] {string trim $value}]
  }
  set previous $line
}
if {[llength $loads] < 2} {
  model_fault "no load index of the clock-to-output tables"
}
# The timer writes the model without the constraints' derates, which the top
# applies itself; the flat timing here leaves them out too.
unset_timing_derate
set outputs [all_outputs]
set shift [dict create]
# Each clock times every output; those of the other clock have no common period.
suppress_message STA 1010
foreach {clock_port clock} $clock_ports {
  set_output_delay 0 -clock $clock $outputs
  foreach load $loads {
    foreach port $outputs {
      set name [get_full_name $port]
      set_load [expr {max(0.0, $load - [dict get $pin_capacitance $name])}] $port
    }
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set arrival {}
        foreach side {max min} {
          set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side -group_path_count 1]
          if {[llength $ends] == 0} {
            break
          }
          lappend arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        }
        if {[llength $arrival] == 2} {
          lassign $arrival late early
          set slew [expr {[get_property $port slew_max_$edge] - [get_property $port slew_min_$edge]}]
          dict lappend shift [list $name $clock_port $edge] [expr {$late - $early}] $slew
        }
      }
    }
  }
}

set earliest {}
set port ""
set clock_port ""
set table ""
set shifted 0
foreach line $latest {
  if {[regexp {^library \(blaj_bsa_(\S+)\)} $line]} {
    set line "library (blaj_bsa_${view}_min) \{"
  } elseif {[regexp {^\s+pin\("?([^")]+)"?\)} $line -> port]} {
    set clock_port ""
  } elseif {[regexp {^\s+related_pin : "?([^";]+)"?;} $line -> clock_port]} {
  } elseif {[regexp {^\s+(cell|rise|fall)_(rise|fall|transition)\(template_} $line -> what edge_or_kind]} {
    set table [expr {$what eq "cell" ? [list delay $edge_or_kind] : [list slew $what]}]
  } elseif {$table ne "" && [regexp {^(\s+)values\("([^"]+)"\);$} $line -> indent values]} {
    lassign $table kind edge
    set key [list $port $clock_port $edge]
    if {![dict exists $shift $key]} {
      model_fault "no earliest arrival at $port from $clock_port ($edge)"
    }
    set corrections [dict get $shift $key]
    set values [lmap value [split $values ,] {string trim $value}]
    if {[llength $corrections] != 2 * [llength $values]} {
      model_fault "$port from $clock_port: [llength $values] entries, [expr {[llength $corrections] / 2}] loads timed"
    }
    set new {}
    foreach value $values {delay slew} $corrections {
      set correction [expr {$kind eq "delay" ? $delay : $slew}]
      if {$kind eq "delay" && $correction < 0} {
        model_fault "$port from $clock_port ($edge): earliest arrival above the latest"
      }
      lappend new [format %.5f [expr {$value - $correction}]]
    }
    set line "${indent}values(\"[join $new {,}]\");"
    set table ""
    incr shifted
  }
  lappend earliest $line
}
if {$shifted == 0} {
  model_fault "no clock-to-output table"
}

foreach {suffix lines} [list "" $latest _min $earliest] {
  set channel [open [file join $views_dir blaj_bsa_${view}$suffix.lib] w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}
puts "views $view: $tables check tables of $input_transitions ps, $shifted earliest clock-to-output tables"
