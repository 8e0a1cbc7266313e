source [file join [file dirname [info script]] corner_libs.tcl]

# Liberty of one corner as read_corner_libs reads it, except that the clock
# gates' conditional falling clock arc loses its condition. With SE held at
# 1 that condition is always true, so OpenSTA disables the gate's plain arc,
# which alone carries the rising edge, and no flop behind a gate is clocked
# in shift mode. The edited copies go to the folder work.
proc read_view_libs { corner work } {
  set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $work
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    set kit $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if { ![file exists $kit] } {
      error "no Liberty file $kit"
    }
    set channel [open $kit]
    set text [read $channel]
    close $channel
    set gates [regexp -all {clock_gating_integrated_cell} $text]
    set edited [regsub -all {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
      $text {\1} text]
    if { $gates == 0 || $edited != $gates } {
      error "$kit: $edited clock gate arcs edited for $gates clock gates"
    }
    set copy $work/[file tail $kit]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    lappend files $copy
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
