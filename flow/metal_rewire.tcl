source flow/settings.tcl

# DESIGN
# Release 1.3's finished layout of the revision, from the DEF whose digest
# the start's check compared. Nothing is placed or sized here: the edits
# only move pins between nets.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $start_dir/final.def
set block [ord::get_db_block]

# EDITS
# Each line connects one pin to a net, made if it is new.
set edits [open $build_dir/edits.txt]
set changed [dict create]
set count 0
foreach line [split [string trim [read $edits]] \n] {
  lassign $line verb name pin net_name
  if {$verb ne "connect"} {
    error "unknown edit: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "edit names $name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
  incr count
}
close $edits

# The list of changed nets is the cone's, and nothing else may have
# changed.
set listed [dict create]
set in [open $build_dir/nets.txt]
foreach name [split [string trim [read $in]] \n] {
  dict set listed $name 1
}
close $in
if {[lsort [dict keys $changed]] ne [lsort [dict keys $listed]]} {
  error "the edits change [dict size $changed] nets, the cone lists [dict size $listed]"
}

# WIRES
# Every changed net loses its wire, to be routed again with all else held.
set unwired 0
dict for {name value} $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "METAL $count pins connected on [dict size $changed] nets, $unwired of them unwired"

# SAVE
write_db $build_dir/rewire.odb
write_def $build_dir/rewire.def
