# Carrier partition: picture of the final layout

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(KIT_SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps on TopMetal1 would hide the cells and the clock trunk.
save_image -width 2400 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    $::env(PICTURE_PNG)
