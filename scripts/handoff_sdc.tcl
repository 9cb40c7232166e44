# Stand-alone constraints for hand-off

if {[llength $argv] != 4} {
  puts "usage: tclsh scripts/handoff_sdc.tcl SDC REFERENCE DESCRIBE OUT"
  exit 2
}
lassign $argv top_file reference_file describe out_file

proc fail {message} {
  puts "hand-off constraints: FAIL, $message"
  exit 1
}

foreach file [list $top_file $reference_file] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
set stream [open $reference_file]
set reference [string trim [read $stream]]
close $stream
set level [dict get $reference level]
set mode [dict get $reference mode]

# Commands that the constraints may use. Object queries are written back as
# they stand, with their arguments resolved.
set commands {
  create_clock set_clock_uncertainty set_timing_derate set_max_transition
  set_driving_cell set_load set_input_delay set_output_delay set_max_delay
  set_false_path set_multicycle_path set_case_analysis set_propagated_clock
}
set exception_commands {set_max_delay set_false_path set_multicycle_path set_case_analysis}
set queries {get_ports get_pins get_clocks get_cells get_nets all_inputs all_outputs all_registers current_design}

set body {}
set pending {}
set exceptions {}
set budgets {}
set notes {}
set sources {}
set emitted 0

proc word {text} {
  if {[string is double -strict $text] && [regexp {[.eE]} $text]} {
    return [format %.6g $text]
  }
  if {[regexp {^\[.*\]$} $text] || [regexp {^[-A-Za-z0-9_.]+$} $text]} {
    return $text
  }
  return "{$text}"
}

proc query {name args} {
  return "\[[join [concat [list $name] [lmap arg $args { word $arg }]] { }]\]"
}

proc command {name args} {
  set line [join [concat [list $name] [lmap arg $args { word $arg }]] { }]
  lappend ::body $line
  incr ::emitted
  if {$name in $::exception_commands} {
    lappend ::exceptions [list $::pending $line]
  }
  if {$name in {set_input_delay set_output_delay}} {
    set side [expr {"-max" in $args ? "max" : "min"}]
    set value [lindex $args end-1]
    set ports [lindex $args end]
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    dict set ::budgets [list $name $clock $ports] $side [word $value]
  }
}

# The sign-off installation's port reference, resolved on the final netlist
proc at_mean_arrival {clock} {
  if {![dict exists $::reference clock $clock]} {
    fail "$::reference_file has no reference for $clock"
  }
  return [list -clock $clock -reference_pin [query get_pins [dict get $::reference clock $clock pin]]]
}

proc mean_clock_arrival {args} {
  fail "mean_clock_arrival has no stand-alone value; use at_mean_arrival"
}

