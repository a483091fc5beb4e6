# Hand-off views against the final database: VIEW=lef the abstract's pins,
# VIEW=ss or VIEW=ff the Liberty model's arcs against flat timing at that corner

set root_dir [file normalize [file join [file dirname [info script]] ..]]
set view $::env(VIEW)
set result [file join $::env(CHECKS) view_check_$view.txt]
set report [file join $::env(CHECKS) view_check_$view.rpt]
file mkdir $::env(CHECKS)

source [file join [file dirname [info script]] verdict.tcl]

proc read_text {path} {
  if {![file exists $path]} {
    verdict "FAIL view_check $::view: $path not found"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set odb $::env(ODB)
if {![file exists $odb]} {
  verdict "FAIL view_check $view: database $odb not found"
}

if {$view eq "lef"} {
  source [file join $root_dir flow plan.tcl]
  set lef $::env(LEF)
  set lines [split [read_text $lef] \n]
  read_db $odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # LEF pins and obstructions, in database units
  set pins [dict create]
  set obstructions [dict create]
  set section ""
  foreach line $lines {
    if {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} {
      set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
    } elseif {[regexp {^  PIN (\S+)} $line -> name]} {
      set section pin
      dict set pins $name {use {} direction {} shapes {}}
    } elseif {$line eq "  OBS"} {
      set section obstruction
    } elseif {[regexp {^  END} $line]} {
      set section ""
    } elseif {$section eq "pin" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
      dict set pins $name use $use
    } elseif {$section eq "pin" && [regexp {^\s+DIRECTION (\S+) ;} $line -> direction]} {
      dict set pins $name direction $direction
    } elseif {$section ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      continue
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> a b c d]} {
      set rect [lmap value [list $a $b $c $d] {expr {round($value * $dbu)}}]
      if {$section eq "pin"} {
        dict with pins $name {
          lappend shapes [list $layer {*}$rect]
        }
      } elseif {$section eq "obstruction"} {
        dict lappend obstructions $layer $rect
      }
    }
  }
  if {![info exists size] || [dict size $pins] == 0} {
    verdict "FAIL view_check lef: $lef holds no macro size or no pin"
  }

  set faults {}
  if {$size ne [list [$die dx] [$die dy]]} {
    lappend faults "size [join $size x] against the die's [$die dx]x[$die dy]"
  }

  # signal pins: the netlist's ports, each on its planned edge and layer
  set ports 0
  set on_edge 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    if {![dict exists $pins $name]} {
      lappend faults "port $name has no pin"
      continue
    }
    set planned ""
    foreach {edge patterns} $pin_edges {
      foreach pattern $patterns {
        if {$planned eq "" && [string match $pattern $name]} {
          set planned $edge
        }
      }
    }
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    if {[dict get $pins $name direction] ne $direction} {
      lappend faults "$name is [dict get $pins $name direction], the port $direction"
    }
    set edges {}
    foreach shape [dict get $pins $name shapes] {
      lassign $shape layer a b c d
      if {$layer ni $pin_layers} {
        lappend faults "$name on $layer, outside $pin_layers"
      }
      if {$a <= 0} { lappend edges west }
      if {$c >= [lindex $size 0]} { lappend edges east }
      if {$b <= 0} { lappend edges south }
      if {$d >= [lindex $size 1]} { lappend edges north }
    }
    set edges [lsort -unique $edges]
    if {$edges ne $planned} {
      lappend faults "$name on the [join [expr {[llength $edges] ? $edges : {no}}] { and }] edge, planned $planned"
    } else {
      incr on_edge
    }
  }
  dict for {name pin} $pins {
    if {[dict get $pin use] ni {POWER GROUND} && [$block findBTerm $name] eq "NULL"} {
      lappend faults "pin $name is no port of the netlist"
    }
  }

  # supply pins on the top layers only
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    lappend supplies $name
    if {![dict exists $pins $name] || [dict get $pins $name use] ne [$net getSigType]} {
      lappend faults "supply $name has no pin of use [$net getSigType]"
      continue
    }
    set layers [lsort -unique [lmap shape [dict get $pins $name shapes] {lindex $shape 0}]]
    if {$layers ne [lsort $supply_layers]} {
      lappend faults "supply $name on [join $layers { }], planned $supply_layers"
    }
  }
  if {[llength $supplies] == 0} {
    lappend faults "the database has no supply net"
  }

  # every routing layer obstructed, and no pin covered
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[[[ord::get_db] getTech] findLayer [lindex $supply_layers end]] getRoutingLevel]} {
      if {![dict exists $obstructions [$layer getName]]} {
        lappend faults "no obstruction on [$layer getName]"
      }
    }
  }
  set covered 0
  dict for {name pin} $pins {
    foreach shape [dict get $pin shapes] {
      lassign $shape layer a b c d
      if {![dict exists $obstructions $layer]} {
        continue
      }
      foreach rect [dict get $obstructions $layer] {
        lassign $rect e f g h
        if {$a < $g && $e < $c && $b < $h && $f < $d} {
          incr covered
          if {$covered <= 3} {
            lappend faults "an obstruction on $layer covers $name"
          }
          break
        }
      }
    }
  }
  if {$covered > 3} {
    lappend faults "[expr {$covered - 3}] more pin shapes covered"
  }

  set figures [format "%d of %d ports on their planned edges, supplies %s on %s; %s" \
    $on_edge $ports [join $supplies { }] [join $supply_layers { }] [file tail $lef]]
  if {[llength $faults]} {
    verdict "FAIL view_check lef: [llength $faults] faults, [join [lrange $faults 0 4] {; }]; $figures"
  }
  verdict "PASS view_check lef: $figures"
}

