# Slow and fast corners for the stages that repair and judge timing

# read_timing_views reads one corner, so each Liberty file that it reads is
# filed under the corner being loaded, the memory macros' early and late views
# too.
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
  rename ::read_liberty ::read_liberty_any
  proc ::read_liberty {args} "::read_liberty_any -corner $corner {*}\$args"
  read_timing_views $kit_corner
  rename ::read_liberty {}
  rename ::read_liberty_any ::read_liberty
}

# The worst slew and capacitance against their limits, as a line of text
proc electrical_shares {} {
  set found {}
  foreach {check option} {slew -max_slew capacitance -max_capacitance} {
    sta::with_output_to_variable text [list report_check_types $option]
    if {[regexp -line {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} \
           $text -> pin limit value slack]} {
      lappend found [format "worst %s %.1f%% of its limit (%.2f of %.2f at %s)" \
        $check [expr {100.0 * $value / $limit}] $value $limit $pin]
    } else {
      lappend found "worst $check: no line found in the check report"
    }
  }
  return [join $found ", "]
}
