# Rawson-AEC global placement

source flow/common.tcl
load_stage 3_power

global_placement -timing_driven -routability_driven -density $place_density
report_design_area

save_stage 4_global
