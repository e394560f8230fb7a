# Layout picture of the placed top: openroad picture.tcl, with IMAGE_DEF,
# IMAGE_PNG and IMAGE_LEFS (technology LEF first) in the environment

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Cells, macros and pins only. The top's met4 and met5 straps cover the
# whole die and would hide the cells.
set options {}
foreach layer {li1 met1 met2 met3 met4 met5 via via2 via3 via4} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -width 1000 {*}$options $::env(IMAGE_PNG)
