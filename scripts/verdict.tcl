# Result line of an own check: printed, written to $result, and the exit status

proc verdict {line} {
  global result
  puts $line
  set handle [open $result w]
  puts $handle $line
  close $handle
  exit [expr {[string match PASS* $line] ? 0 : 1}]
}
