set passed 0
set failed 0

# misses listed in signoff/pending under CHECK-TARGET-LEVEL stay open, not failed
set pending {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

proc judge {ok key text} {
  global passed failed pending
  if {$ok} {
    incr passed
    puts "PASS  $key: $text"
  } elseif {[dict exists $pending $key]} {
    puts "OPEN  $key: $text (pending: [dict get $pending $key])"
  } else {
    incr failed
    puts "FAIL  $key: $text"
  }
}

# a figure that can't be read fails, whatever the pending list says
proc unreadable {key text} {
  global failed
  incr failed
  puts "FAIL  $key: $text"
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc need_env {names} {
  foreach name $names {
    if {![info exists ::env($name)]} {
      puts "FAIL  setup: $name is not set"
      exit 1
    }
  }
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL  setup: $path can't be read"
    exit 1
  }
}
