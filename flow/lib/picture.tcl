# PICTURE SETTINGS
set level $::env(LAYOUT_LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform_dir/lef/fakeram*.lef] {
  read_lef $lef
}
if {$level eq "epi_top"} {
  read_lef $::env(LAYOUT_SLICE_VIEWS)/epi_slice.lef
}
read_def $::env(LAYOUT_DEF)

# IMAGE
# Supply nets are left out, so that the cells and macros show. At more than about
# 0.3 um a pixel the renderer drops the standard cells.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
# A clock picture shows the tree's nets and cells alone, over the macros.
if {[info exists ::env(LAYOUT_CLOCK_ONLY)] && $::env(LAYOUT_CLOCK_ONLY)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Reset false} \
    -display_option {Instances/StdCells/Sequential false} -display_option {Instances/StdCells/Combinational false}
}
save_image -resolution 0.25 {*}$options $::env(LAYOUT_PICTURE)
