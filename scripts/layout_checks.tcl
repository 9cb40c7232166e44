# Common steps of the layout checks

proc fail_run {name message} {
  puts "$name: FAIL, cannot run: $message"
  exit 1
}

foreach variable {FLOW_HOME PDK_ROOT TECH_LEF CELL_LEF SRAM_LEF} {
  if {![info exists ::env($variable)]} {
    fail_run "layout checks" "$variable is not set; run the checks through make"
  }
}

set check_root build/checks_layout
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set partition_master divrx_comb
set partition_instances {u_comb0 u_comb1 u_comb2 u_comb3}
set partition_views build/divrx_comb/views
if {[info exists ::env(CHECK_VIEWS)]} {
  set partition_views $::env(CHECK_VIEWS)
}
set modes {func shift}

# sessions of their own run in the same tool, with the same threads
set tool [expr {[info exists ::env(CHECK_TOOL)] ? $::env(CHECK_TOOL) : [info nameofexecutable]}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set jobs [expr {[info exists ::env(CHECK_JOBS)] ? $::env(CHECK_JOBS) : 3}]

# Corners: cell view, SRAM view and extraction corner, as sign-off takes
# them. Every cell view comes from the kit, the aged ones through
# scripts/age_liberty.py. The kit has no SRAM view at -40 C, so the
# fast corners take the one at -55 C.
set corner_views [dict create \
  slow_1p08V_125C [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib max] \
  slow_1p08V_125C_aged [list \
    build/lib/sg13g2_stdcell_slow_1p08V_125C_aged.lib \
    build/lib/${sram_master}_slow_1p08V_125C_aged.lib max] \
  typ_1p20V_25C [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib nom] \
  fast_1p32V_m40C [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib min] \
  fast_1p32V_m40C_aged [list \
    build/lib/sg13g2_stdcell_fast_1p32V_m40C_aged.lib \
    build/lib/${sram_master}_fast_1p32V_m55C_aged.lib min]]
set corners [dict keys $corner_views]

# The extraction rules hold one typical model, so the slow and fast corners
# scale its capacitance by 12% either way, as sign-off does.
set capacitance_scale {max 1.12 nom 1.0 min 0.88}

proc require_files {name files} {
  set missing {}
  foreach file $files {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing] > 0} {
    fail_run $name "missing [join $missing {, }]"
  }
}

proc level_lefs {level} {
  set files [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)]
  if {$level eq "divrx"} {
    lappend files $::partition_views/$::partition_master.lef
  }
  return $files
}

proc corner_libraries {level corner} {
  set files [lrange [dict get $::corner_views $corner] 0 1]
  if {$level eq "divrx"} {
    lappend files $::partition_views/${::partition_master}_$corner.lib
  }
  return $files
}

proc corner_rc {corner} {
  return [lindex [dict get $::corner_views $corner] 2]
}

proc level_sdc {level mode} {
  return constraints/$level.$mode.sdc
}

proc read_layout {level def} {
  foreach lef [level_lefs $level] {
    read_lef $lef
  }
  read_def $def
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc layout_stamp {def} {
  return [list [file normalize $def] [file size $def] [file mtime $def] $::extraction_rules [info nameofexecutable]]
}

# Extract the routed layout once and write a copy of its parasitics for each
# extraction corner. A stamp names the layout with its size and time, the
# rules and the tool, and the copies are made again when one changes.
proc extract_corners {level def folder} {
  set stamp [layout_stamp $def]
  if {[file exists $folder/stamp] && [read_result $folder/stamp] eq $stamp} {
    puts "parasitics of $def already extracted in $folder"
    return
  }
  file delete -force $folder
  file mkdir $folder
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $::extraction_rules} message]} {
    fail_run extraction "$def: $message"
  }
  write_spef $folder/extracted.spef
  set stream [open $folder/extracted.spef]
  set text [read $stream]
  close $stream
  if {[string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0} {
    fail_run extraction "no routed net or no capacitance unit in $folder/extracted.spef"
  }
  dict for {rc scale} $::capacitance_scale {
    set stream [open $folder/$rc.spef w]
    puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $stream
  }
  file delete $folder/extracted.spef
  write_result $folder/stamp $stamp
  puts "parasitics of $def extracted into $folder"
}

