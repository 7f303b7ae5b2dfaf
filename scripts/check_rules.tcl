# the rows of signoff/pending whose key has no colon, as read by scripts/check_floorplan.py
# CHECK_PENDING names another list; the bad cases use an empty one, so that only the check judges them
proc read_pending {{path ""}} {
  if {$path eq ""} {
    set path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
  }
  set rows {}
  if {![file exists $path]} {
    return $rows
  }
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first ":" $key] < 0} {
      dict set rows $key [string trim [string range $line [string length $key] end]]
    }
  }
  close $handle
  return $rows
}

# a missed target fails, unless signoff/pending lists its key, where it stays open
set missed_targets 0
set open_targets 0
proc miss {key message} {
  if {[dict exists [read_pending] $key]} {
    puts "OPEN $key: $message (pending $key)"
    incr ::open_targets
  } else {
    puts "FAIL $key: $message"
    incr ::missed_targets
  }
}

# what cannot be judged fails whatever the pending list says
set unjudged 0
proc unjudged {key message} {
  puts "FAIL $key: $message"
  incr ::unjudged
}

proc cannot_run {key message} {
  unjudged $key $message
  exit 1
}

proc finish {key} {
  if {$::missed_targets > 0 || $::unjudged > 0} {
    puts "$key: $::missed_targets targets missed, $::unjudged items not judged"
    exit 1
  }
  if {$::open_targets > 0} {
    puts "$key: $::open_targets targets open, listed in signoff/pending"
  } else {
    puts "$key passed"
  }
  exit 0
}

# masters on the net of a clock pin; a clock has a tree when they are all buffers or inverters
proc clock_pin_loads {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  return [lmap iterm [[$bterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
}

proc repeater_count {masters} {
  return [llength [lsearch -all -regexp $masters {^sg13g2_(buf|inv)_}]]
}
