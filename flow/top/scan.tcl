# Top scan chains

source flow/comb/scan.tcl

# clock port that reaches a flop, back through clock gates and buffers
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc partitions_in_order {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::partition_pattern [$inst getName] - number]} {
      dict set partitions $number $inst
    }
  }
  return [lmap number [lsort -integer [dict keys $partitions]] {dict get $partitions $number}]
}

# A flop has a reset unless its reset pin is tied off.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match $::tie_pattern [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Length of each partition chain. The partition cuts its flops into equal
# parts in chain order, so the lengths follow from its flop count. Its spare
# flops are on no chain.
proc partition_chain_lengths {} {
  set file [open $::partition_netlist]
  set flops [regexp -all -line {^\s*sg13g2_sdfrbp\S*\s+(?!\s|spare_)} [read $file]]
  close $file
  if {$flops == 0} {
    error "no scan flops in $::partition_netlist"
  }
  set lengths {}
  for {set chain 0} {$chain < $::core_chain_count} {incr chain} {
    lappend lengths [expr {($chain + 1) * $flops / $::core_chain_count - $chain * $flops / $::core_chain_count}]
  }
  return $lengths
}

# The chain's last flop: of the flops with a reset that may end a chain,
# the one nearest the scan output, so that the output is known after reset.
proc pick_chain_end {flops port} {
  set box [$port getBBox]
  set best ""
  set best_distance 0
  foreach inst $flops {
    if {![chain_end_allowed $inst] || ![has_reset $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop with a reset may end the chain at [$port getName]"
  }
  return $best
}

# The chain's end flop takes the chain and drives the scan output.
proc finish_chain {port net last} {
  [$last findITerm SCD] connect $net
  set output [$last findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$last getName]_scan"]
  }
  $port connect [$output getNet]
}

# Core chain i runs from scan_in[i] through chain i of each partition in
# column order, as the netlist joins them, then through a segment of the
# top's core flops, and ends on a top flop with a reset next to scan_out[i].
# The partitions' own inputs thus stay as the RTL has them, and the scan
# output is known after reset, where the partitions' chains end on data
# registers without reset. The segments are cut so that every chain holds
# the same count of flops. The fail flags of the read-out units lead the
# top's segment of chain 0 in read-out order, right behind the partitions'
# flags. The FEC flops form a chain of their own, with the same kind of end.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set core_flops {}
  set fec_flops {}
  foreach inst [scan_flops] {
    set clock [clock_port_of $inst]
    if {$clock eq $::core_clock_port} {
      lappend core_flops $inst
    } elseif {$clock eq $::fec_clock_port} {
      lappend fec_flops $inst
    } else {
      error "scan flop [$inst getName] has no clock port ($clock)"
    }
  }
  set partitions [partitions_in_order]
  set flags [fail_flags $core_flops]
  set core_flops [lmap inst $core_flops {if {$inst in $flags} continue; set inst}]

  # one end flop for each core chain
  set chains $::core_chain_count
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [pick_chain_end $core_flops [$block findBTerm "$::scan_out_port\[$chain\]"]]
    lappend ends $last
    set core_flops [lsearch -all -inline -exact -not $core_flops $last]
  }

  # top segments that even out the chains
  set lengths [partition_chain_lengths]
  set total [expr {[llength $core_flops] + [llength $flags] + $chains}]
  foreach length $lengths {
    incr total [expr {[llength $partitions] * $length}]
  }
  set segments {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set share [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
    lappend segments [expr {$share - [llength $partitions] * [lindex $lengths $chain] - 1}]
  }
  set ordered [order_by_place $core_flops]
  if {[tcl::mathop::+ {*}$segments] != [llength $ordered] + [llength $flags] || [tcl::mathfunc::min {*}$segments] < 1
      || [lindex $segments 0] <= [llength $flags]} {
    error "top segments {$segments} do not fit [llength $ordered] core flops and [llength $flags] fail flags"
  }

  # The last partition's scan output keeps its net under a name of its own:
  # a net named as a port would read as that port.
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set count [lindex $segments $chain]
    set lead [expr {$chain == 0 ? $flags : {}}]
    set placed [expr {$count - [llength $lead]}]
    set members [concat $lead [lrange $ordered $first [expr {$first + $placed - 1}]]]
    incr first $placed
    set port [$block findBTerm "$::scan_out_port\[$chain\]"]
    set net [$port getNet]
    $port disconnect
    $net rename scan_chain${chain}_partitions
    set last [lindex $ends $chain]
    finish_chain $port [link_chain scan_chain$chain $net $members] $last
    set length [expr {$count + 1 + [llength $partitions] * [lindex $lengths $chain]}]
    puts "scan: chain $chain has [llength $partitions] partitions, $count top flops and [$last getName] at its end, $length flops"
  }
  set partition_length [lindex $lengths 0]
  puts [format "scan: fail flags at positions %d to %d of chain 0, after %d partition chains of %d: %s" \
    [expr {[llength $partitions] * $partition_length}] [expr {[llength $partitions] * $partition_length + [llength $flags] - 1}] \
    [llength $partitions] $partition_length [join [lmap inst $flags {$inst getName}] {, }]]

  set chain $::fec_chain
  set port [$block findBTerm "$::scan_out_port\[$chain\]"]
  set last [pick_chain_end $fec_flops $port]
  set members [order_by_place [lsearch -all -inline -exact -not $fec_flops $last]]
  set net [link_chain scan_chain$chain [port_net $block "$::scan_in_port\[$chain\]"] $members]
  set tie_net [$port getNet]
  $port disconnect
  remove_dead_driver $tie_net
  finish_chain $port $net $last
  puts "scan: chain $chain has [expr {[llength $members] + 1}] FEC flops, [$last getName] at its end"
}
