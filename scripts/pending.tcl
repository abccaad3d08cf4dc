# verdicts
# A miss whose key stands in signoff/pending (or the file named by PENDING)
# is printed as open and does not fail.

set pending_keys [dict create]
set pending_path signoff/pending
if { [info exists ::env(PENDING)] } {
  set pending_path $::env(PENDING)
}
if { [file exists $pending_path] } {
  set handle [open $pending_path]
  foreach line [split [read $handle] "\n"] {
    set key [lindex $line 0]
    if { $key ne "" && [string index $key 0] ne "#" && [string first : $key] < 0 } {
      dict set pending_keys $key [lrange $line 1 end]
    }
  }
  close $handle
}
set failed_figures 0

proc verdict { key ok text } {
  global pending_keys failed_figures
  if { $ok } {
    puts "pass $key: $text"
  } elseif { [dict exists $pending_keys $key] } {
    puts "open $key: $text (pending: [dict get $pending_keys $key])"
  } else {
    puts "MISS $key: $text"
    incr failed_figures
  }
}
