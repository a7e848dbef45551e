# Picture of a layout from its DEF, for the README and the run records.
# Environment: DEF, IMAGE, MACRO_LEFS (space separated), WIDTH_PX.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and signal wires; blockages, supplies and fill would hide them at this size.
set options {}
foreach option {
  {Blockages/Routing false} {Blockages/Placement false} {Nets/Power false} {Nets/Ground false}
  {Instances/StdCells/* true} {Layers/M8 false} {Layers/M9 false} {Layers/V8 false}
} {
  lappend options -display_option $option
}
save_image -width $::env(WIDTH_PX) {*}$options $::env(IMAGE)
exit
