set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every plain flop becomes its mux-D twin under the same name. The twins
# have QN only, so a flop with Q gets an inverter behind it.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set cell [lindex [split [$master getName] _] 0]
  set suffix [string range [$master getName] [string length $cell] end]
  if {![dict exists $scan_flop_map $cell]} {
    if {[string match DFF* $cell]} {
      error "flop [$inst getName] of [$master getName] has no scan twin"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $cell]$suffix]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    if {[dict exists $nets $pin]} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {[dict exists $nets Q]} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1$suffix] ${name}_q]
    set stored [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $stored
    [$inverter findITerm A] connect $stored
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "SCAN swapped $swapped flops, $inverted of them with an inverter on Q"

# CLOCK GATE TEST ENABLES
# A gate that synthesis infers comes with its test enable on a tie cell, and
# the flops behind it would then shift only when its enable happens to be
# high. Every such test enable joins scan_en, and the tie goes if nothing
# else reads it.
set connected 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$net ne "NULL" && !$tied} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr connected
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "SCAN connected the test enable of $connected clock gates to scan_en"
