# Memory macro derates, sourced by the SDC of each mode
#
# The memory macros have only a typical (TT) view. At each corner we move
# their delays and their setup and hold checks by the kit's own ratio of that
# corner to TT (memory_scale.tcl), but only where that is pessimistic, since a
# derate on a typical-only view must never help a path. On top of that they
# take twice the cell margin, 10% either way. So a late delay or a check is
# scaled by 1.10 times the larger of the ratio and 1, and an early delay by
# 0.90 times the smaller. At SS a late read takes 1.63 times the typical
# delay and its early delay stays at 0.90, and at FF the reverse.
#
# A session that reads the kit's view takes the corner from the standard-cell
# libraries loaded, so it must hold exactly one. The flow's stages time both
# corners in one session, where a derate cannot differ by corner, so they
# read early and late views already scaled for their corner
# (read_timing_views in flow/libraries.tcl sets ::memory_views_scaled) and
# the derates below add only the margin.

source [file join [file dirname [info script]] memory_scale.tcl]

if {[info exists ::memory_views_scaled] && $::memory_views_scaled} {
  set memory_ratios {delay 1.0 setup 1.0 hold 1.0}
} else {
  set memory_corners {}
  foreach memory_corner {SS TT FF} {
    if {[llength [get_libs -quiet *_${memory_corner}_*]]} {
      lappend memory_corners $memory_corner
    }
  }
  if {[llength $memory_corners] != 1} {
    error "memory derates: the kit's memory views need the standard cells of exactly one corner, found '$memory_corners'"
  }
  set memory_ratios [dict get $memory_scale [lindex $memory_corners 0]]
}

set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set memory_delay [dict get $memory_ratios delay]
set_timing_derate -early [expr {0.90 * min(1.0, $memory_delay)}] -cell_delay $memory_cells
set_timing_derate -late [expr {1.10 * max(1.0, $memory_delay)}] -cell_delay $memory_cells
set_timing_derate -late [expr {1.10 * max(1.0, [dict get $memory_ratios setup])}] -cell_check $memory_cells
set_timing_derate -early [expr {1.10 * max(1.0, [dict get $memory_ratios hold])}] -cell_check $memory_cells
