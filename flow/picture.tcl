source [file join [file dirname [file normalize [info script]]] settings.tcl]

set def_file $::env(DSC_PICTURE_DEF)
set image_file $::env(DSC_PICTURE_PNG)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $adc_lef
read_def $def_file

# supply straps hide the cells, so only the macros, cells and pins are drawn
save_image -width [setting_from_env DSC_PICTURE_WIDTH 1600] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $image_file
