# Rawson-AEC layout picture
# PLACED_DEF names the DEF, IMAGE the picture; HIDDEN_LAYERS lists the layers
# left out, by default the metals below TopMetal2, so that cells and macros
# show under the top straps.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$name.lef
}
read_def $::env(PLACED_DEF)

set hidden {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
if {[info exists ::env(HIDDEN_LAYERS)]} {
  set hidden $::env(HIDDEN_LAYERS)
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}]
save_image -resolution $resolution {*}$options $::env(IMAGE)
puts "wrote $::env(IMAGE)"
