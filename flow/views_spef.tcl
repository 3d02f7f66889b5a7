set name $::env(DESIGN_NAME)
set output_dir $::env(WSS_VIEWS_DIR)
set parasitics $::env(WSS_VIEWS_PARASITICS)

# OpenRCX can leave a .totCap file in the working directory, which would be the flow's own folder
cd $output_dir

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(WSS_VIEWS_ODB)

if {$parasitics eq "extracted"} {
  set routed 0
  foreach net [[[[ord::get_db] getChip] getBlock] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    error "views: $::env(WSS_VIEWS_ODB) has no detailed routes to extract"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $output_dir/${name}_slow.spef
  file delete -force $output_dir/$name.totCap
} elseif {$parasitics eq "estimated"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing -spef_file $output_dir/${name}_slow.spef
} else {
  error "views: WSS_VIEWS_PARASITICS is '$parasitics', not extracted or estimated"
}

# The kit's extraction rules hold one process corner, so the fast SPEF is the same extraction.
file copy -force $output_dir/${name}_slow.spef $output_dir/${name}_fast.spef
