# openroad -exit flow/picture.tcl, with PICTURE_DEF and PICTURE_PNG set
source flow/sakaraha_ecc/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros with the M7 reservation over them
save_image -resolution 0.15 \
    -display_option {Layers/* false} \
    -display_option {Layers/M7 true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
