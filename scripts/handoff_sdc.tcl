lassign $argv source_sdc reference_dir output_dir design modes corners
if {$corners eq ""} {
  puts stderr "usage: handoff_sdc.tcl SOURCE_SDC REFERENCE_DIR OUTPUT_DIR DESIGN MODES CORNERS"
  exit 2
}

set handle [open $source_sdc]
set source_lines [split [read $handle] \n]
close $handle

# reference register arrivals of each mode and corner, early and late, in ns
proc read_references {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  set handle [open $path]
  set found {}
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      lassign $fields -> clock pin early late
      dict set found $clock [list $early $late $pin]
    }
  }
  close $handle
  if {![dict size $found]} {
    error "$path holds no reference register"
  }
  return $found
}

# Commands that a constraint file may hold. Every other command stops the generator, so that
# nothing of the source is dropped unseen.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_driving_cell
  set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_fanout
  set_max_capacitance set_sense group_path
}

# Object queries give tagged lists, so that concatenated port lists can be written back as one query.
proc make_tracer {mode} {
  set tracer [interp create]
  $tracer eval [list set ::SIGNOFF_MODE $mode]
  $tracer eval {
    set ::calls {}
    proc query_words {words} {
      set names {}
      foreach word $words {
        if {[string match -* $word]} {
          error "query option $word is not kept in a hand-off constraint"
        }
        lappend names {*}$word
      }
      return $names
    }
    proc get_ports {args} { lmap name [query_words $args] { list port $name } }
    proc get_clocks {args} { lmap name [query_words $args] { list clock $name } }
    proc get_pins {args} { lmap name [query_words $args] { list pin $name } }
    proc get_cells {args} { lmap name [query_words $args] { list cell $name } }
    proc get_nets {args} { lmap name [query_words $args] { list net $name } }
    proc all_inputs {} { list [list all inputs] }
    proc all_outputs {} { list [list all outputs] }
    proc all_clocks {} { list [list all clocks] }
    proc at_mean_arrival {clock} { list -clock $clock -mean_arrival $clock }
    proc mean_clock_arrival {args} {
      error "mean_clock_arrival gives no number a hand-off constraint can keep; use at_mean_arrival"
    }
    rename source real_source
    proc source {path} {
      if {[file tail $path] ne "sdc.tcl"} {
        error "the constraints source $path, which a hand-off constraint can't hold"
      }
    }
  }
  foreach command $::sdc_commands {
    $tracer eval [list proc $command {args} "lappend ::calls \[list \[dict get \[info frame -1\] line\] $command \$args\]"]
  }
  return $tracer
}

# one argument as constraint text
proc object_text {word} {
  if {[llength $word] == 0 || [catch {llength [lindex $word 0]} count] || $count != 2} {
    if {[regexp {^[-\w.]+$} $word]} {
      return $word
    }
    return "{$word}"
  }
  set kinds [lsort -unique [lmap item $word { lindex $item 0 }]]
  if {[llength $kinds] != 1 || [lindex $kinds 0] ni {port clock pin cell net all}} {
    return "{$word}"
  }
  set kind [lindex $kinds 0]
  if {$kind eq "all"} {
    if {[llength $word] != 1} {
      error "a list mixes [join $word {, }]"
    }
    return "\[all_[lindex $word 0 1]\]"
  }
  set names [lmap item $word { lindex $item 1 }]
  set query [dict get {port get_ports clock get_clocks pin get_pins cell get_cells net get_nets} $kind]
  return "\[$query {[join $names { }]}\]"
}

proc command_text {command words} {
  return [join [concat [list $command] [lmap word $words { object_text $word }]] " "]
}

