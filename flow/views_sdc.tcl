set name $::env(DESIGN_NAME)
set mode $::env(WSS_VIEWS_MODE)

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(WSS_VIEWS_ODB)
read_spef $::env(WSS_VIEWS_DIR)/${name}_slow.spef

# The flow sets WSS_TEST_PINS_FREE to give the shift paths hold repair. It is cleared here, so that the
# functional constraints hold scan_en and test_mode low.
unset -nocomplain ::env(WSS_TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $::env(WSS_ROOT)/constraints/$mode.sdc
write_sdc -no_timestamp $::env(WSS_VIEWS_DIR)/${name}_$mode.sdc
