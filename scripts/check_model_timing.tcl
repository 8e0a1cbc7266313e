source [file join [file dirname [info script]] view_libs.tcl]

proc give_up { message } {
  puts "check_model_timing: FAIL, cannot run: $message"
  exit 1
}

foreach name {MODEL DB SPEF SDC LIBERTY SUMMARY WORK} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    give_up "set $name"
  }
}
foreach name {DB SPEF SDC LIBERTY} {
  if { ![file exists $::env($name)] || [file size $::env($name)] == 0 } {
    give_up "missing or empty $name $::env($name)"
  }
}
if { ![regexp {^(func|shift)_(SS|TT|FF)$} $::env(MODEL) -> mode corner] } {
  give_up "MODEL is $::env(MODEL), not MODE_CORNER"
}
set library [file rootname [file tail $::env(LIBERTY)]]
set tolerance [expr { [info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 3.0 }]
# external load in fF on every output for the second reading of the delay tables
set test_load [expr { [info exists ::env(LOAD)] ? $::env(LOAD) : 10.0 }]
# The tables move only the driver's delay with the load, not the wire's
# between driver and port, so they get a wider margin at that load.
set load_tolerance [expr { [info exists ::env(LOAD_TOLERANCE)] ? $::env(LOAD_TOLERANCE) : 10.0 }]

# model arcs from the Liberty text: constraints by pin, clock, type and input
# edge, delay tables by pin, related pin, type and output edge
set channel [open $::env(LIBERTY)]
set text [read $channel]
close $channel
foreach type [lsort -unique [regexp -all -inline {timing_type : [^;]*;} $text]] {
  regexp {timing_type : ([^;]*);} $type -> type
  if { $type ni {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge combinational
    min_clock_tree_path max_clock_tree_path} } {
    give_up "the model has $type arcs, which this check does not compare"
  }
}
set model [dict create constraint {} delay {} insertion {}]
set capacitance [dict create]
set pin ""
foreach line [split $text "\n"] {
  if { [regexp {^\s*bus\(} $line] } {
    set pin ""
  } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line] } {
    set related ""
    set type ""
  } elseif { [regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> value] && $pin ne "" } {
    dict set capacitance $pin $value
  } elseif { [regexp {^\s*related_pin : "([^"]+)";} $line -> related] } {
  } elseif { [regexp {^\s*timing_type : (\S+);} $line -> type] } {
  } elseif { [regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} \
    $line -> group] } {
    set index {}
  } elseif { [regexp {^\s*index_1\("([^"]*)"\);} $line -> values] } {
    set index [split [string map {" " ""} $values] ,]
  } elseif { [regexp {^\s*values\("([^"]*)"\);} $line -> values] } {
    set values [split [string map {" " ""} $values] ,]
    set edge [lindex [split [string map {_constraint "" cell_ ""} $group] _] 0]
    if { $group in {rise_constraint fall_constraint} } {
      dict set model constraint [list $pin $related $type $edge] [lindex $values 0]
    } elseif { $group in {cell_rise cell_fall} && [string match *_clock_tree_path $type] } {
      dict set model insertion [list $pin $edge [string range $type 0 2]] [lindex $values 0]
    } elseif { $group in {cell_rise cell_fall} } {
      dict set model delay [list $pin $related $type $edge] [list $index $values]
    }
  }
}
puts "model $library: [dict size [dict get $model constraint]] constraint values,\
  [dict size [dict get $model delay]] delay tables, [dict size [dict get $model insertion]] insertion delays"

# a delay table at one load, straight lines beyond its ends
proc table_at { table load } {
  lassign $table index values
  set last [expr { [llength $index] - 1 }]
  if { $last < 1 } {
    return [lindex $values 0]
  }
  set at 0
  while { $at < $last - 1 && $load > [lindex $index [expr { $at + 1 }]] } {
    incr at
  }
  lassign [lrange $index $at [expr { $at + 1 }]] x1 x2
  lassign [lrange $values $at [expr { $at + 1 }]] y1 y2
  return [expr { $y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1) }]
}

# the block's own timing at this corner and mode
read_view_libs $corner $::env(WORK)/liberty_$corner
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model carries neither derates nor uncertainty, and the ports' delays
# only start and end paths here. The parasitics come after the load, which
# the timer would not apply to a net that it has reduced already.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]
read_spef $::env(SPEF)

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

set clock_ports {}
foreach clock [all_clocks] {
  set sources [$clock sources]
  if { [llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port] } {
    give_up "clock [get_name $clock] does not enter on one port"
  }
  dict set clock_ports [get_name $clock] [get_full_name [lindex $sources 0]]
}

