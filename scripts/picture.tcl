# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set def_file $::env(PICTURE_DEF)
set png_file [file normalize $::env(PICTURE_PNG)]
set width_px 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width_px $::env(PICTURE_WIDTH)
}

puts "picture: reading $def_file"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $def_file

# Show cells, macros, pins and signal wires
set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / $width_px}]
set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Instances/StdCells/* true
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Scale\ bar true
  Misc/Detailed\ view true
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution $resolution {*}$options $png_file
puts "picture: wrote $png_file ([format %.3f $resolution] um a pixel)"