# one statement at a time, comments kept with the command after them
proc walk {file} {
  lappend ::sources $file
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  interp eval resolver [list info script $file]
  set statement ""
  foreach line $lines {
    append statement $line "\n"
    if {![info complete $statement]} {
      continue
    }
    set text [string trim $statement]
    set statement ""
    if {$text eq ""} {
      flush_pending
      continue
    }
    if {[string index $text 0] eq "#"} {
      lappend ::pending $text
      continue
    }
    set before $::emitted
    if {[catch {interp eval resolver $text} message]} {
      fail "$file: $message in: $text"
    }
    interp eval resolver [list info script $file]
    if {$::emitted > $before} {
      set at [expr {[llength $::body] - ($::emitted - $before)}]
      set ::body [linsert $::body $at {*}$::pending]
    } elseif {[regexp {\[(get_|all_|at_mean_arrival|file )|^source } $text]} {
      # an object or reference kept in a variable: its comment goes with its use
      continue
    } elseif {[llength $::pending] > 0} {
      lappend ::notes $::pending
    }
    set ::pending {}
  }
  flush_pending
}

# a comment block with no command after it, such as a section title
proc flush_pending {} {
  if {[llength $::pending] > 0 && [llength $::body] > 0} {
    lappend ::body {*}$::pending
  }
  set ::pending {}
  if {[llength $::body] > 0 && [lindex $::body end] ne ""} {
    lappend ::body ""
  }
}

# Files outside the constraints' own folder belong to the sign-off
# installation, and what they define is resolved here instead.
proc source_file {file} {
  if {[file normalize [file dirname $file]] ne [file normalize [file dirname $::top_file]]} {
    return
  }
  if {![file readable $file]} {
    fail "missing $file"
  }
  walk $file
  return
}

interp create resolver
foreach name $commands {
  interp alias resolver $name {} command $name
}
foreach name $queries {
  interp alias resolver $name {} query $name
}
interp alias resolver source {} source_file
interp alias resolver at_mean_arrival {} at_mean_arrival
interp alias resolver mean_clock_arrival {} mean_clock_arrival
walk $top_file

# The routed trees are timed as built, as sign-off reads the constraints.
lappend body "# Routed clock trees" "set_propagated_clock \[all_clocks\]"

# Comment lines of a block without its section titles. A title ends with
# no period and is short, last in its block, or followed by a new sentence.
proc reasons {comments} {
  set texts [lmap comment $comments { string trimleft [string range $comment 1 end] }]
  set lines {}
  foreach text $texts next [lrange $texts 1 end] {
    set title [expr {[string index $text end] ne "." && ([llength $text] <= 5 || $next eq ""
      || [string is upper [string index $next 0]])}]
    if {!$title} {
      lappend lines "#   $text"
    }
  }
  return $lines
}

# header: origin, clocks and references, budgets, exceptions
set header [list \
  "# $level constraints, $mode mode, for integration" \
  "#" \
  "# Generated by scripts/handoff_sdc.tcl (make handoff) from [join $sources {, }]" \
  "# at [string trim $describe], with the port references measured by scripts/handoff_reference.tcl" \
  "# on [dict get $reference netlist] with the parasitics of [dict get $reference source]." \
  "# Plain SDC: every variable and the sign-off procedure at_mean_arrival are resolved." \
  "#" \
  "# Port budgets count from the clock arrival at a reference register, the one whose" \
  "# arrival lies nearest the mean over the level's registers at all five corners." \
  "# Arrivals in ns, mean over the registers and at the reference:"]
dict for {clock entry} [dict get $reference clock] {
  lappend header "#   $clock reference [dict get $entry pin]"
  dict for {corner mean} [dict get $entry mean] {
    set at "-"
    if {[dict exists $entry at_pin $corner]} {
      set at [dict get $entry at_pin $corner]
    }
    lappend header [format "#     %-22s mean %7s  reference %7s" $corner $mean $at]
  }
}
lappend header "#" "# Port budgets in ns (max and min delay outside the level, against the clock):"
dict for {key sides} $budgets {
  lassign $key name clock ports
  set max [expr {[dict exists $sides max] ? [dict get $sides max] : "-"}]
  set min [expr {[dict exists $sides min] ? [dict get $sides min] : "-"}]
  set direction [expr {$name eq "set_input_delay" ? "input " : "output"}]
  lappend header [format "#   %s %-8s max %-7s min %-5s %s" $direction $clock $max $min $ports]
}
lappend header "#" "# Exceptions, each with its reason:"
foreach exception $exceptions {
  lassign $exception comments line
  lappend header {*}[reasons $comments] "#     $line"
}
set kept {}
foreach note $notes {
  lappend kept {*}[reasons $note]
}
if {[llength $kept] > 0} {
  lappend header "#" "# Notes on the values:" {*}$kept
}
lappend header "" "current_design $level" ""

set stream [open $out_file w]
puts $stream [join [concat $header $body] "\n"]
close $stream
puts "hand-off constraints: $out_file, [llength $exceptions] exceptions, [dict size $budgets] port budgets"
