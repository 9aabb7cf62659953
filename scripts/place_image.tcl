# Rawson-AEC placement picture

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$name.lef
}
read_def $::env(PLACED_DEF)

# Show cells and macros under the top supply straps
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  lappend options -display_option [list Layers/$layer false]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}]
save_image -resolution $resolution {*}$options $::env(IMAGE)
puts "wrote $::env(IMAGE)"
