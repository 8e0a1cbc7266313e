set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "SS" }]
set mode [expr { [info exists ::env(MODE)] ? $::env(MODE) : "func" }]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $libs/asap7sc7p5t_*_${vt}_${corner}_*.lib*] {
    if { [string match *FAKE* $lib] && ![string match *DFFHQNV2X_* $lib] } {
      continue
    }
    read_liberty $lib
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_64x64.lib
read_db $::env(DB)

# port budgets follow the tree once it is built
set built [expr { [llength [get_cells -quiet clkbuf_*]] > 0 }]
set ::clock_tree_built $built
read_sdc constraints/kapok_trig_$mode.sdc
set ::env(PLATFORM_DIR) $platform
source flow/layer_rc.tcl
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
if { $built } {
  set_propagated_clock [all_clocks]
}
puts "corner $corner, mode $mode, clock tree [expr { $built ? "built" : "ideal" }]"

report_tns
report_wns
report_worst_slack -min
report_tns -min
foreach clock [all_clocks] {
  set group [get_property $clock full_name]
  puts "worst setup path ending on $group"
  report_checks -path_delay max -to [all_registers -clock $group] -group_path_count 1 -format end
  puts "worst hold path ending on $group"
  report_checks -path_delay min -to [all_registers -clock $group] -group_path_count 1 -format end
}
if {![info exists ::env(BRIEF)]} {report_checks -path_delay max -group_path_count 2 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -fields {fanout} -digits 1}
