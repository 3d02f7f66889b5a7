# The block is fed from bumps modeled as square pads on the M9 straps, one grid a rail, the VSS grid shifted by half
# a pitch in x. Each pad gives a source point every 4 um along each strap of its net under it.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set width [expr {[ord::dbu_to_microns [$die xMax]] - $die_x0}]
set height [expr {[ord::dbu_to_microns [$die yMax]] - $die_y0}]
set pitch $::env(WSS_PAD_PITCH)
set half_pad [expr {$::env(WSS_PAD_SIZE) / 2.0}]

set columns [expr {int(($width - 2 * $half_pad - $pitch / 2.0) / $pitch) + 1}]
set rows [expr {int(($height - 2 * $half_pad) / $pitch) + 1}]
set first_x [expr {$die_x0 + ($width - ($columns - 1) * $pitch - $pitch / 2.0) / 2}]
set first_y [expr {$die_y0 + ($height - ($rows - 1) * $pitch) / 2}]

set lines {}
set summary {}
foreach {net shift} {VDD 0.0 VSS 0.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                             [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set points {}
  set pads 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$first_x + ($column + $shift) * $pitch}]
      set y [expr {$first_y + $row * $pitch}]
      set found 0
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {$centre < $x - $half_pad || $centre > $x + $half_pad} continue
        for {set along [expr {$y - $half_pad + 2}]} {$along <= $y + $half_pad - 2} {set along [expr {$along + 4}]} {
          if {$along < $y0 || $along > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} $centre $along]
          set found 1
        }
      }
      if {!$found} {
        utl::error FLW 931 "power: no $net strap under the pad at ($x, $y)"
      }
      incr pads
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  lappend summary "$net $pads pads, [llength $points] points"
}

set out [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $out "\[power\]"
puts $out [join $lines "\n"]
close $out
utl::info FLW 932 "power: [join $summary {; }]"
