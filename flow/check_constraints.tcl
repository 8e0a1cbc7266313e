# The flow stops on a constraint that names nothing and on anything that
# check_setup reports, such as an unconstrained endpoint.
tee -quiet -variable messages [list read_sdc $::env(FLOW_SDC)]
set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
if { [llength $problems] > 0 } {
  utl::error FLW 750 "The constraints do not read cleanly:\n[join $problems \n]"
}

# Every register sees its functional clock and scan_clk by design, so the
# multiple clock check is left out.
set checks {-no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks}
tee -quiet -variable messages [list check_setup -verbose {*}$checks]
if { [string trim $messages] ne "" } {
  utl::error FLW 751 "check_setup reports:\n$messages"
}
