# writes a check's figures and failures, and stops with an error on any failure
proc finish_check {name lines failures} {
  set handle [open $::env(OUTPUT) w]
  puts $handle [join $lines "\n"]
  foreach failure [lrange $failures 0 49] {
    puts $handle "FAIL $failure"
  }
  close $handle
  puts [join $lines "\n"]

  if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
      puts "FAIL $failure"
    }
    file rename -force $::env(OUTPUT) $::env(OUTPUT).failed
    error "$name: [llength $failures] failures"
  }
}
