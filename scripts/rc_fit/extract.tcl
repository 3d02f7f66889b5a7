set output_dir $::env(WSS_RC_DIR)
set odb_file $::env(WSS_RC_ODB)

# OpenRCX can leave a .totCap file in the working directory, which would be the flow's own folder
cd $output_dir

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $odb_file
set block [[[ord::get_db] getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# routed length in dbu by layer, and via count by cut layer
proc wire_usage {wire} {
  set lengths {}
  set vias {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths [[$decoder getLayer] getName] $length
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
    }
  }
  rename $decoder ""
  return [list $lengths $vias]
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "rc_fit: $odb_file has no detailed routes to extract"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file delete -force $output_dir/$::env(DESIGN_NAME).totCap

# one line a net: capacitance with coupling in fF, resistance in ohm, lengths in dbu
set out [open $output_dir/nets.tsv w]
puts $out "# odb $odb_file"
puts $out "# dbu $dbu"
puts $out "# units resistance [sta::unit_scale resistance] capacitance [sta::unit_scale capacitance]"
puts $out "net\ttype\tcapacitance\tresistance\tusage"
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  lassign [wire_usage [$net getWire]] lengths vias
  puts $out [join [list [$net getName] $type [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}] [$net getTotalResistance] [concat $lengths $vias]] "\t"]
}
close $out
puts "rc_fit: $routed routed nets written to $output_dir/nets.tsv"
