# Scan flops and chains

# Replace each flop by its scan twin. The twin has two more pins, so the
# instance is made anew under the same name and takes over the connections.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $::scan_enable_port] getNet]
  set swapped 0
  set plain 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_masters $master_name]} {
      if {[string match $::plain_flop_pattern $master_name]} {
        puts "no scan twin for [$inst getName] ($master_name)"
        incr plain
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_masters $master_name]] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable
    incr swapped
  }
  if {$plain > 0} {
    error "$plain flops have no scan twin"
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# take out a net whose driver is a tie or buffer that nothing else reads
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    if {$driver eq ""} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc chain_end_allowed {inst} {
  foreach pattern $::scan_last_excluded {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# Order cells by place: columns of scan_column_width, read upward and
# downward in turn.
proc order_by_place {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set column_width [dbu $::scan_column_width]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $x $inst]
  }
  set ordered {}
  foreach entry [lsort -command compare_scan_keys $keyed] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc compare_scan_keys {a b} {
  foreach index {0 1 2} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return 0
}

# keep a synchronizer's first stage off the end of a chain
proc fix_chain_end {members} {
  set end [expr {[llength $members] - 1}]
  if {$end < 0 || [chain_end_allowed [lindex $members $end]]} {
    return $members
  }
  for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
    if {[chain_end_allowed [lindex $members $index]]} {
      set swap [lindex $members $index]
      lset members $index [lindex $members $end]
      lset members $end $swap
      return $members
    }
  }
  error "every flop of a chain is a synchronizer's first stage"
}

# link flops from a net onward, and return the net of the last output
proc link_chain {name net members} {
  set block [ord::get_db_block]
  set index 0
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_$index"]
      $output connect $net
    }
    incr index
  }
  return $net
}

# drive a scan output from a chain's end in place of its tie
proc drive_scan_output {port net} {
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    remove_dead_driver $tie_net
  }
  $port connect $net
}

proc scan_flops {} {
  set scan_cells [dict values $::scan_masters]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $scan_cells} {
      lappend flops $inst
    }
  }
  return $flops
}

# Fail flags of the memory test in memory order, found by name, with the
# bank or read-out number taken from the path
proc fail_flags {flops} {
  set flags {}
  foreach inst $flops {
    set name [$inst getName]
    if {![string match $::fail_flag_pattern $name]} {
      continue
    }
    if {![regexp $::fail_flag_number $name - number] || [dict exists $flags $number]} {
      error "fail flag $name has no memory number of its own"
    }
    dict set flags $number $inst
  }
  if {[dict size $flags] != $::fail_flag_count} {
    error "found [dict size $flags] fail flags, not $::fail_flag_count"
  }
  return [lmap number [lsort -integer [dict keys $flags]] {dict get $flags $number}]
}

# Link the scan flops into chains by place, cut into equal parts. Chain 0
# starts with the fail flags in bank order, so that an unload names the
# failing bank, and takes that many fewer placed flops.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set flags [fail_flags $flops]
  set ordered [order_by_place [lmap inst $flops {if {$inst in $flags} continue; set inst}]]
  set count [llength $flops]
  set chains $::scan_chain_count
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set lead [expr {$chain == 0 ? $flags : {}}]
    set length [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
    set placed [expr {$length - [llength $lead]}]
    if {$placed < 1} {
      error "chain $chain of $length flops has no room beside the fail flags"
    }
    set members [concat $lead [fix_chain_end [lrange $ordered $first [expr {$first + $placed - 1}]]]]
    incr first $placed
    set net [link_chain scan_chain$chain [port_net $block "$::scan_in_port\[$chain\]"] $members]
    drive_scan_output [$block findBTerm "$::scan_out_port\[$chain\]"] $net
    puts "scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
  puts "scan: fail flags at positions 0 to [expr {[llength $flags] - 1}] of chain 0: [join [lmap inst $flags {$inst getName}] {, }]"
}
