# Top routing steps

# Hold the trunk nets to the trunk layers where the router takes a layer
# range for single nets: the range of set_routing_layers binds its global
# routes only, and the detailed router takes short trunk nets down. A net
# whose pins lie in one row keeps to the lower trunk layer, which runs along
# the rows. On the upper one such a net ran a few microns up and down, at the
# default width near its pins.
proc hold_trunk_layers {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set row_base [lindex [$row getOrigin] 1]
  set row_height [[$row getSite] getHeight]
  set flat {}
  set upright {}
  foreach name [trunk_nets] {
    set rows {}
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      dict set rows [expr {([lindex [pin_centre [$iterm getBBox]] 1] - $row_base) / $row_height}] 1
    }
    if {[dict size $rows] == 1} {
      lappend flat $name
    } else {
      lappend upright $name
    }
  }
  if {[llength [info commands hold_net_layers]] > 0} {
    hold_net_layers $flat [lindex $::trunk_layers 0] [lindex $::trunk_layers 0]
    hold_net_layers $upright [lindex $::trunk_layers 0] [lindex $::trunk_layers end]
  }
  return [concat $flat $upright]
}

# Extract the routed layout as the sign-off timing does and read each
# corner's parasitics: the cut layers at the resistance of the technology
# LEF, which the database holds at the wire estimates' far lower values, and
# the capacitance scaled to the corner.
# the cut layers' resistance per cut in the technology LEF, in ohms
proc lef_cut_resistances {} {
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set cuts [dict create]
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - layer]} {
      set cut 0
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    }
  }
  close $lef
  if {[dict size $cuts] == 0} {
    error "no cut resistance in $::env(TECH_LEF)"
  }
  return $cuts
}

# Wire estimates with the LEF's via resistance, ten times the platform's,
# where the tree's arrivals are compared with the partitions' views: the
# platform's vias left the partitions' registers 0.13 ns ahead of the top's
# once extracted (design review row V2, runs/clock_v2.rst). The contact
# layer keeps the platform's value, as the balance probe was run that way.
proc estimate_with_lef_vias {} {
  dict for {layer ohms} [lef_cut_resistances] {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}

proc read_extracted_corners {stem} {
  dict for {layer ohms} [lef_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $stem.spef
  set input [open $stem.spef]
  set text [read $input]
  close $input
  dict for {corner scale} $::corner_capacitance {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit of 1 PF in $stem.spef"
    }
    set output [open $stem.$corner.spef w]
    puts -nonewline $output $scaled
    close $output
    read_spef -corner $corner $stem.$corner.spef
  }
}
