# Partition floorplan

source flow/comb/settings.tcl
source flow/common.tcl
source flow/comb/scan.tcl

load_netlist
set block [ord::get_db_block]
set db [ord::get_db]

# hold the enable drivers of the memory test
hold_enable_drivers

# Sum cell and macro area as the design will stand after the scan swap and
# the tie repair: each flop as its scan twin, each tie once for every load.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set copies 1
  if {[dict exists $scan_masters [$master getName]]} {
    set master [$db findMaster [dict get $scan_masters [$master getName]]]
  } elseif {[string match $tie_pattern [$master getName]]} {
    set copies 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr copies [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
  set area [expr {$copies * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# size the core for the final area at the set aspect
set final_cell_area [expr {$cell_area * $place_growth * $final_growth}]
set core_area [expr {($final_cell_area + $macro_area) * 100.0 / $target_utilization}]
puts [format "floorplan: final cells %.0f um2 (growth %.3f x %.3f), core %.0f um2 for %.1f%%" \
  $final_cell_area $place_growth $final_growth $core_area $target_utilization]

# snap to rows and sites
set sram [$db findMaster $sram_master]
set bank_width [microns [$sram getWidth]]
set bank_height [microns [$sram getHeight]]
foreach library [$db getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set site_width [microns [[$library findSite $site] getWidth]]
    set row_height [microns [[$library findSite $site] getHeight]]
  }
}
set rows [expr {int(round(sqrt($core_area / $core_aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_aspect * $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_space_x}]
set die_height [expr {$core_height + 2 * $core_space_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space_x $core_space_y [expr {$core_space_x + $core_width}] [expr {$core_space_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $rows $sites]

# routing tracks
dict for {layer grid} $track_grid {
  lassign $grid pitch_x pitch_y offset_x offset_y
  make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y -x_offset $offset_x -y_offset $offset_y
}

# find the banks by name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    if {![regexp $bank_pattern [$inst getName] - number]} {
      error "SRAM [$inst getName] has no bank number"
    }
    dict set banks $number $inst
  }
}
if {[dict size $banks] != 4} {
  error "found [dict size $banks] banks, not 4"
}

# Stack the banks in one column at the east side. Banks 1 and 2 sit on row
# boundaries back to back, and the two channels share what the banks leave
# of the core height.
set core_left $core_space_x
set core_bottom $core_space_y
set core_right [expr {$core_space_x + $core_width}]
set core_top [expr {$core_space_y + $core_height}]
set column_x [expr {$core_left + floor(($core_width - $east_strip - $bank_width) / $site_width) * $site_width}]
set bank_rows [expr {int(ceil(($bank_height + $bank_gap_min) / $row_height))}]
set bank_gap [expr {$bank_rows * $row_height - $bank_height}]
set channel [expr {($core_height - 4 * $bank_height - $bank_gap) / 2.0}]
set lower_y [expr {$core_bottom + round(($bank_height + $channel) / $row_height) * $row_height}]
set bank_y [list [expr {$core_top - $bank_height}] [expr {$lower_y + $bank_rows * $row_height}] $lower_y $core_bottom]
foreach {number orientation} $bank_column y $bank_y {
  set inst [dict get $banks $number]
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d %s at %.2f %.2f %s" $number [$inst getName] $column_x $y $orientation]
}
set channel_a [expr {[lindex $bank_y 0] - [lindex $bank_y 1] - $bank_height}]
set channel_b [expr {[lindex $bank_y 2] - [lindex $bank_y 3] - $bank_height}]
puts [format "floorplan: channels %.2f and %.2f um, banks 1 and 2 %.2f um apart, strip %.2f um" \
  $channel_a $channel_b $bank_gap [expr {$core_right - $column_x - $bank_width}]]

# keep rows off the banks by their halos
cut_rows -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

# sym_* and the clock at the middle of the west edge, psum_* at the middle
# of the east edge, the rest on the north edge over the west block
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
set north_low [expr {$core_left + $pin_edge_margin}]
set north_high [expr {$column_x - $bank_halo_x - $pin_edge_margin}]
place_pin -pin_name $clock_port -layer $clock_pin_layer -pin_size $clock_pin_size \
  -location [list 0 $middle_y] -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names $west_ports] \
  -region left:[expr {$middle_y - $west_span / 2}]-[expr {$middle_y + $west_span / 2}]
set_io_pin_constraint -pin_names [port_names $east_ports] \
  -region right:[expr {$middle_y - $east_span / 2}]-[expr {$middle_y + $east_span / 2}]
set_io_pin_constraint -pin_names [port_names $north_ports] -region top:$north_low-$north_high
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# scan flops and tie cells
swap_scan_flops
foreach tie $tie_pins {
  repair_tie_fanout $tie
}

file mkdir $report_dir
tee -file $report_dir/1_floorplan_area.txt {report_design_area}
save_stage 1_floorplan
