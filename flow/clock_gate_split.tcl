# A clock gate that drives many flops needs more tree levels below it than
# the others, and the tree builder pads every other branch to meet it. Such
# a gate is copied before the tree is built, and each copy takes the flops
# of one region: the copies share the gate's clock, enable and test enable,
# so every flop sees the same gated clock as before.
set ::gate_sinks_max 100

proc sink_centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $iterms]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# splits the sinks into count groups of nearly equal size, each cut across
# the longer side of its group's bounding box
proc split_sinks { iterms count } {
  if { $count <= 1 } {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted {}
  foreach entry [lsort -integer -index $axis $keyed] {
    lappend sorted [lindex $entry 2]
  }
  set first_count [expr { ($count + 1) / 2 }]
  set cut [expr { round([llength $sorted] * double($first_count) / $count) }]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr { $cut - 1 }]] $first_count] \
    [split_sinks [lrange $sorted $cut end] [expr { $count - $first_count }]]]
}

set block [ord::get_db_block]
set copies 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set groups [expr { int(ceil([llength $sinks] / double($::gate_sinks_max))) }]
  if { $groups <= 1 } {
    continue
  }

  set index 0
  foreach group [split_sinks $sinks $groups] {
    lassign [sink_centre $group] x y
    if { $index == 0 } {
      $gate setLocation $x $y
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_$index"]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
  puts [format "clock gate %s: %d flops in %d groups" [$gate getName] [llength $sinks] $groups]
}
puts "clock gate copies: $copies"
global_connect
detailed_placement
