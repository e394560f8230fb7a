# Layout picture of a placed or routed DEF: openroad image.tcl, with
# IMAGE_DEF, IMAGE_PNG, IMAGE_LEFS (technology LEF first) and optionally
# IMAGE_WIDTH (pixels) in the environment

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# cells, met3 pins and met4 straps, without the rails
set options {}
foreach layer {li1 met1 met2 met5} { lappend options -display_option [list Layers/$layer false] }
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
save_image -width $width {*}$options $::env(IMAGE_PNG)
