set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $libs/asap7sc7p5t_*_${vt}_SS_*.lib*] {
    if { [string match *FAKE* $lib] && ![string match *DFFHQNV2X_* $lib] } {
      continue
    }
    read_liberty $lib
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_64x64.lib
read_db $::env(PLACED_ODB)
read_sdc constraints/kapok_trig_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# slack at SS, ideal clocks
report_tns
report_wns
foreach group {core_clk smp_clk cfg_clk rd_clk} {
  puts "worst path ending on $group"
  report_checks -path_delay max -to [all_registers -clock $group] -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1

# vt mix and sizes
set total 0
set slvt 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match TAPCELL* $master] || [string match fakeregfile* $master] } {
    continue
  }
  incr total
  if { [string match *_SL $master] } {
    incr slvt
  }
  if { [string match SDF* $master] } {
    incr flops
  }
}
puts [format "cells %d, scan flops %d, SLVT %d (%.1f%%)" $total $flops $slvt [expr {100.0 * $slvt / $total}]]
