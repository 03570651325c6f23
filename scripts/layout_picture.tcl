# Reads a level's DEF with its views and saves a PNG of the layout.
# Environment: PICTURE_DEF, PICTURE_PNG, PICTURE_LEFS (technology first), PICTURE_WIDTH (pixels).
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only: wires, grid and fill hide the floorplan at this size. The cells
# show on the first metal, which holds their rails and pins.
set options [list -display_option {Layers/* false} -display_option {Layers/M1 true}]
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
