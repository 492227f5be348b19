source flow/settings.tcl

# Arguments come from the environment: the DEF to draw and the PNG to write.
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# VIEW
# Supply straps and their pins would hide the cells, so they are taken out
# of this copy.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
}
save_image -width 1600 $png_file
