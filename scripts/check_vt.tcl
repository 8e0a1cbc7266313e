# the specification's leakage limit
set limit 25.0
if { [info exists ::env(SLVT_LIMIT_PCT)] } {
  set limit [expr { min($limit, $::env(SLVT_LIMIT_PCT)) }]
}

proc give_up { message } {
  puts "check_vt: FAIL, cannot run: $message"
  exit 1
}

if { ![info exists ::env(DB)] || ![file exists $::env(DB)] } {
  give_up "no database: set DB"
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "database $::env(DB)"

# Fill, decap and tap cells carry no logic and are left out, as are macros.
array set count {L 0 R 0 SL 0}
array set area {L 0.0 R 0.0 SL 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
    give_up "no threshold flavour in [$master getName] ([$inst getName])"
  }
  incr count($flavour)
  set area($flavour) [expr { $area($flavour) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set cells [expr { $count(L) + $count(R) + $count(SL) }]
set total_area [expr { $area(L) + $area(R) + $area(SL) }]
if { $cells == 0 } {
  give_up "no standard cells"
}

foreach {flavour name} {L LVT R RVT SL SLVT} {
  puts [format "%-4s cells %6d (%5.2f%%), area %8.1f um2 (%5.2f%%)" $name $count($flavour) \
    [expr { 100.0 * $count($flavour) / $cells }] $area($flavour) [expr { 100.0 * $area($flavour) / $total_area }]]
}
set share [expr { 100.0 * $count(SL) / $cells }]
if { $share > $limit } {
  puts [format "check_vt: FAIL, SLVT is %.2f%% of %d cells, over %.1f%%" $share $cells $limit]
  exit 1
}
puts [format "check_vt: PASS, SLVT is %.2f%% of %d cells, limit %.1f%%" $share $cells $limit]
