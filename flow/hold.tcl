# Hold repair at both corners in bounded steps, and delay buffers beside
# the endpoints that the resizer leaves.
#
# At global route, with a 12 ps margin, the resizer's progress showed the
# same worst endpoint, a scan input fed over a long wire
# (u_score/partial[231] to u_score/qhalf[1].qword[1].data[34]/SI, 43 um),
# and the same total over 600 iterations while it added a buffer each; that
# run was stopped, and whether it would have ended was not found out. Its
# passes therefore run a hundred at a time, and stop once a hundred gain less
# than 1 ps of shortfall. In the tree stage the steps gave the same 2,530
# buffers as one unbounded call. An endpoint still short of the margin then
# gets a buffer beside itself, on its own pin, so that a long wire stays
# ahead of the buffer rather than behind it.

# Endpoints under the margin at SS or FF, each with its worse slack, and
# their shortfall in all. After route_3 a scan input missed hold by 29.9 ps
# at SS only, where these steps had looked at FF alone.
proc hold_shortfalls {margin} {
  set ends {}
  set total 0.0
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    lappend ends [list [get_property $path endpoint] $slack]
    set total [expr {$total + $margin - $slack}]
  }
  return [list $ends $total]
}

# The resizer's hold repair, a hundred passes at a time while they gain.
proc repair_hold_passes {margin} {
  set short [lindex [hold_shortfalls $margin] 1]
  for {set step 0} {$step < 50 && $short > 0.0} {incr step} {
    repair_timing -hold -hold_margin $margin -max_passes 100
    set now [lindex [hold_shortfalls $margin] 1]
    puts [format "hold repair step %d: shortfall under a %.0f ps margin %.1f ps, was %.1f ps" \
      $step $margin $now $short]
    if {$now > $short - 1.0} {
      break
    }
    set short $now
  }
}

# Up to four rounds of one buffer beside each endpoint still under the
# margin, where setup at SS keeps 50 ps more than the buffer can take. The
# begin and finish scripts open and close each round of changes.
proc hold_endpoint_buffers {margin begin finish} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set skipped 0
  for {set round 0} {$round < 4} {incr round} {
    set ends [lindex [hold_shortfalls $margin] 0]
    if {![llength $ends]} {
      break
    }
    uplevel #0 $begin
    foreach end $ends {
      lassign $end pin slack
      set setup [find_timing_paths -path_delay max -scenes ss -to $pin]
      if {![llength $setup] || [get_property [lindex $setup 0] slack] < 50.0} {
        incr skipped
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_end -net_name hold_end_net
      incr added
    }
    uplevel #0 $finish
  }
  lassign [hold_shortfalls $margin] ends short
  puts [format "hold repair: %d buffers beside endpoints, %d endpoints passed over for setup, %d endpoints under the %.0f ps margin, %.1f ps short in all" \
    $added $skipped [llength $ends] $margin $short]
}
