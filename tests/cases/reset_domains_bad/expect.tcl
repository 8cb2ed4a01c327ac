# Expected failures of the reset domain check

lassign $argv expected_file log_file
set handle [open $expected_file]
set expected [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $log_file]
set lines [split [read $handle] "\n"]
close $handle

set missed 0
foreach pattern $expected {
  if {[lsearch -glob $lines $pattern] < 0} {
    puts "expect: no line matches '$pattern'"
    incr missed
  } else {
    puts "expect: seen '$pattern'"
  }
}
if {$missed > 0} {
  exit 1
}
puts "expect: all [llength $expected] expected failures seen"
