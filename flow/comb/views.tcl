# Partition views for the top

source flow/comb/settings.tcl
source flow/common.tcl

set view_dir $build_dir/views
file mkdir $view_dir

# abstract: every layer in use is blocked over the die, pins and supply
# straps stay open
if {$::env(VIEW_KIND) eq "lef"} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: abstract written to $view_dir/$design.lef"
  exit
}

# one corner in this session, so that no other corner's delays reach its view
set corner $::env(VIEW_CORNER)
set liberty_files $::env(VIEW_LIBS)
read_db $build_dir/final.odb
read_liberties
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Give the cut layers the resistance of the technology LEF, which the
# sign-off extraction takes. The database holds the wire estimates' values,
# a tenth of these or less, and with them the view's clock tree came out
# 0.07 ns short of sign-off's at the fast aged corner.
set lef [open $::env(TECH_LEF)]
set layer ""
set cuts 0
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - layer]} {
    set cut 0
  } elseif {$layer eq ""} {
    continue
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    incr cuts
  } elseif {[regexp "^\\s*END\\s+$layer\\s*$" $line]} {
    set layer ""
  }
}
close $lef
if {$cuts == 0} {
  error "no cut layer with a resistance in $::env(TECH_LEF)"
}
puts "views: $cuts cut layers at the resistance of $::env(TECH_LEF)"

# Extract with the kit's rules and scale the capacitance to the corner, as
# the sign-off timing does for its maximum and minimum parasitics.
set spef $view_dir/$corner.spef
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $spef.nominal
set input [open $spef.nominal]
set text [read $input]
close $input
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(VIEW_RC_SCALE) PF" text]} {
  error "no capacitance unit of 1 PF in $spef.nominal"
}
set output [open $spef w]
puts -nonewline $output $text
close $output
file delete $spef.nominal
read_spef $spef
report_checks -path_delay min_max -format end -digits 3 > $view_dir/${corner}_checks.rpt

# Write the model with the constraints' OCV derates set. The model takes
# them into its setup and hold checks, which the top does not derate again,
# and writes its clock-to-output arcs and clock tree delays without them.
set liberty $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $liberty

# Derate the clock tree delays as flat timing sees them: the latest
# register late and the earliest early.
set stream [open $liberty]
set text [read $stream]
close $stream
set scaled 0
foreach {kind factor} [list max [expr {1.0 + $ocv_derate}] min [expr {1.0 - $ocv_derate}]] {
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if {$at < 0} {
    error "no ${kind}_clock_tree_path in $liberty"
  }
  set end [string first "\n      \}" $text $at]
  while {[set start [string first "values(\"" $text $at]] >= 0 && $start < $end} {
    incr start 8
    set stop [string first "\"" $text $start]
    set values [split [string range $text $start [expr {$stop - 1}]] ,]
    set derated [join [lmap value $values {format %.5f [expr {$value * $factor}]}] ,]
    set text [string replace $text $start [expr {$stop - 1}] $derated]
    set end [expr {$end + [string length $derated] - ($stop - $start)}]
    set at $start
    incr scaled
  }
}
set stream [open $liberty w]
puts -nonewline $stream $text
close $stream

# Mean clock arrival at the registers, midway between early and late as the
# port budgets count it, for the top's balance of its tree.
set insertion [open $view_dir/${design}_$corner.clock w]
puts $insertion [format "mean_register_latency %.5f" [mean_clock_arrival core_clk]]
close $insertion
puts "views: timing view for $corner written to $liberty, $scaled clock tree tables derated"
