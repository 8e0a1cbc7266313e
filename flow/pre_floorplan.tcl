source $::env(FLOW_DIR)/outline.tcl

# The tie cells of the metal revision are kept out of the flow's tie repair,
# which would give each load a tie of its own and drop the unloaded cell of
# every pair.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match {u_csr.u_revision.pair*} [$inst getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
if { $kept != 16 } {
  utl::error FLW 745 "Found $kept revision tie cells, not 16."
}
