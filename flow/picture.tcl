set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/table_xbar"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $build_dir/8_final.def
save_image -resolution 0.25 $build_dir/layout.png
