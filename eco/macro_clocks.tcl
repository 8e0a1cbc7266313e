# macro clock pins and their buffers
proc macro_clock_entries { } {
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match macro_clock_buffer_* [$inst getName]] } {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm getInst] ne $inst } {
        lappend entries [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $inst]
      }
    }
  }
  return $entries
}

proc macro_lead { pin_path } {
  return [expr { [launch_mean $pin_path] - [get_property [get_pins $pin_path] arrival_max_rise] }]
}

# worst setup slack at the data pins of the macro that a clock pin serves
proc macro_slack { pin_path } {
  set macro [file dirname $pin_path]
  set worst 1e9
  foreach pin [get_pins $macro/*] {
    if { [string match *clk [get_name $pin]] } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Each macro clock buffer takes the threshold flavour, LVT or RVT, that gives
# its macro the most setup slack with the lead inside the window. Flavours
# share a layout, so the buffer keeps its place and its extracted wires: sizes
# were tried too, and routing then moved the new leads by up to 8 ps. In 1.0 a
# flavour swap chosen for the lead alone cost a read-modify-write path 8.9 ps.
# A macro with 15 ps to spare keeps its buffers, and so its hold margin.
set ::macro_slack_enough 15.0

proc retune_macro_clocks { } {
  set_case_analysis 0 [get_ports scan_mode]
  set db [ord::get_db]
  foreach entry [macro_clock_entries] {
    lassign $entry pin_path buffer
    set first [$buffer getMaster]
    set lead_first [macro_lead $pin_path]
    set slack_first [macro_slack $pin_path]
    set outside [expr { $lead_first < $::env(ECO_LEAD_MIN) || $lead_first > $::env(ECO_LEAD_MAX) }]
    if { !$outside && $slack_first >= $::macro_slack_enough } {
      continue
    }
    if { ![regexp {^(.*_ASAP7_75t)_(L|R|SL)$} [$first getName] -> base] } {
      continue
    }
    set best ""
    foreach flavour {L R} {
      set master [$db findMaster ${base}_$flavour]
      if { $master eq "NULL" } {
        continue
      }
      $buffer swapMaster $master
      set lead [macro_lead $pin_path]
      if { $lead >= $::env(ECO_LEAD_MIN) && $lead <= $::env(ECO_LEAD_MAX) } {
        set slack [macro_slack $pin_path]
        if { $best eq "" || $slack > [lindex $best 0] } {
          set best [list $slack $master]
        }
      }
    }
    $buffer swapMaster $first
    if { $best ne "" && ($outside || [lindex $best 0] > $slack_first + 2.0) } {
      $buffer swapMaster [lindex $best 1]
    }
    puts [format "eco11: %s: %s lead %.1f ps slack %.1f ps, now %s lead %.1f ps slack %.1f ps" $pin_path \
      [$first getName] $lead_first $slack_first [[$buffer getMaster] getName] [macro_lead $pin_path] \
      [macro_slack $pin_path]]
  }
  unset_case_analysis [get_ports scan_mode]
}
