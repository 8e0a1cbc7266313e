source [file join [file dirname [info script]] .. flow floorplan_rules.tcl]

set failures 0

proc fail { message } {
  incr ::failures
  puts "FAIL $message"
}

proc give_up { message } {
  puts "check_lef_release: FAIL, cannot run: $message"
  exit 1
}

proc microns { values } {
  return [join [lmap value $values { regsub {\.?0+$} [format %.3f [expr { $value / double($::dbu) }]] "" }]]
}

# The macro of a LEF as a dict, coordinates in database units. A statement
# that the writer does not use stops the check.
proc read_lef { path } {
  if { ![file exists $path] || [file size $path] == 0 } {
    give_up "missing or empty LEF $path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set lef [dict create header {} macros {} origin {0 0} pins {} obstructions {}]
  set context library
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    set where "$path line $number"
    if { $line eq "" } {
      continue
    }
    if { $keyword ne "END" && [lindex $words end] ne ";" && $keyword ni {UNITS MACRO PIN PORT OBS} } {
      give_up "$where has no semicolon: $line"
    }
    switch -- $context/$keyword {
      library/VERSION - library/BUSBITCHARS - library/DIVIDERCHAR {
        dict lappend lef header $line
      }
      library/UNITS {
        set context units
      }
      units/DATABASE {
        if { [llength $words] != 4 || ![string is integer -strict [lindex $words 2]] } {
          give_up "$where: $line"
        }
        dict set lef units [lindex $words 2]
      }
      units/END {
        set context library
      }
      library/MACRO {
        dict lappend lef macros [lindex $words 1]
        set context macro
      }
      library/END {
        if { $line ne "END LIBRARY" } {
          give_up "$where: $line"
        }
        set context end
      }
      macro/FOREIGN - macro/CLASS - macro/SYMMETRY - macro/SITE {
        dict set lef [string tolower $keyword] [lrange $words 1 end-1]
      }
      macro/ORIGIN - macro/SIZE {
        set values [lmap index {1 end-1} { lindex $words $index }]
        set form [expr { $keyword eq "SIZE" ? "SIZE * BY * ;" : "ORIGIN * * ;" }]
        if { [llength $words] != [llength $form] || ![string match $form [join $words " "]] || ![numbers $values] } {
          give_up "$where: $line"
        }
        dict set lef [string tolower $keyword] [lmap value $values { to_units $lef $value }]
      }
      macro/PIN {
        set pin [lindex $words 1]
        if { [dict exists $lef pins $pin] } {
          give_up "$where repeats pin $pin"
        }
        dict set lef pins $pin [dict create direction "" use "" shape "" ports {}]
        set context pin
      }
      pin/DIRECTION - pin/USE - pin/SHAPE {
        dict set lef pins $pin [string tolower $keyword] [lindex $words 1]
      }
      pin/PORT {
        set shapes {}
        set layer ""
        set context port
      }
      port/LAYER - obs/LAYER {
        set layer [lindex $words 1]
      }
      port/RECT - obs/RECT {
        set values [lrange $words 1 end-1]
        if { [llength $values] != 4 || $layer eq "" || ![numbers $values] } {
          give_up "$where: $line"
        }
        set rect [lmap value $values { to_units $lef $value }]
        if { $context eq "port" } {
          lappend shapes [list $layer {*}$rect]
        } else {
          dict set lef obstructions $layer [concat [dict_get [dict get $lef obstructions] $layer] [list $rect]]
        }
      }
      port/END {
        dict set lef pins $pin ports [concat [dict get $lef pins $pin ports] [list [lsort $shapes]]]
        set context pin
      }
      pin/END {
        if { [lindex $words 1] ne $pin } {
          give_up "$where ends pin [lindex $words 1] inside pin $pin"
        }
        set context macro
      }
      macro/OBS {
        set layer ""
        set context obs
      }
      obs/END {
        set context macro
      }
      macro/END {
        set context library
      }
      default {
        give_up "$where: $line"
      }
    }
  }
  if { $context ne "end" } {
    give_up "$path ends inside its [expr { $context eq "library" ? "library, with no END LIBRARY" : $context }]"
  }
  if { [llength [dict get $lef macros]] != 1 || ![dict exists $lef size] } {
    give_up "$path has [llength [dict get $lef macros]] macros or no size"
  }
  return $lef
}

proc numbers { values } {
  foreach value $values {
    if { ![string is double -strict $value] } {
      return 0
    }
  }
  return 1
}

proc to_units { lef value } {
  if { ![dict exists $lef units] } {
    give_up "a coordinate comes before the units"
  }
  return [expr { round($value * [dict get $lef units]) }]
}

proc shapes_text { ports } {
  return [join [lmap shape [join $ports] { list [lindex $shape 0] {*}[microns [lrange $shape 1 4]] }] ", "]
}

proc dict_get { dictionary key } {
  return [expr { [dict exists $dictionary $key] ? [dict get $dictionary $key] : "" }]
}

# one line for an item, FAIL where the release differs
proc compare { item reference release } {
  if { $reference eq $release } {
    puts "$item: same, [expr { $release eq "" ? "none" : $release }]"
  } else {
    fail "$item: $release in the release, $reference in the reference"
  }
}

if { ![info exists ::env(REFERENCE)] || ![info exists ::env(RELEASE)] } {
  give_up "set REFERENCE and RELEASE, the two LEF files"
}
set reference [read_lef $::env(REFERENCE)]
set release [read_lef $::env(RELEASE)]
puts "reference $::env(REFERENCE)"
puts "release $::env(RELEASE)"
compare units [dict get $reference units] [dict get $release units]
set dbu [dict get $release units]

