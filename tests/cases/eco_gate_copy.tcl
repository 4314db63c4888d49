# Copies a clock gate as the clock tree may: an ICG of another drive strength with the next free
# copy number, which takes every second clock pin behind the gate. The good case keeps the gate's
# enable and test enable and clocks the copy from the net ahead of the gate's clock buffer, and
# each other case breaks one of these rules or names a gate that does not exist.
foreach name {ECO_COPY_DB_IN ECO_COPY_DB_OUT ECO_COPY_GATE ECO_COPY_CASE} {
  if {![info exists ::env($name)]} {
    error "case: $name is not set"
  }
}
set case $::env(ECO_COPY_CASE)
if {$case ni {good enable test_enable clock original}} {
  error "case: unknown case $case"
}
read_db $::env(ECO_COPY_DB_IN)
set block [ord::get_db_block]

proc find_gate {name} {
  set gate [$::block findInst $name]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "case: no clock gate $name"
  }
  return $gate
}

set gate [find_gate $::env(ECO_COPY_GATE)]
set clock [[$gate findITerm CLK] getNet]
set enable [[$gate findITerm ENA] getNet]
set test_enable [[$gate findITerm SE] getNet]
set output [[$gate findITerm GCLK] getNet]

# next free copy number
set index 1
while {[$block findInst "[$gate getName]_copy_$index"] ne "NULL"} {
  incr index
}
set name "[$gate getName]_copy_$index"
set master ICGx3_ASAP7_75t_L
if {[[$gate getMaster] getName] eq $master} {
  set master ICGx2_ASAP7_75t_L
}

# the net ahead of the gate's clock buffer
set driver [$clock getFirstOutput]
if {$driver ne "NULL" && [regexp {^(BUF|CKBUF|HB)} [[[$driver getInst] getMaster] getName]]} {
  set clock [[[$driver getInst] findITerm A] getNet]
}

switch $case {
  enable {
    set enable [[[find_gate $::env(ECO_COPY_OTHER)] findITerm ENA] getNet]
  }
  test_enable {
    set test_enable [[[find_gate $::env(ECO_COPY_OTHER)] findITerm ENA] getNet]
  }
  clock {
    set clock [[[find_gate $::env(ECO_COPY_OTHER)] findITerm GCLK] getNet]
  }
  original {
    set name "[$gate getName]_spare_copy_1"
  }
}

set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
[$copy findITerm CLK] connect $clock
[$copy findITerm ENA] connect $enable
[$copy findITerm SE] connect $test_enable
set copy_output [odb::dbNet_create $block "[$output getName]_copy_$index"]
[$copy findITerm GCLK] connect $copy_output

# every second clock pin behind the gate and its tree buffers, in name order
set loads {}
set nets [list $output]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" $iterm]
    }
  }
}
set moved 0
set count 0
foreach load [lsort -index 0 $loads] {
  if {[incr count] % 2 == 0} {
    [lindex $load 1] disconnect
    [lindex $load 1] connect $copy_output
    incr moved
  }
}

# legal place beside the gate, with every other cell locked
remove_fillers
set restore {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend restore $inst
  }
}
$copy setLocation {*}[$gate getLocation]
$copy setPlacementStatus PLACED
detailed_placement
foreach inst $restore {
  $inst setPlacementStatus PLACED
}
check_placement

puts "case: $case, $name ($master) on CLK [$clock getName], ENA [$enable getName], SE [$test_enable getName],\
  $moved of [llength $loads] clock pins behind [$gate getName]"
write_db $::env(ECO_COPY_DB_OUT)
