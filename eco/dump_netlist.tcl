# Connectivity of a database as plain lines, for eco/netlist_eco.py:
#   inst NAME MASTER X Y
#   pin INST PIN DIRECTION NET
#   port NAME DIRECTION NET
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out "inst [$inst getName] [$master getName] $x $y"
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr { $net eq "NULL" ? "-" : [$net getName] }]
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] $net_name"
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set net [$bterm getNet]
  set net_name [expr { $net eq "NULL" ? "-" : [$net getName] }]
  puts $out "port [$bterm getName] [$bterm getIoType] $net_name"
}
close $out
