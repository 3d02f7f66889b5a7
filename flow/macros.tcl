set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set width [expr {$core_x1 - $core_x0}]
set halo $::env(WSS_MACRO_HALO)
set site_width 0.054
set row_height 0.27

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# deque SRAMs: one row under the north band, pool p in the p-th eighth, pins west towards a channel
set srams {}
foreach inst [instances_of fakeram_256x64] {
  if {![regexp {g_pool\\?\[(\d+)\\?\]} [$inst getName] -> pool]} {
    utl::error FLW 911 "macros: no pool index in [$inst getName]"
  }
  lappend srams [list $pool $inst]
}
if {[llength $srams] != 8} {
  utl::error FLW 912 "macros: expected 8 fakeram_256x64, found [llength $srams]"
}
set eighth [expr {$width / 8}]
foreach entry [lsort -integer -index 0 $srams] {
  lassign $entry pool inst
  set master [$inst getMaster]
  set sram_width [ord::dbu_to_microns [$master getWidth]]
  set sram_height [ord::dbu_to_microns [$master getHeight]]
  set x [snap [expr {($pool + 1) * $eighth - $sram_width - $halo}] $site_width]
  set y [snap [expr {$core_y1 - $core_y0 - $::env(WSS_NORTH_BAND) - $sram_height}] $row_height]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] -orientation R0
}

# counter banks: flush with the north edge around the middle of the east half, pins facing each other
set banks {}
foreach inst [instances_of fakeregfile_128x64] {
  lappend banks [list [$inst getName] $inst]
}
if {[llength $banks] != 2} {
  utl::error FLW 913 "macros: expected 2 fakeregfile_128x64, found [llength $banks]"
}
set gap [expr {$width / 4}]
set centre [expr {0.75 * $width}]
lassign [lsort -dictionary -index 0 $banks] west_entry east_entry
set west_bank [lindex $west_entry 1]
set east_bank [lindex $east_entry 1]
set bank_width [ord::dbu_to_microns [[$west_bank getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$west_bank getMaster] getHeight]]
# place_macro puts the M4 pins on their tracks (pitch 0.048) by moving up, so the edge is snapped down first
set y [expr {$core_y0 + [snap [expr {$core_y1 - $core_y0 - $bank_height}] 0.048]}]
set x [snap [expr {$centre - $gap / 2 - $bank_width}] $site_width]
place_macro -macro_name [$west_bank getName] -location [list [expr {$core_x0 + $x}] $y] -orientation MY
set x [snap [expr {$centre + $gap / 2}] $site_width]
place_macro -macro_name [$east_bank getName] -location [list [expr {$core_x0 + $x}] $y] -orientation R0
