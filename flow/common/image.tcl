# Layout picture of a stage, drawn from its DEF

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build/$stage.def
save_image -width 2000 -display_option {Nets/Power false} [file normalize $build/$stage.png]
