# The tree builder gives the macros a tree of their own, clocked well ahead of the registers
# that feed them, which then costs hold buffers on every macro input. Their clock pins leave
# the clock net here and join the register tree once it is built.
set ::fle_macro_clocks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "macro [$inst getName] has no clock net"
  }
  dict set ::fle_macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
if {[dict size $::fle_macro_clocks] == 0} {
  error "no macro clock pins found"
}
puts "macro clock pins off the clock net: [dict size $::fle_macro_clocks]"
