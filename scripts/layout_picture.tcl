# Layout picture
# Writes doc/layout.png from the final DEF: macros, cells and signal routing,
# with the power grid and fill cells hidden. Run by make picture.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# Draw the signal routing without the grid
save_image -resolution 0.6 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} \
    -display_option {"Instances/Physical/Fill cell" false} \
    $::env(PICTURE)
