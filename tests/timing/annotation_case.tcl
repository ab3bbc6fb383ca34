source [file join [file dirname [info script]] .. .. scripts timing_common.tcl]

set stream [open [lindex $argv 0]]
set text [read $stream]
close $stream

if {[catch {parse_annotation $text} message]} {
  puts "annotation report rejected: $message"
  exit 1
}
puts "annotation report accepted: [llength [dict get $message unannotated]] unannotated, [llength [dict get $message partial]] partially"
