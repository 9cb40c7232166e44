# Hand-off constraints read back on their netlist

foreach variable {SDC_FILE READBACK_LEVEL READBACK_NETLIST READBACK_LEFS READBACK_LIBS} {
  if {![info exists ::env($variable)]} {
    puts "constraints read-back: FAIL, cannot run: $variable is not set"
    exit 1
  }
}
set design $::env(READBACK_LEVEL)
set sdc_file $::env(SDC_FILE)
foreach file [list $sdc_file $::env(READBACK_NETLIST) {*}$::env(READBACK_LEFS) {*}$::env(READBACK_LIBS)] {
  if {![file readable $file]} {
    puts "constraints read-back: FAIL, cannot run: missing $file"
    exit 1
  }
}
source flow/common.tcl

# The flow's constraint reader tightens the clock transition to its build
# target. The read-back keeps the constraints' own 0.5 ns limit.
set clock_slew_target 0.5

# a fresh session with the netlist alone
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(READBACK_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(READBACK_NETLIST)
link_design $design

# every object query must match, and the reference pins must be registers' clock pins
if {[catch {read_constraints} message]} {
  puts "constraints read-back: FAIL, $message"
  exit 1
}
set stream [open $sdc_file]
set text [read $stream]
close $stream
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference - pin_name
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1 || ![get_property $pin is_register_clock]} {
    puts "constraints read-back: FAIL, reference $pin_name is not one register clock pin"
    exit 1
  }
}
puts "constraints read-back: $sdc_file loads on $::env(READBACK_NETLIST), [llength [all_clocks]] clocks, [llength $references] reference pins"
