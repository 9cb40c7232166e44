# A routed level's parasitics at nominal capacitance, for the clock window
# (flow/top/window.tcl): the kit's extraction rules with the technology
# LEF's via resistances, as sign-off extracts a layout. The window is judged
# on sign-off's extraction, which this session repeats; the layout tool's
# own extraction of the same layout gives the clock trunks' wide wires about
# half as much capacitance again (runs/clock_v2.rst), so the window is not
# measured on it.
#
# Environment: EXTRACT_DEF (the routed layout), EXTRACT_LEFS (its LEF files,
# the technology LEF first) and EXTRACT_OUT (the SPEF to write).

source flow/top/settings.tcl
source flow/top/routing.tcl

foreach name {EXTRACT_DEF EXTRACT_LEFS EXTRACT_OUT EXTRACTION_RULES} {
  if {![info exists ::env($name)]} {
    error "window extraction: no $name in the environment"
  }
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
dict for {layer ohms} [lef_cut_resistances] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(EXTRACT_OUT)
set stream [open $::env(EXTRACT_OUT)]
set text [read $stream]
close $stream
if {[string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0} {
  error "window extraction: no routed net or no capacitance unit of 1 PF in $::env(EXTRACT_OUT)"
}
puts "window extraction: $::env(EXTRACT_DEF) into $::env(EXTRACT_OUT)"
