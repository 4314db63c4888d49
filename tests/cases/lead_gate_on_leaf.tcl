# Hangs the clock gate of context bank 0 on the deepest ungated register leaf of clk_core, where
# the tree builder would put it if the macro gates were not held out, so the bank loses its lead.
set block [ord::get_db_block]
set macro [$block findInst {u_context.g_bank\[0\].u_bank.u_macro}]
set gate [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]

proc leaf_depth {net} {
  set depth 0
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return -1
    }
    set net [$input getNet]
    incr depth
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "clk_core"} {
    return -1
  }
  return $depth
}

set deepest ""
set deepest_depth 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set depth [leaf_depth $net]
  if {$depth < 1} continue
  if {$depth > $deepest_depth || ($depth == $deepest_depth && [$net getName] < [$deepest getName])} {
    set deepest $net
    set deepest_depth $depth
  }
}

[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect $deepest
puts "case: [$gate getName] moved to [$deepest getName], $deepest_depth stages from clk_core"
