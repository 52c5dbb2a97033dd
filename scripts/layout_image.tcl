# =============================================================================
# layout_image.tcl : picture of a placed or routed DEF
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform_dir/lef/fake*.lef] {
    read_lef $lef
}
foreach lef [split $::env(EXTRA_LEFS)] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $::env(DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
