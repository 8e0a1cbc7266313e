# Every flop becomes its scan twin under the same name. SE takes scan_en, and
# SI loops back from the flop's own QN until the chains are stitched.
source $::env(FLOW_DIR)/floorplan_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if { $twin eq "" } {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if { ![dict exists $nets QN] } {
    dict set nets QN [odb::dbNet_create $block "${name}_unread"]
    [$scan findITerm QN] connect [dict get $nets QN]
  }
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# no register may be left without scan
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master] } {
    utl::error FLW 720 "[$inst getName] ($master) has no scan twin."
  }
}
utl::info FLW 721 "Swapped $swapped flops for their scan twins."

source $::env(FLOW_DIR)/reload_constraints.tcl