proc merge { name side key value } {
  upvar $name table
  if { ![dict exists $table $key] || [tcl::mathfunc::$side $value [dict get $table $key]] == $value } {
    dict set table $key $value
  }
}

# inputs: setup and hold at every register and clock gate, as the port to
# register delay less the clock latency plus the check, worst over the ends
set block_constraint [dict create]
set combinational_pairs [dict create]
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if { [get_property $port direction] ne "input" || $name in [dict values $clock_ports] } {
    continue
  }
  foreach rf {rise fall} {
    set port_arrival [dict create]
    foreach end [sta::find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000000 \
      -endpoint_path_count 1] {
      if { [$end is_unconstrained] } {
        continue
      }
      # the port's own arrival is the same for every end of one side and launch clock
      set launch [list [$end min_max] [get_name [get_property $end startpoint_clock]]]
      if { ![dict exists $port_arrival $launch] } {
        dict set port_arrival $launch [[lindex [get_property $end points] 0] arrival]
      }
      set delay [ps [expr { [[$end path] arrival] - [dict get $port_arrival $launch] }]]
      if { [$end is_output_delay] } {
        dict set combinational_pairs [list [get_full_name [$end pin]] $name] 1
        continue
      }
      set edge [$end target_clk_edge]
      set clock [dict get $clock_ports [get_name [$edge clock]]]
      set clock_edge [expr { [$edge transition] eq "^" ? "rising" : "falling" }]
      set latency [ps [$end target_clk_delay]]
      set margin [ps [$end margin]]
      if { [$end min_max] eq "max" } {
        merge block_constraint max [list $name $clock setup_$clock_edge $rf] [expr { $delay - $latency + $margin }]
      } else {
        merge block_constraint max [list $name $clock hold_$clock_edge $rf] [expr { $latency - $delay + $margin }]
      }
    }
  }
}

# paths to the outputs: from the register clocks through the tree, the latest
# and earliest arrival less the clock edge, and from inputs the latest
proc clock_paths { vertex side report { from_clock_port 1 } } {
  upvar $report found
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark] } {
        continue
      }
      if { $from_clock_port } {
        set pins [$path pins]
        set start [lindex $pins [expr { [lindex $pins 0] eq [$path pin] ? "end" : 0 }]]
        if { [get_full_name $start] ne [dict get $::clock_ports $clock] } {
          continue
        }
      }
      set clock_rf [expr { $mark eq "^" ? "rise" : "fall" }]
      set value [ps [expr { [$path arrival] - [[sta::find_clock $clock] time $clock_rf] }]]
      merge found $side [list [dict get $::clock_ports $clock] ${clock_rf} $rf] $value
    }
    $paths finish
  }
}

proc output_delays { } {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set latest [dict create]
  set earliest [dict create]
  foreach port [get_ports -quiet *] {
    if { [get_property $port direction] ne "output" } {
      continue
    }
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error pin $port] vertices] 0]
    foreach side {max min} {
      set found [dict create]
      clock_paths $vertex $side found
      dict for {key value} $found {
        lassign $key clock clock_rf rf
        set arc [list $name $clock [expr { $clock_rf eq "rise" ? "rising_edge" : "falling_edge" }] $rf]
        if { $side eq "max" } {
          dict set latest $arc $value
        } else {
          dict set earliest $arc $value
        }
      }
    }
  }
  dict for {pair -} $::combinational_pairs {
    lassign $pair output input
    foreach rf {rise fall} {
      foreach end [sta::find_timing_paths -from [get_ports $input] -${rf}_to [get_ports $output] \
        -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set points [get_property $end points]
        set delay [ps [expr { [[lindex $points end] arrival] - [[lindex $points 0] arrival] }]]
        merge latest max [list $output $input combinational $rf] $delay
      }
    }
  }
  return [list $latest $earliest]
}

# clock insertion: latest and earliest clock arrival at any register
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set block_insertion [dict create]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set found [dict create]
    clock_paths $vertex $side found 0
    dict for {key value} $found {
      lassign $key clock clock_rf
      merge block_insertion $side [list $clock $clock_rf $side] $value
    }
  }
}

# comparison
set failures {}
proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

set worst [dict create]
set counts [dict create]
proc kind_of { type } {
  switch -glob $type {
    setup_* { return setup }
    hold_* { return hold }
    combinational { return combinational }
    default { return output }
  }
}
proc compare { kind key modeled value limit } {
  set difference [expr { $modeled - $value }]
  dict incr ::counts $kind
  if { ![dict exists $::worst $kind] || abs($difference) >= abs([lindex [dict get $::worst $kind] 0]) } {
    dict set ::worst $kind [list $difference $key]
  }
  if { abs($difference) > $limit } {
    fail [format "%s %s: the model gives %.2f ps, the block %.2f ps" $kind [join $key] $modeled $value]
  }
}
proc match { kind block modeled } {
  dict for {key -} $block {
    if { ![dict exists $modeled $key] } {
      fail "$kind [join $key]: the block has the path, the model has no arc"
    }
  }
  dict for {key -} $modeled {
    if { ![dict exists $block $key] } {
      fail "$kind [join $key]: the model has the arc, the block has no such path"
    }
  }
}

