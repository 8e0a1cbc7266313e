source [file join [file dirname [info script]] corner_libs.tcl]

# the specification's limits, in ps, judged at the slow corner
set insertion_limit 350.0
set skew_limit 80.0
set macro_lead_min 0.0
set macro_lead_max 20.0
foreach {name variable} {CLOCK_INSERTION_PS insertion_limit CLOCK_SKEW_PS skew_limit} {
  if { [info exists ::env($name)] } {
    set $variable [expr { min([set $variable], $::env($name)) }]
  }
}

proc give_up { message } {
  puts "check_clocks: FAIL, cannot run: $message"
  exit 1
}

set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "SS" }]
if { $corner ni {SS TT FF} } {
  give_up "CORNER is $corner, not SS, TT or FF"
}
if { ![info exists ::env(DB)] || ![file exists $::env(DB)] } {
  give_up "no database: set DB"
}
if { [catch { read_corner_libs $corner } message] } {
  give_up $message
}
read_db $::env(DB)
puts "database $::env(DB)"

# port budgets follow the built tree, as in the flow after the tree
set ::clock_tree_built 1
read_sdc $::project_dir/constraints/kapok_trig_func.sdc
set_propagated_clock [all_clocks]
if { [catch { load_parasitics } parasitics] } {
  give_up $parasitics
}
puts "corner $corner, parasitics $parasitics"

# latency of the active edge at each register and macro clock pin
proc latency { pin clock } {
  set master [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
  if { [regexp {^(SDFL|DFFL)} $master] } {
    return [expr { [get_property $pin arrival_max_fall] - [sta::time_sta_ui [$clock time fall]] }]
  }
  return [get_property $pin arrival_max_rise]
}

set arrivals {}
set skipped 0
foreach pin [all_registers -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if { [string match ICG* [$master getName]] || [$master isBlock] } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    incr skipped
    continue
  }
  set clock [lindex $clocks 0]
  dict lappend arrivals [get_name $clock] [list [latency $pin $clock] [get_full_name $pin] register]
}
set macro_pins {}
foreach macro [get_cells -filter "ref_name =~ fakeregfile*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if { ![string match *clk [get_name $pin]] } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 } {
      give_up "[get_full_name $pin] has [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    set time [latency $pin $clock]
    dict lappend arrivals [get_name $clock] [list $time [get_full_name $pin] macro]
    lappend macro_pins [list [get_full_name $pin] $pin [get_name $clock] $time]
  }
}
if { [llength $macro_pins] == 0 } {
  give_up "no macro clock pin"
}
puts "register clock pins without exactly one clock $skipped"

proc spread { name { kinds {register macro} } } {
  set chosen {}
  foreach entry [dict get $::arrivals $name] {
    if { [lindex $entry 2] in $kinds } {
      lappend chosen $entry
    }
  }
  set sorted [lsort -real -index 0 $chosen]
  set sum 0.0
  foreach entry $sorted {
    set sum [expr { $sum + [lindex $entry 0] }]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr { $sum / [llength $sorted] }] [llength $sorted]]
}

set misses {}
set late_macros 0
foreach name {core_clk smp_clk cfg_clk rd_clk} {
  if { ![dict exists $arrivals $name] } {
    give_up "$name reaches no register"
  }
  lassign [spread $name] first last mean count
  set insertion [lindex $last 0]
  set skew [expr { $insertion - [lindex $first 0] }]
  set judged [expr { $corner eq "SS" && $name in {core_clk smp_clk} }]
  set verdict ""
  if { $judged } {
    set verdict [format ", limit %.0f" $insertion_limit]
    if { $insertion > $insertion_limit } {
      lappend misses "$name insertion"
    }
  }
  puts [format "%s insertion %.1f ps%s, at %s" $name $insertion $verdict [lindex $last 1]]
  set verdict ""
  if { $judged && $name eq "core_clk" } {
    set verdict [format ", limit %.0f" $skew_limit]
    if { $skew > $skew_limit } {
      lappend misses "core_clk skew"
    }
  }
  puts [format "%s skew %.1f ps%s, from %.1f to %.1f ps over %d clock pins, mean %.1f ps" $name $skew $verdict \
    [lindex $first 0] $insertion $count $mean]
  lassign [spread $name register] first last - count
  puts [format "%s registers alone %.1f to %.1f ps over %d clock pins" $name [lindex $first 0] [lindex $last 0] $count]
  set means($name) $mean
}
puts [format "cfg_clk mean arrival minus core_clk mean arrival %.1f ps" [expr { $means(cfg_clk) - $means(core_clk) }]]

# Each macro clock against the mean of the flops on its clock that launch
# into the macro's inputs, which hold at those inputs depends on.
foreach entry [lsort -index 0 $macro_pins] {
  lassign $entry - pin name time
  # inputs of the port that the pin clocks: r* for rclk, w* for wclk
  set port [string index [get_name $pin] 0]
  set inputs {}
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    set input_name [get_name $input]
    if { ![string match *clk $input_name] && [string index $input_name 0] eq $port } {
      lappend inputs $input
    }
  }
  set sum 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if { [get_property $start is_port] || ![get_property $start is_register_clock] } {
      continue
    }
    set clocks [get_property $start clocks]
    if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $name } {
      continue
    }
    if { [[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock] } {
      continue
    }
    set sum [expr { $sum + [latency $start [lindex $clocks 0]] }]
    incr count
  }
  if { $count == 0 } {
    give_up "no register on $name launches into the inputs that [get_full_name $pin] clocks"
  }
  set mean [expr { $sum / $count }]
  set lead [expr { $mean - $time }]
  set note ""
  if { $lead < $macro_lead_min || $lead > $macro_lead_max } {
    set note [format ", outside %.0f to %.0f" $macro_lead_min $macro_lead_max]
    incr late_macros
  }
  puts [format "macro %s %s %.1f ps, launching flops %.1f ps mean over %d, ahead by %.1f ps%s" \
    [get_full_name $pin] $name $time $mean $count $lead $note]
}

if { $late_macros > 0 } {
  lappend misses "$late_macros macro clock pins outside the lead"
}
if { $corner ne "SS" } {
  puts "check_clocks: $corner figures for information, limits are judged at SS"
  exit 0
}
if { [llength $misses] > 0 } {
  puts "check_clocks: FAIL, [join $misses {, }]"
  exit 1
}
puts "check_clocks: PASS"
