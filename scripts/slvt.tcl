# SLVT share of the placed standard cells of ODB, against the leakage budget
set limit_pct 25.0
set result [file join $::env(CHECKS) slvt.txt]

source [file join [file dirname [info script]] verdict.tcl]

set odb $::env(ODB)
if {![file exists $odb]} {
  verdict "FAIL slvt: database $odb not found"
}
if {[catch {read_db $odb} message]} {
  verdict "FAIL slvt: $odb cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  verdict "FAIL slvt: $odb holds no block"
}

# Taps, fill and decap (CORE WELLTAP and SPACER), endcaps and macros are not counted.
set cells 0
set slvt 0
set unplaced 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap]} {
    incr left_out
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  verdict "FAIL slvt: no standard cell in $odb"
}
if {$unplaced > 0} {
  verdict "FAIL slvt: $unplaced of $cells cells are not placed in $odb"
}
set share [expr {100.0 * $slvt / $cells}]
set figures [format "%d of %d cells SLVT (%.2f%%, limit %.0f%%), %d taps, fill and macros aside; %s" \
  $slvt $cells $share $limit_pct $left_out [file tail $odb]]
if {$share <= $limit_pct} {
  verdict "PASS slvt: $figures"
}
verdict "FAIL slvt: $figures"