# macro and outline
compare header [join [dict get $reference header] " "] [join [dict get $release header] " "]
foreach key {macros class foreign symmetry site} {
  compare $key [dict_get $reference $key] [dict_get $release $key]
}
compare origin [microns [dict get $reference origin]] [microns [dict get $release origin]]
compare size [microns [dict get $reference size]] [microns [dict get $release size]]

# pins
set reference_pins [dict get $reference pins]
set release_pins [dict get $release pins]
foreach pin [lsort -dictionary [dict keys $reference_pins]] {
  if { ![dict exists $release_pins $pin] } {
    fail "pin $pin: missing in the release"
    continue
  }
  set before [dict get $reference_pins $pin]
  set after [dict get $release_pins $pin]
  set differences {}
  foreach key {direction use shape} {
    if { [dict get $before $key] ne [dict get $after $key] } {
      lappend differences "$key [dict get $after $key] in the release, [dict get $before $key] in the reference"
    }
  }
  if { [dict get $before ports] ne [dict get $after ports] } {
    lappend differences "shapes [shapes_text [dict get $after ports]] in the release,\
      [shapes_text [dict get $before ports]] in the reference"
  }
  set layers [lsort -unique [lmap shape [join [dict get $after ports]] { lindex $shape 0 }]]
  set kind [string toupper "[dict get $after direction] [dict get $after use]"]
  if { [llength $differences] } {
    fail "pin $pin: [join $differences {, }]"
  } else {
    puts "pin $pin: same, $kind on $layers, shapes [llength [join [dict get $after ports]]]"
  }
}
foreach pin [lsort -dictionary [dict keys $release_pins]] {
  if { ![dict exists $reference_pins $pin] } {
    fail "pin $pin: not in the reference"
  }
}

# Keep-out from the outline, as the floorplan computes it. Wires are held
# below its top edge by the rail clearance.
lassign [dict get $release size] width height
lassign [keepout_box [expr { $width / double($dbu) }] [expr { $height / double($dbu) }]] x1 y1 x2 y2
set y2 [expr { $y2 - $::floorplan::rail_clearance }]
set keepout [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }]
set outline [list 0 0 $width $height]
puts "keep-out for wires [microns $keepout] on $::floorplan::keepout_layers, by the floorplan's rule"

# Area of the rectangles over the keep-out and area of the outline outside
# it that they leave open, in um2, cell by cell on the grid of all edges.
proc coverage { rects keepout outline } {
  set all [concat $rects [list $keepout $outline]]
  set xs [lsort -integer -unique [join [lmap rect $all { lmap index {0 2} { lindex $rect $index } }]]]
  set ys [lsort -integer -unique [join [lmap rect $all { lmap index {1 3} { lindex $rect $index } }]]]
  set over 0.0
  set open 0.0
  foreach x_low [lrange $xs 0 end-1] x_high [lrange $xs 1 end] {
    foreach y_low [lrange $ys 0 end-1] y_high [lrange $ys 1 end] {
      set cell [list $x_low $y_low $x_high $y_high]
      set area [expr { double($x_high - $x_low) * ($y_high - $y_low) / $::dbu / $::dbu }]
      set blocked [llength [lmap rect $rects { expr { [covers $rect $cell] ? 1 : [continue] } }]]
      if { $blocked && [covers $keepout $cell] } {
        set over [expr { $over + $area }]
      } elseif { !$blocked && [covers $outline $cell] && ![covers $keepout $cell] } {
        set open [expr { $open + $area }]
      }
    }
  }
  return [list $over $open]
}

proc covers { rect cell } {
  lassign $rect x1 y1 x2 y2
  lassign $cell cx1 cy1 cx2 cy2
  return [expr { $x1 <= $cx1 && $y1 <= $cy1 && $x2 >= $cx2 && $y2 >= $cy2 }]
}

# obstructions: the signal layers open over the keep-out alone, the rest as before
set reference_blocked [dict get $reference obstructions]
set release_blocked [dict get $release obstructions]
foreach layer [lsort -unique [concat [dict keys $reference_blocked] [dict keys $release_blocked] \
  $::floorplan::keepout_layers]] {
  set rects [dict_get $release_blocked $layer]
  set text [join [lmap rect [lsort $rects] { microns $rect }] ", "]
  if { $layer ni $::floorplan::keepout_layers } {
    set was [join [lmap rect [lsort [dict_get $reference_blocked $layer]] { microns $rect }] ", "]
    compare "obstruction $layer" $was $text
    continue
  }
  set outside [lmap rect $rects { expr { [covers $outline $rect] ? [continue] : [microns $rect] } }]
  lassign [coverage $rects $keepout $outline] over open
  if { [llength $outside] || $over > 0 || $open > 0 } {
    fail [format "obstruction %s: %.3f um2 over the keep-out, %.3f um2 of the rest open,\
      %d outside the outline (%s)" $layer $over $open [llength $outside] $text]
  } else {
    puts "obstruction $layer: outline less the keep-out, $text"
  }
}

if { $failures } {
  puts "check_lef_release: FAIL, $failures differences"
  exit 1
}
puts "check_lef_release: PASS, [dict size $release_pins] pins as in the reference,\
[llength $::floorplan::keepout_layers] layers open over the keep-out [microns $keepout] alone"
