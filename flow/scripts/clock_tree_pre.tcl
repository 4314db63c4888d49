# The platform takes clock wires at 51 ohm/um. The tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# Each macro is clocked by the clock gate in its wrapper. The builder would take those gates for
# leaves and put the macro pins behind the registers, so the gates leave the tree here and are hung
# on it again once it is built.
# A macro clock pin loads its gate with 25 fF, which an ICGx2 drives with 165 ps of slew at the
# slow corner, so the macro gates take the strongest gate of the kit.
set block [ord::get_db_block]
set macro_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set ::mre_macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "clock: macro [$inst getName] has no clock pin"
  }
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "clock: macro [$inst getName] is not driven by a clock gate"
  }
  $gate swapMaster $macro_gate_master
  set gate_clock [$gate findITerm CLK]
  lappend ::mre_macro_gates [list [$gate getName] [[$gate_clock getNet] getName] [$inst getName]]
  $gate_clock disconnect
}
puts "clock: [llength $::mre_macro_gates] macro clock gates held out of the tree"
