# Top floorplan

source flow/top/settings.tcl
source flow/common.tcl
source flow/top/scan.tcl

load_netlist
set block [ord::get_db_block]
set db [ord::get_db]

# hold the enable drivers of the memory test
hold_enable_drivers

# A buffer SRAM's A_BIST_DIN[n] and B_BIST_DIN[n] pins stand 0.25 um apart,
# and the memory test drives both from one net. The router joined such pairs
# with pin stubs 0.16 um apart, which the kit's deck flags as Metal2 notches
# (M2.b, 14 at the buffer SRAMs' pin edges, runs/release.rst): each net's
# port B pins take buffers of their own, bist_split_fanout neighbouring pins
# each, so that the two pins of a pair are on different nets and keep the
# spacing rule. Placement holds them.
proc split_bist_data_nets {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::bist_split_buffer]
  set split 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set groups [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match B_BIST_DIN* [[$iterm getMTerm] getName]]} {
        dict lappend groups [$net getName] $iterm
      }
    }
    dict for {name iterms} $groups {
      set net [$block findNet $name]
      set shared 0
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst && [string match A_BIST_DIN* [[$iterm getMTerm] getName]]} {
          set shared 1
        }
      }
      if {!$shared} {
        continue
      }
      # in groups along the pin edge, within the fanout limit
      set ordered [lsort -command {apply {{a b} {
        expr {[[[$a getMTerm] getBBox] xMin] - [[[$b getMTerm] getBBox] xMin]}
      }}} $iterms]
      for {set first 0} {$first < [llength $ordered]} {incr first $::bist_split_fanout} {
        set buffer [odb::dbInst_create $block $master "bist_din_b_split_$split"]
        set port_b [odb::dbNet_create $block "bist_din_b_split_${split}_net"]
        foreach iterm [lrange $ordered $first [expr {$first + $::bist_split_fanout - 1}]] {
          $iterm disconnect
          $iterm connect $port_b
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_b
        incr split
      }
    }
  }
  puts "floorplan: $split buffers on the port B halves of the memory-test data nets at the buffer SRAMs"
}
split_bist_data_nets

foreach library [$db getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set site_width [microns [[$library findSite $site] getWidth]]
    set row_height [microns [[$library findSite $site] getHeight]]
  }
}
proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# column of partitions with plain channels between them
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
# Channels are a whole number of Metal5 tracks, so that each partition's
# Metal5 clock pin lies on a top track and its trunk enters at full width.
set metal5_pitch [lindex [dict get $track_grid Metal5] 1]
set channel [expr {floor($channel_max / $metal5_pitch + 1e-9) * $metal5_pitch}]
set column_height [expr {4 * $partition_height + 3 * $channel}]

# square die around the column, wide enough for the bands beside it
set side [expr {max($column_height + 2 * $column_margin, $partition_width + $west_band_min + $east_band_min)}]
set space_x [expr {ceil($core_space / $site_width) * $site_width}]
set space_y [expr {ceil($core_space / $row_height) * $row_height}]
set sites [expr {int(ceil(($side - 2 * $space_x) / $site_width))}]
set rows [expr {int(ceil(($side - 2 * $space_y) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $space_x}]
set die_height [expr {$core_height + 2 * $space_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $space_x $space_y [expr {$space_x + $core_width}] [expr {$space_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, channels %.2f um" \
  $die_width $die_height $core_width $core_height $channel]

# routing tracks
dict for {layer grid} $track_grid {
  lassign $grid pitch_x pitch_y offset_x offset_y
  make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y -x_offset $offset_x -y_offset $offset_y
}

# Partitions at the centre, u_comb0 on top. The column's top edge is on a
# row boundary, and the channels below it are not whole rows.
set column_x [expr {$space_x + [snap [expr {($core_width - $partition_width) / 2.0}] $site_width]}]
set column_top [expr {$space_y + [snap [expr {($core_height + $column_height) / 2.0}] $row_height]}]
set partition_y {}
foreach inst [partitions_in_order] {
  set index [llength $partition_y]
  set y [expr {$column_top - ($index + 1) * $partition_height - $index * $channel}]
  lappend partition_y $y
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: partition %s at %.2f %.2f" [$inst getName] $column_x $y]
}
if {[llength $partition_y] != 4} {
  error "found [llength $partition_y] partitions, not 4"
}

# Buffer SRAMs west of their partitions, turned so that the pins face east.
# The read-out units take the gap between.
set sram [$db findMaster $sram_master]
set sram_across [microns [$sram getHeight]]
set sram_along [microns [$sram getWidth]]
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_pattern [$inst getName] - number]} {
    error "SRAM [$inst getName] has no partition number"
  }
  set x [expr {$space_x + [snap [expr {$column_x - $readout_gap - $sram_across - $space_x}] $site_width]}]
  set y [expr {$space_y + [snap [expr {[lindex $partition_y $number] + ($partition_height - $sram_along) / 2.0 - $space_y}] $row_height] + $sram_shift}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: buffer %s at %.2f %.2f %s" [$inst getName] $x $y $sram_orientation]
  incr found
}
if {$found != 4} {
  error "found $found buffer SRAMs, not 4"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins at the middle of their edges
proc port_names {patterns} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
      }
    }
  }
  return $names
}
set middle_y [expr {$die_height / 2.0}]
set middle_x [expr {$die_width / 2.0}]
set low_y [expr {$middle_y - $pin_span / 2.0}]
set high_y [expr {$middle_y + $pin_span / 2.0}]
set low_x [expr {$middle_x - $pin_span / 2.0}]
set high_x [expr {$middle_x + $pin_span / 2.0}]
place_pin -pin_name $clock_port -layer $clock_pin_layer -pin_size $clock_pin_size -location [list 0 $middle_y] \
  -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:$low_y-$high_y
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:$low_y-$high_y
set_io_pin_constraint -pin_names [port_names $north_ports] -region top:$low_x-$high_x
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# scan flops and tie cells
swap_scan_flops
foreach tie $tie_pins {
  repair_tie_fanout $tie
}

file mkdir $report_dir
tee -file $report_dir/1_floorplan_area.txt {report_design_area}
save_stage 1_floorplan
