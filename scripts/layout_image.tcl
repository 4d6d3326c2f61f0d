# Picture of a layout from its DEF: openroad -exit scripts/layout_image.tcl (DEF and PNG in env)

source $::env(KIT_DIR)/kit.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_PNG)
