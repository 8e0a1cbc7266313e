set ::project_dir [file normalize [file join [file dirname [info script]] ..]]

# Liberty of one corner, as the platform lists it for WC, TC and BC, in the
# three threshold flavours that the flow maps to. The SRAMs have a typical
# view alone, which serves every corner.
proc read_corner_libs { corner } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set libs $platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $libs/fakeregfile_128x64.lib $libs/fakeregfile_64x64.lib
  # the kit's timing groups on output pins
  suppress_message STA 1212
  foreach file $files {
    if { ![file exists $file] } {
      error "no Liberty file $file"
    }
    read_liberty $file
  }
}

# parasitics: the SPEF beside the database, else extraction where it is
# routed, else an estimate from placement
proc load_parasitics { } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  if { ![info exists ::env(PLATFORM_DIR)] } {
    set ::env(PLATFORM_DIR) $platform
  }
  source $::project_dir/flow/layer_rc.tcl
  if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
    if { ![file exists $::env(SPEF)] } {
      error "no SPEF $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    return "read from $::env(SPEF)"
  }
  set nets 0
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2 } {
      continue
    }
    incr nets
    if { [$net getWire] ne "NULL" } {
      incr routed
    }
  }
  # a partly routed database is estimated as a whole
  if { $nets > 0 && $routed >= 0.99 * $nets } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    return "extracted in this session from the wires of $routed of $nets nets, no SPEF"
  }
  estimate_parasitics -placement
  return "estimated from placement, no SPEF, $routed of $nets nets routed"
}
