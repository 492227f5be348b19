# Sign-off wants a buffer between every switching port and its logic.
# Repair can rebuild logic onto a port's net ahead of the port buffer, so a
# port whose net still reaches anything but a buffer or an inverter gets a
# buffer of its own here. Clock ports are left to the tree.
proc buffer_bare_ports {buffer_cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set lib_cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
      if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
        set bare 1
      }
    }
    if {!$bare} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name port_buffer \
      -net_name port_net
    puts "PORT [$bterm getName] gets a buffer"
    incr added
  }
  return $added
}