match constraint $block_constraint [dict get $model constraint]
dict for {key value} $block_constraint {
  if { [dict exists $model constraint $key] } {
    compare [kind_of [lindex $key 2]] $key [dict get $model constraint $key] $value $tolerance
  }
}

match insertion $block_insertion [dict get $model insertion]
dict for {key value} $block_insertion {
  if { [dict exists $model insertion $key] } {
    compare insertion $key [dict get $model insertion $key] $value $tolerance
  }
}

# delay tables at the block's own output load, then with the test load on every output
lassign [output_delays] latest earliest
match delay $latest [dict get $model delay]
dict for {key value} $latest {
  if { [dict exists $model delay $key] } {
    set load [dict get $capacitance [lindex $key 0]]
    compare [kind_of [lindex $key 2]] $key [table_at [dict get $model delay $key] $load] $value $tolerance
  }
}
set early {0.0 ""}
dict for {key value} $earliest {
  if { [dict exists $latest $key] && [dict get $latest $key] - $value > [lindex $early 0] } {
    set early [list [expr { [dict get $latest $key] - $value }] $key]
  }
}

set_load $test_load [all_outputs]
read_spef $::env(SPEF)
lassign [output_delays] loaded -
dict for {key value} $loaded {
  if { [dict exists $model delay $key] } {
    set load [expr { [dict get $capacitance [lindex $key 0]] + $test_load }]
    compare loaded $key [table_at [dict get $model delay $key] $load] $value $load_tolerance
  }
}

# shift: every chain must pass through the model
set scan ""
if { $mode eq "shift" } {
  set inputs 0
  set outputs 0
  set chains [llength [get_ports -quiet scan_in*]]
  foreach port [get_ports -quiet scan_in*] {
    set name [get_full_name $port]
    set types [lmap key [dict keys [dict get $model constraint]] {
      expr { [lindex $key 0] eq $name && [lindex $key 1] eq "scan_clk" ? [lindex $key 2] : [continue] }
    }]
    if { [llength [lsearch -glob $types setup_*]] && [llength [lsearch -glob $types hold_*]] } {
      incr inputs
    } else {
      fail "$name has no setup and hold arcs to scan_clk"
    }
  }
  foreach port [get_ports -quiet scan_out*] {
    set name [get_full_name $port]
    set types [lmap key [dict keys [dict get $model delay]] {
      expr { [lindex $key 0] eq $name && [lindex $key 1] eq "scan_clk" ? [lindex $key 2] : [continue] }
    }]
    if { [llength [lsearch -glob $types *_edge]] } {
      incr outputs
    } else {
      fail "$name has no arc from scan_clk"
    }
  }
  if { $chains == 0 } {
    fail "the design has no scan_in ports"
  }
  set scan [format "; %d of %d scan_in ports have setup and hold arcs to scan_clk, %d of %d scan_out ports an arc from it" \
    $inputs $chains $outputs $chains]
}

foreach kind {setup hold output insertion} {
  if { ![dict exists $counts $kind] } {
    fail "no $kind arcs compared"
  }
}

set figures {}
foreach {kind label} {setup "setup" hold "hold" output "clock to output" combinational "input to output"
  insertion "clock insertion" loaded "delay tables at $test_load fF"} {
  if { ![dict exists $counts $kind] } {
    continue
  }
  lassign [dict get $worst $kind] difference key
  set difference [expr { abs($difference) < 0.005 ? 0.0 : $difference }]
  switch $kind {
    insertion { set where [join $key " "] }
    setup - hold { set where "[lindex $key 0] at [lindex $key 1]" }
    default { set where "[lindex $key 1] to [lindex $key 0]" }
  }
  lappend figures [format "%s %d, largest difference %.2f ps (%s)" [subst $label] [dict get $counts $kind] \
    $difference $where]
}
set line [format "%s: %s; earliest clock to output up to %.1f ps before the modeled latest (%s)%s" \
  $library [join $figures "; "] [lindex $early 0] [lindex [lindex $early 1] 0] $scan]
puts $line

if { [llength $failures] } {
  puts "check_model_timing: FAIL, [llength $failures] arcs differ or have no match"
  exit 1
}
set channel [open $::env(SUMMARY) w]
puts $channel $line
close $channel
puts "check_model_timing: PASS within $tolerance ps, $load_tolerance ps at $test_load fF"
