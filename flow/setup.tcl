proc lib_cell_names {pattern} {
  set names {}
  foreach cell [get_lib_cells -quiet */$pattern] {
    lappend names [get_name $cell]
  }
  return [lsort -unique $names]
}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts stderr "setup: $message"
    exit 1
  }
}

set output_dir $::env(WSS_SETUP_DIR)
file mkdir $output_dir

read_lef $::env(TECH_LEF)
source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# routing layers
set tech [[ord::get_db] getTech]
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
foreach name {M1 M2 M7 M8 M9} {
  require {[lsearch $routing $name] >= 0} "layer $name is missing from $::env(TECH_LEF)"
}
require {[lsearch $routing M7] < [lsearch $routing M8]} "M7 does not lie below M8"

# M1 carries the cells' own pins and rails, so signals start on the kit's lowest routing layer (M2).
set min_layer $::env(MIN_ROUTING_LAYER)
require {[lsearch $routing $min_layer] <= [lsearch $routing M2]} "the kit starts signal routing above M2"
set max_layer M7

# vt flavours
set primary [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set suffix "_ASAP7_75t_$primary"

# flops without a scan twin, so that every register can take part in scan
set no_twin {}
foreach cell [lib_cell_names DFF*_ASAP7_75t_*] {
  if {![regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} $cell -> edge size flavour]} {
    lappend no_twin $cell
    continue
  }
  if {[llength [lib_cell_names SDF${edge}${size}_ASAP7_75t_$flavour]] == 0} {
    lappend no_twin $cell
  }
}
require {[llength [lib_cell_names DFFHQx4_ASAP7_75t_*]] > 0} "DFFHQx4 not found in the Liberty files"
require {[lsearch -glob $no_twin DFFHQx4_*] >= 0} "DFFHQx4 unexpectedly has a scan twin"

# delay cells, kept for hold repair alone
set delay_cells [lib_cell_names HB*_ASAP7_75t_*]
require {[llength $delay_cells] > 0} "no HB delay cells in the Liberty files"

set dont_use [concat $::env(DONT_USE_CELLS) $no_twin HB*_ASAP7_75t_*]

# clock buffers: x4 and up in the primary flavour. BUFx2 and the xp cells are too weak for the clock-pin slew limit.
set clock_buffers {}
foreach size {4 6f 8 12f 16f} {
  set name BUFx${size}$suffix
  require {[llength [lib_cell_names $name]] == 1} "clock buffer $name not found"
  lappend clock_buffers $name
}

# Hold repair takes the delay cell with the most delay for its area, which is the RVT HB4xp67. With only the
# primary flavour's delay cells free it took BUFx2 of RVT instead and needed about twice as many cells.
set hold_cells {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend hold_cells {*}[lib_cell_names HB*_ASAP7_75t_[string map {VT ""} $vt]]
}
set slowest [expr {"RVT" in $::env(ASAP7_USE_VT) ? "R" : $primary}]
set hold_delay_cell HB4xp67_ASAP7_75t_$slowest
require {[llength [lib_cell_names $hold_delay_cell]] == 1} "delay cell $hold_delay_cell not found"

set out [open $output_dir/technology.mk w]
puts $out "export MIN_ROUTING_LAYER = $min_layer"
puts $out "export MAX_ROUTING_LAYER = $max_layer"
puts $out "override export DONT_USE_CELLS = [join [lsort -unique $dont_use]]"
puts $out "export CTS_BUF_LIST = [join $clock_buffers]"
puts $out "export WSS_HOLD_CELLS = [join $hold_cells]"
puts $out "export WSS_HOLD_DELAY_CELL = $hold_delay_cell"
puts $out "export WSS_SCANLESS_FLOPS = [join $no_twin]"
puts $out "export LAYER_PARASITICS_FILE = $output_dir/layer_rc.tcl"
close $out

# M8 and M9 carry only the grid, and the platform gives them no resistance, which stops the drop analysis.
set out [open $output_dir/layer_rc.tcl w]
puts $out "source $::env(PLATFORM_DIR)/setRC.tcl"
# per-layer values fitted to OpenRCX extraction of this block (doc/rc_fit.rst), read by every pre-route estimate
puts $out "source $::env(WSS_FLOW)/layer_rc_fit.tcl"
puts $out "set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01"
puts $out "set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01"
close $out

puts "setup: signal layers $min_layer to $max_layer, [llength $dont_use] dont-use patterns, clock buffers $clock_buffers"
