proc save_layout_picture {def picture {width 2400}} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef] {
    read_lef $lef
  }
  read_def $def
  save_image -width $width -display_option {Layers/* false} $picture
}
