set name $::env(DESIGN_NAME)
set output_dir $::env(WSS_VIEWS_DIR)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(WSS_VIEWS_ODB)

write_abstract_lef -bloat_occupied_layers $output_dir/$name.lef

# netlists: the logic one without taps and fill, the supply one with every instance
write_verilog -remove_cells [find_physical_only_masters] $output_dir/$name.v
write_verilog -include_pwr_gnd $output_dir/${name}_pg.v