# Timing models against flat timing at one corner: the latest model
# (LIBERTY, for the top's setup analysis) and the earliest (LIBERTY_MIN, for
# its hold analysis)
source [file join $root_dir flow libraries.tcl]
set spef $::env(SPEF)
if {![file exists $spef]} {
  verdict "FAIL view_check $view: $spef not found"
}

# A model's arcs: {port clock_port type} -> edge -> {index values}, an empty
# index for a scalar. Checks are tables of the input's transition, clock-to-
# output tables of the port net's capacitance.
proc read_model {liberty library_name} {
  set lines [split [read_text $liberty] \n]
  set arcs [dict create]
  set pin_capacitance [dict create]
  set templates [dict create]
  set library ""
  set port ""
  set table ""
  set template ""
  set other_types {}
  foreach line $lines {
    if {[regexp {^library \((\S+)\)} $line -> library]} {
    } elseif {[regexp {^\s+lu_table_template\((\S+)\)} $line -> template]} {
      set port ""
    } elseif {$template ne "" && [regexp {^\s+variable_1 : (\S+);} $line -> variable]} {
      dict set templates $template variable $variable
    } elseif {$template ne "" && [regexp {^\s+index_1\("([^"]+)"\)} $line -> index]} {
      dict set templates $template index [lmap value [split $index ,] {string trim $value}]
      set template ""
    } elseif {[regexp {^\s+bus\(} $line]} {
      set port ""
    } elseif {[regexp {^\s+pin\("?([^")]+)"?\)} $line -> port]} {
      set clock_port ""
      set type ""
    } elseif {$port ne "" && [regexp {^\s+capacitance : (\S+);} $line -> capacitance]} {
      dict set pin_capacitance $port $capacitance
    } elseif {[regexp {^\s+related_pin : "?([^";]+)"?;} $line -> clock_port]} {
    } elseif {[regexp {^\s+timing_type : (\S+);} $line -> type]} {
      if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
        lappend other_types "$type on $port"
      }
    } elseif {[regexp {^\s+(rise|fall)_constraint\((\S+)\)} $line -> edge used]} {
      set table constraint
      set index {}
      if {$used ne "scalar"} {
        if {![dict exists $templates $used index] || [dict get $templates $used variable] ne "constrained_pin_transition"} {
          verdict "FAIL view_check $::view: [file tail $liberty] checks $port by template $used, no table of the input's transition"
        }
        set index [dict get $templates $used index]
      }
    } elseif {[regexp {^\s+cell_(rise|fall)\(} $line -> edge]} {
      set table delay
      set index {}
    } elseif {[regexp {^\s+(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$table eq "delay" && [regexp {^\s+index_1\("([^"]+)"\)} $line -> loads]} {
      set index [lmap value [split $loads ,] {string trim $value}]
    } elseif {$table ne "" && [regexp {^\s+values\("([^"]+)"\)} $line -> values]} {
      set values [lmap value [split $values ,] {string trim $value}]
      if {[llength $values] != max(1, [llength $index])} {
        verdict "FAIL view_check $::view: [file tail $liberty] $port has [llength $values] values for [llength $index] index points"
      }
      if {$table eq "constraint" && $type in {setup_rising hold_rising}} {
        dict set arcs [list $port $clock_port [lindex [split $type _] 0]] $edge [list $index $values]
      } elseif {$table eq "delay" && $type eq "rising_edge"} {
        dict set arcs [list $port $clock_port output] $edge [list $index $values]
      }
      set table ""
    }
  }
  set kinds [lsort -unique [lmap key [dict keys $arcs] {lindex $key 2}]]
  if {$library ne $library_name || $kinds ne {hold output setup}} {
    verdict "FAIL view_check $::view: [file tail $liberty] is no timing model $library_name with setup, hold and clock-to-output arcs"
  }
  if {[llength $other_types]} {
    verdict "FAIL view_check $::view: arcs of a kind that this check does not compare, [join [lrange $other_types 0 2] {, }]"
  }
  return [list $arcs $pin_capacitance]
}

# A table read as the timer reads it: linear between index points, and
# beyond the ends along the outer segment
proc table_value {table x} {
  lassign $table index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $index] - 2 && $x > [lindex $index $i+1]} {
    incr i
  }
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set liberty $::env(LIBERTY)
set liberty_min $::env(LIBERTY_MIN)
lassign [read_model $liberty blaj_bsa_$view] latest_arcs pin_capacitance
lassign [read_model $liberty_min blaj_bsa_${view}_min] earliest_arcs pin_capacitance_min
if {$pin_capacitance ne $pin_capacitance_min} {
  verdict "FAIL view_check $view: the pin capacitances of [file tail $liberty] and [file tail $liberty_min] differ"
}

read_timing_views [string toupper $view]
read_db $odb
read_spef $spef

# The flat timing is set up as the models were written: clocks and case
# analysis of the functional constraints, no derate, uncertainty or
# exception. Inputs switch at the transitions compared below (the top adds its
# own driver); outputs drive the specification's load.
set wanted {create_clock set_case_analysis}
set load ""
foreach line [split [read_text [file join $root_dir constraints func.sdc]] \n] {
  if {[regexp {^(\S+)} $line -> command] && $command in $wanted} {
    eval $line
  }
  regexp {^set_load (\S+) \[all_outputs\]} $line -> load
}
if {$load eq ""} {
  verdict "FAIL view_check $view: no set_load on all outputs in constraints/func.sdc"
}
set_propagated_clock [all_clocks]
suppress_message STA 1010

# The resets are asynchronous and bounded only by set_max_delay to their
# synchronizers, which the model cannot express. The top gives them no delay.
set asynchronous_inputs {rst_n apb_presetn}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [lindex [get_property $clock sources] 0]] [get_name $clock]
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input" && ![dict exists $clock_ports $name] && $name ni $asynchronous_inputs} {
    lappend inputs $name
  } elseif {$direction eq "output"} {
    lappend outputs $name
  }
}
set_load $load [get_ports $outputs]

proc flat_arc {arguments kind} {
  set ends [find_timing_paths {*}$arguments -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set data [sta::time_sta_ui [$end data_arrival_time]]
  set clock [sta::time_sta_ui [$end target_clk_delay]]
  set margin [sta::time_sta_ui [$end margin]]
  switch $kind {
    setup { return [expr {$data - $clock + $margin}] }
    hold { return [expr {$clock - $data + $margin}] }
    output { return $data }
  }
}

# Flat arcs of every port against every clock: setup and hold from an input
# at 0, at each compared input transition (one on an index point, the others
# between points or at the end of the index), and clock-to-output as the
# latest and the earliest arrival. Each clock's delays replace the last's,
# since unset_output_delay crashes. Rows: {port clock_port kind transition
# model} -> edge -> flat value, where model is latest or earliest.
set transitions {10 30 120 250}
set flat [dict create]
foreach {clock_port clock} $clock_ports {
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach transition $transitions {
    set_input_transition $transition [get_ports $inputs]
    foreach name $inputs {
      foreach kind {setup hold} side {max min} {
        foreach edge {rise fall} {
          set value [flat_arc [list -${edge}_from [get_ports $name] -to [get_clocks $clock] -path_delay $side] $kind]
          if {$value ne ""} {
            foreach model {latest earliest} {
              dict set flat [list $name $clock_port $kind $transition $model] $edge $value
            }
          }
        }
      }
    }
  }
  foreach name $outputs {
    foreach edge {rise fall} {
      foreach model {latest earliest} side {max min} {
        set value [flat_arc [list -from [get_clocks $clock] -${edge}_to [get_ports $name] -path_delay $side] output]
        if {$value ne ""} {
          dict set flat [list $name $clock_port output $load $model] $edge $value
        }
      }
    }
  }
}

# Tolerance: 1 ps on a check at an index point and 2 ps between points, which
# the timer reads by linear interpolation, and 2 ps on a clock-to-output,
# whose table the timer reads so too and which lumps the port net's wire at
# its driver.
set tolerance {setup 2.0 hold 2.0 output 2.0}
set handle [open $report w]
puts $handle [format "%-24s %-9s %-6s %-8s %5s %-4s %9s %9s %10s" port clock arc model at edge model flat difference]
set compared [dict create latest 0 earliest 0]
set worst [dict create]
foreach model {latest earliest} {
  foreach kind {setup hold output} {
    dict set worst $model $kind 0.0
  }
}
set faults {}

# Every arc of each model has its flat counterpart, and every flat arc its
# model arc
foreach model {latest earliest} {
  set arcs [set ${model}_arcs]
  foreach key [dict keys $arcs] {
    lassign $key port clock_port kind
    if {$port in $asynchronous_inputs} {
      continue
    }
    foreach edge {rise fall} {
      set at [expr {$kind eq "output" ? [list $load] : $transitions}]
      foreach point $at {
        if {![dict exists $flat [list $port $clock_port $kind $point $model] $edge]} {
          lappend faults "$model $kind $port $edge against $clock_port not in the flat timing"
        }
      }
    }
  }
}
dict for {row edges} $flat {
  lassign $row port clock_port kind point model
  set arcs [set ${model}_arcs]
  dict for {edge reference} $edges {
    if {![dict exists $arcs [list $port $clock_port $kind] $edge]} {
      lappend faults "$model $kind $port $edge against $clock_port missing in the model"
      continue
    }
    set table [dict get $arcs [list $port $clock_port $kind] $edge]
    if {$kind eq "output"} {
      set value [table_value $table [expr {$point + [dict get $pin_capacitance $port]}]]
      set allowed [dict get $tolerance output]
    } else {
      set value [table_value $table $point]
      set allowed [expr {$point in [lindex $table 0] ? 1.0 : [dict get $tolerance $kind]}]
    }
    set difference [expr {$value - $reference}]
    puts $handle [format "%-24s %-9s %-6s %-8s %5s %-4s %9.2f %9.2f %10.2f" $port $clock_port $kind $model $point $edge $value $reference $difference]
    dict incr compared $model
    if {abs($difference) > abs([dict get $worst $model $kind])} {
      dict set worst $model $kind $difference
    }
    if {abs($difference) > $allowed} {
      lappend faults [format "%s %s %s %s against %s at %s: model %.1f, flat %.1f ps" $model $kind $port $edge $clock_port $point $value $reference]
    }
  }
}
close $handle

set figures [format "%d latest and %d earliest arcs at input transitions of %s ps; largest difference latest setup %.2f, hold %.2f, clock-to-output %.2f ps, earliest setup %.2f, hold %.2f, clock-to-output %.2f ps (tolerance 1 ps on an index point, else %.0f, %.0f and %.0f ps); %s, %s, %s, %s" \
  [dict get $compared latest] [dict get $compared earliest] [join $transitions {, }] \
  {*}[concat {*}[lmap model {latest earliest} {lmap kind {setup hold output} {expr {abs([dict get $worst $model $kind])}}}]] \
  {*}[dict values $tolerance] [file tail $liberty] [file tail $liberty_min] [file tail $odb] [file tail $spef]]
if {[dict get $compared latest] == 0 || [dict get $compared earliest] == 0} {
  verdict "FAIL view_check $view: no arc compared; $figures"
}
if {[llength $faults]} {
  verdict "FAIL view_check $view: [llength $faults] arcs apart, [join [lrange $faults 0 2] {; }]; $figures"
}
verdict "PASS view_check $view: $figures"