# The comment lines above a source line: a block of comments, with the port lists that it heads and
# the opening of its mode branch passed over.
proc comment_above {line_number} {
  set lines {}
  for {set index [expr {$line_number - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $::source_lines $index]]
    if {[string match #* $text]} {
      set lines [linsert $lines 0 $index]
    } elseif {[regexp {^set \w+ } $text] || [regexp {^if \{.*\{$} $text]} {
      continue
    } elseif {$text eq "" && [regexp {^set \w+ } [string trim [lindex $::source_lines $index-1]]]} {
      continue
    } else {
      break
    }
  }
  return $lines
}

# A port budget against the mean arrival becomes a plain number for each corner. Inputs take the late
# arrival of the reference register for -max and the early one for -min; outputs subtract the early
# arrival for -max and the late one for -min, as the timer does with a reference pin.
proc budget_words {words references corner} {
  set clock ""
  set side ""
  set budget ""
  set kept {}
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      -mean_arrival {
        incr at
      }
      -clock {
        set clock [lindex $words [incr at]]
        lappend kept -clock $clock
      }
      -max - -min {
        set side $word
        lappend kept $word
      }
      default {
        if {$budget eq "" && [string is double -strict $word]} {
          set budget $word
        } else {
          lappend kept $word
        }
      }
    }
  }
  if {$side eq "" || $budget eq ""} {
    error "a budget against the mean arrival needs -max or -min and a value: $words"
  }
  if {![dict exists $references $corner $clock]} {
    error "no reference register of $clock at $corner"
  }
  lassign [dict get $references $corner $clock] early late
  return [list $side $budget $early $late $kept]
}

proc write_mode {mode references path} {
  set tracer [make_tracer $mode]
  $tracer eval [list real_source $::source_sdc]
  set calls [$tracer eval {set ::calls}]
  interp delete $tracer

  set output [open $path w]
  puts $output "# generated by scripts/handoff_sdc.tcl from $::source_sdc, mode $mode, with the port budgets counted"
  puts $output "# from the routed clock tree's reference registers, so regenerate it after every layout change"
  puts $output ""
  puts $output "# the budgets differ by corner; name the corner in VIEW_CORNER, as a Tcl or environment variable"
  puts $output "if {\[info exists ::VIEW_CORNER\]} {"
  puts $output "  set corner \$::VIEW_CORNER"
  puts $output "} elseif {\[info exists ::env(VIEW_CORNER)\]} {"
  puts $output "  set corner \$::env(VIEW_CORNER)"
  puts $output "} else {"
  puts $output "  error \"[file tail $path]: set VIEW_CORNER to one of $::corners\""
  puts $output "}"
  puts $output "if {\$corner ni {$::corners}} {"
  puts $output "  error \"[file tail $path]: no budgets for corner \$corner\""
  puts $output "}"

  set written {}
  set budgets {}
  set previous 0
  foreach call [concat $calls [list {0 end {}}]] {
    lassign $call line command words
    set is_budget [expr {$command in {set_input_delay set_output_delay} && [lsearch -exact $words -mean_arrival] >= 0}]

    # a run of budgets under one comment goes out as one switch over the corners
    if {[llength $budgets] && (!$is_budget || $line != $previous + 1 || [llength [comment_above $line]])} {
      puts $output "switch \$corner {"
      foreach corner $::corners {
        puts $output "  $corner {"
        foreach budget $budgets {
          lassign $budget budget_command budget_words
          lassign [budget_words $budget_words $references $corner] side value early late kept
          if {$budget_command eq "set_input_delay"} {
            set plain [expr {$value + ($side eq "-max" ? $late : $early)}]
          } else {
            set plain [expr {$value - ($side eq "-max" ? $early : $late)}]
          }
          puts $output "    [command_text $budget_command [concat [list [format %.4f $plain]] $kept]]"
        }
        puts $output "  }"
      }
      puts $output "}"
      set budgets {}
    }
    if {$command eq "end"} {
      break
    }

    set comment [lmap index [comment_above $line] { if {$index in $written} continue; set index }]
    if {[llength $comment] || [string trim [lindex $::source_lines $line-2]] eq ""} {
      puts $output ""
    }
    foreach index $comment {
      puts $output [string trim [lindex $::source_lines $index]]
      lappend written $index
    }
    if {$is_budget} {
      lappend budgets [list $command $words]
    } else {
      if {[lsearch -exact $words -mean_arrival] >= 0} {
        error "$command at line $line counts from the mean arrival"
      }
      puts $output [command_text $command $words]
    }
    set previous $line
  }
  close $output
}

file mkdir $output_dir
foreach mode $modes {
  set references {}
  foreach corner $corners {
    dict set references $corner [read_references $reference_dir/${mode}_$corner.tsv]
  }
  set path $output_dir/${design}_$mode.sdc
  write_mode $mode $references $path
  puts "wrote $path"
}
