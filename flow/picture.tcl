set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/floorplan/ecs_floorplan.def"}]
set png_file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "doc/images/ecs_floorplan.png"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] [glob $platform/lef/fakeram*.lef]] {
  read_lef $lef
}
# A level above hardened blocks names their abstracts in PICTURE_LEFS.
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $def_file

# VIEW
# Macros, cells, fences and pins; the supply grid, taps and names would hide them.
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/Welltap Instances/Physical/Endcap Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list Misc/Regions true]
save_image -resolution 0.15 {*}$options $png_file
