read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# PICTURE
# Cells, macros and the upper grid layers; signal pins and rails would hide the placement.
save_image -width 800 \
    -display_option {Layers/* false} \
    -display_option {Layers/Metal5 true} \
    -display_option {Layers/TopMetal1 true} \
    -display_option {Nets/* false} \
    [file normalize $::env(RESULTS_DIR)/placed.png]
