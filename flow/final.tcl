source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

read_db $pnr_dir/5_3_eco.odb
set block [ord::get_db_block]
report_design_area

# database, DEF and netlist, written before extraction
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $pnr_dir/6_final.v

# parasitics from the kit's extraction rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/6_final.spef

# GDS from the kit's cell layouts
set gds_files [lmap vt $vt_flavors {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
exec klayout -zz -rd tech_file=$klayout_tech -rd def_file=$pnr_dir/6_final.def \
  -rd out_file=$pnr_dir/6_final.gds -rd lef_files=[concat $tech_lef $cell_lefs $sram_lef $adc_lef] \
  -rd gds_files=$gds_files -rd black_boxes=[list $sram_master $adc_master] \
  -r $flow_dir/gds.py >@ stdout 2>@ stderr

# picture
set ::env(DSC_PICTURE_DEF) $pnr_dir/6_final.def
set ::env(DSC_PICTURE_PNG) $pnr_dir/6_final.png
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -exit -no_init -threads $threads $flow_dir/picture.tcl >@ stdout 2>@ stderr
