# cfg_clk and core_clk are timed as one synchronous system, but the cfg_clk
# tree is far smaller and reaches its registers early. Buffers at its root,
# ahead of its tree, bring its mean arrival to that of core_clk at the slow
# corner.
set block [ord::get_db_block]
set root [$block findNet cfg_clk_root]
lassign [::clock_arrival::measure core_clk] - - means
set corner [lindex [dict keys $means] 0]
foreach name [dict keys $means] {
  if { [string match *slow* $name] } {
    set corner $name
  }
}
set delay_cell BUFx12_ASAP7_75t_L
set step_ps 12.0
set inserted 0
while { $inserted < 24 } {
  set lag [expr { [mean_clock_arrival core_clk $corner] - [mean_clock_arrival cfg_clk $corner] }]
  if { $lag < $step_ps } {
    break
  }
  set driver [[$root getFirstOutput] getInst]
  set box [$driver getBBox]
  insert_buffer -net [$root getName] -buffer_cell $delay_cell -location [list \
    [expr { [$box xMin] / double([$block getDbUnitsPerMicron]) }] \
    [expr { [$box yMin] / double([$block getDbUnitsPerMicron]) }]] \
    -buffer_name cfg_clk_delay_$inserted -net_name cfg_clk_delay_net_$inserted
  incr inserted
  estimate_parasitics -placement
}
puts [format "cfg_clk root delay: %d buffers, core_clk minus cfg_clk mean arrival %.1f ps" $inserted \
  [expr { [mean_clock_arrival core_clk $corner] - [mean_clock_arrival cfg_clk $corner] }]]
