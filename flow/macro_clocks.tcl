# The SRAM clock pins leave their nets before the tree is built. Left on,
# the tree builder gives the macros a tree of their own that arrives well
# ahead of the flops in their channel, and hold repair then pays for it at
# every macro input. They are hung on the flops' leaves after the tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![string match *clk $pin_name] } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins held off the tree: [llength $::macro_clock_pins]"