# Parasitics of one corner: extracted where the layout is routed, estimated
# from placement where it is not. Gives the source in words.
proc read_parasitics {folder corner} {
  if {[is_routed]} {
    set spef $folder/[corner_rc $corner].spef
    if {![file readable $spef]} {
      fail_run parasitics "missing $spef"
    }
    read_spef $spef
    check_annotation $spef
    return "[corner_rc $corner] RC"
  }
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
  return placement
}

# Stop where the parasitics leave more than a few loaded nets bare or in
# part, which a file of another layout or a wrong instance path would do.
# Outputs that drive nothing, such as the banks' unused read port, count for
# nothing. The report lists each driver one space in, and the loads that a
# net in part lacks further in.
proc check_annotation {spef} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S.*)$} $line - name]} {
      continue
    }
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr bare
    }
  }
  set nets [llength [get_nets -hierarchical *]]
  puts "$spef: $bare of $nets loaded nets without parasitics, or with some of their pins missing"
  if {$bare > 0.01 * $nets} {
    fail_run parasitics "$spef leaves $bare of $nets loaded nets without parasitics"
  }
}

# Read a mode's constraints as sign-off does: behind a built tree, with
# propagated clocks and on-chip variation.
proc read_mode {level mode} {
  set ::clock_tree_built 1
  read_sdc [level_sdc $level $mode]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# Run one session of a script for each corner and mode, a few at a time,
# with its log and result in the folder. Returns the sessions that left no
# result.
proc run_sessions {script folder sessions} {
  set ::running 0
  foreach session $sessions {
    while {$::running >= $::jobs} {
      vwait ::running
    }
    lassign $session corner mode
    file delete $folder/$corner.$mode.result
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_MODE) $mode
    set channel [open |[list $::tool -threads $::threads -no_splash -exit $script 2>@1]]
    fconfigure $channel -blocking 0
    set log [open $folder/$corner.$mode.log w]
    fileevent $channel readable [list follow_session $channel $log]
    incr ::running
  }
  unset ::env(CHECK_CORNER) ::env(CHECK_MODE)
  while {$::running > 0} {
    vwait ::running
  }

  set lost {}
  foreach session $sessions {
    lassign $session corner mode
    set stem $folder/$corner.$mode
    if {[file exists $stem.result]} {
      puts [format "%-22s %-6s done" $corner $mode]
      continue
    }
    set reason "no result"
    foreach line [split [read_result $stem.log] "\n"] {
      if {[string match "*FAIL*" $line] || [string match "Error:*" $line]} {
        set reason [string trim $line]
      }
    }
    puts [format "%-22s %-6s %s, see %s.log" $corner $mode $reason $stem]
    lappend lost $session
  }
  return $lost
}

proc follow_session {channel log} {
  puts -nonewline $log [read $channel]
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    catch {close $channel}
    close $log
    incr ::running -1
  }
}

proc write_result {file result} {
  set stream [open $file w]
  puts $stream $result
  close $stream
}

proc read_result {file} {
  set stream [open $file]
  set result [read $stream]
  close $stream
  return [string trim $result]
}

