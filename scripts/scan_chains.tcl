source flow/settings.tcl

# NETLIST
foreach name {SCAN_NETLIST SCAN_CHAIN_FILE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAIN_FILE)
if {![file readable $netlist]} {
  error "cannot trace chains: $netlist is missing"
}
source flow/libraries.tcl
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# TRACE
# Each chain is followed from scan_in[i] through buffers, inverters and the
# lockup latch to the next SI pin, until it reaches a port. Anything else on
# the way, a fork or a loop stops the trace, since the bench would then
# expect the wrong pattern.
set twins [dict values $scan_flop_map]
proc cell_kind {inst} {
  set cell [lindex [split [[$inst getMaster] getName] _] 0]
  if {$cell in $::twins} { return flop }
  # The lockup latch in any threshold flavour, which timing repair may swap.
  if {$cell eq [lindex [split $::scan_lockup_cell _] 0]} { return lockup }
  if {[regexp {^(BUF|HB)} $cell]} { return buffer }
  if {[regexp {^(INV|CKINV)} $cell]} { return inverter }
  return other
}

# The loads of a net that continue a chain, each with the inverters passed on
# the way. Functional loads are dropped, such as an output port or the
# inverter that gives a flop its Q.
proc chain_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverters
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [cell_kind $inst]
      if {$kind eq "flop" && $pin eq "SI"} {
        lappend loads [list flop $inst $inverters]
      } elseif {$kind eq "lockup" && $pin eq "D"} {
        lappend loads [list lockup $inst $inverters]
      } elseif {$kind in {buffer inverter}} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inverters + ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $loads
}

proc load_name {load} {
  lassign $load kind item
  expr {$kind eq "port" ? $item : [$item getName]}
}

set failures 0
set rows {}
set visited [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL scan_in\[$chain\] drives nothing"
    incr failures
    continue
  }
  set net [$port getNet]
  set flops 0
  set inverters 0
  set lockups 0
  set spares 0
  set first ""
  set last ""
  set ending ""
  while {$ending eq ""} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {load_name $load}]
      set ending "a net that feeds [llength $loads] chain loads after $flops flops: $names"
      break
    }
    lassign [lindex $loads 0] kind item passed
    incr inverters $passed
    if {$kind eq "port"} {
      set ending $item
      break
    }
    if {[dict exists $visited $item]} {
      set ending "[$item getName] a second time"
      break
    }
    dict set visited $item $chain
    if {$kind eq "flop"} {
      incr flops
      if {[string match spare_* [$item getName]]} {
        incr spares
      }
      if {$first eq ""} {
        set first [$item getName]
      }
      set last [$item getName]
      set net [[$item findITerm QN] getNet]
    } else {
      incr lockups
      set net [[$item findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      set ending "an open output after $flops flops"
    }
  }
  if {$ending ne "scan_out\[$chain\]"} {
    puts "FAIL chain $chain reaches $ending"
    incr failures
    continue
  }
  set inverted [expr {($flops + $inverters) % 2}]
  lappend rows [list $chain $flops $inverted $lockups]
  puts [format "CHAIN %d: %d flops (%d spare), %d inverters, %d lockup latches, %s to %s" \
          $chain $flops $spares $inverters $lockups $first $last]
}

# Every scan flop of the netlist must be on some chain.
set unchained 0
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "flop" && ![dict exists $visited $inst]} {
    incr unchained
  }
}
if {$unchained > 0} {
  puts "FAIL $unchained scan flops are on no chain"
  incr failures
}

# CLOCK GATE TEST ENABLES
# The flops behind a clock gate shift only if the gate's test enable is
# scan_en itself, reached through buffers or an even number of inverters.
# The bench drives scan_en alone, so a test enable on a tie or on logic
# would show only in some patterns.
proc enable_source {net} {
  set inverters 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverters]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} { return [list "an undriven net" $inverters] }
    set kind [cell_kind $driver]
    if {$kind ni {buffer inverter}} { return [list [[$driver getMaster] getName] $inverters] }
    if {$kind eq "inverter"} { incr inverters }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return [list "an open input" $inverters] }
  }
}

set gates_on_enable 0
set gates_elsewhere 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  set source [expr {$net eq "NULL" ? [list "no net" 0] : [enable_source $net]}]
  lassign $source name inverters
  if {$name eq "scan_en" && $inverters % 2 == 0} {
    incr gates_on_enable
  } else {
    incr gates_elsewhere
    puts "FAIL clock gate [$inst getName] has its test enable on $name after $inverters inverters"
  }
}
puts "CLOCK GATES $gates_on_enable with the test enable on scan_en, $gates_elsewhere elsewhere"
if {$gates_elsewhere > 0} {
  incr failures
}

if {$failures > 0} {
  file delete $chain_file
  error "$failures chain faults in $netlist"
}

# CHAIN FILE
# Plusargs for the shift bench, one chain a line.
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "+chains=[llength $rows]"
foreach row $rows {
  lassign $row chain flops inverted lockups
  puts $out "+chain${chain}_length=$flops +chain${chain}_inverted=$inverted"
}
close $out