# Clock-network pins of the loaded design, with the clocks' source ports
proc clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      if {[get_property $pin is_port]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

# net of a pin or of a port's pin, which the timer finds by name
proc pin_net {pin} {
  if {[get_property $pin is_port]} {
    return [get_nets -quiet [get_full_name $pin]]
  }
  return [get_nets -quiet -of_objects $pin]
}

# Netlists and parasitics for timing: sign-off's own by default, from the
# run folder of each level (CHECK_SIGNOFF_LEVEL), or the flow's netlist with
# this folder's extraction of the flow's layout.
set timing_source [expr {[info exists ::env(CHECK_SOURCE)] ? $::env(CHECK_SOURCE) : "signoff"}]

proc signoff_folder {level} {
  if {[info exists ::env(CHECK_SIGNOFF_$level)]} {
    return $::env(CHECK_SIGNOFF_$level)
  }
  return build/signoff/$level
}

proc level_netlist {level} {
  if {$::timing_source eq "flow"} {
    return build/$level/final.v
  }
  return [signoff_folder $level]/layout/final.v
}

proc level_spef {level corner} {
  if {$::timing_source eq "flow"} {
    return $::check_root/$level/parasitics/[corner_rc $corner].spef
  }
  return [signoff_folder $level]/parasitics/$corner.spef
}

proc file_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Check a level's timing inputs, and extract the flow's layout where it is
# the source. Sign-off must have judged the level's final layout as it
# stands, byte for byte.
proc prepare_timing {name level corners} {
  set layout build/$level/final.def
  switch -- $::timing_source {
    flow {
      require_files $name [list $layout [level_netlist $level] {*}[level_lefs $level]]
      run_extraction $name $level $layout
    }
    signoff {
      set files [list [level_netlist $level]]
      foreach corner $corners {
        lappend files [level_spef $level $corner]
      }
      require_files $name $files
      set judged [signoff_folder $level]/layout/final.def
      if {[file exists $layout] && (![file exists $judged] || [file_text $judged] ne [file_text $layout])} {
        fail_run $name "sign-off in [signoff_folder $level] did not judge $layout as it stands; run sign-off again, or give CHECK_SOURCE=flow"
      }
    }
    default {
      fail_run $name "CHECK_SOURCE must be signoff or flow, not $::timing_source"
    }
  }
  foreach corner $corners {
    set stream [open [level_spef $level $corner]]
    set head [read $stream 2000]
    close $stream
    if {![regexp -line {^\*DIVIDER\s+/\s*$} $head]} {
      fail_run $name "[level_spef $level $corner] does not divide names with /"
    }
  }
}

# extraction of one level in a session of its own
proc run_extraction {name level layout} {
  set log $::check_root/$level/parasitics.log
  file mkdir $::check_root/$level
  set ::env(CHECK_EXTRACT) $level
  set ::env(CHECK_EXTRACT_DEF) $layout
  catch {exec $::tool -threads $::threads -no_splash -exit scripts/layout_checks.tcl >& $log}
  unset ::env(CHECK_EXTRACT) ::env(CHECK_EXTRACT_DEF)
  set stamp $::check_root/$level/parasitics/stamp
  if {![file exists $stamp] || [read_result $stamp] ne [layout_stamp $layout]} {
    fail_run $name "no extraction of $layout; see $log"
  }
}

# worst setup and hold of the loaded design, with their endpoints
proc measure_slack {} {
  set result {}
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      dict set result $side {slack none endpoint none tns 0.0}
      continue
    }
    set path [lindex $paths 0]
    dict set result $side [dict create slack [get_property $path slack] \
      endpoint [get_full_name [get_property $path endpoint]] \
      tns [total_negative_slack -$delay]]
  }
  return $result
}

# worst path of every path group, setup and hold, beside a session's result
proc write_worst_paths {stem} {
  foreach {side delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $stem.$side.rpt
  }
}

# every setup, recovery and gating endpoint below a slack, with its worst
# path's start, for the grouping by class
proc write_endpoint_slacks {file limit} {
  set stream [open $file w]
  puts $stream "slack\tendpoint\tstartpoint"
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $limit -sort_by_slack] {
    puts $stream [format "%.4f\t%s\t%s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  close $stream
}

if {[info exists ::env(CHECK_EXTRACT)]} {
  read_layout $::env(CHECK_EXTRACT) $::env(CHECK_EXTRACT_DEF)
  extract_corners $::env(CHECK_EXTRACT) $::env(CHECK_EXTRACT_DEF) $check_root/$::env(CHECK_EXTRACT)/parasitics
  exit 0
}
