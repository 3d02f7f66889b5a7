# Leaf drivers at the middle of their loads.
#
# The tree builder clusters register sinks (at most 20 within 20 um) only on clock nets of more than 200 sinks. The
# gated nets have 16 to 128 sinks: on those it cuts the sink region into an H-tree down to about 15 sinks a leaf and
# leaves each leaf buffer at its branch point, while the sinks are shared out between branches by capacity, not by
# region. Leaf buffers of the release queue's gated trees so sat 8 to 23 um to one side of their sinks; the clock
# slew at TT follows the driver's distance to its farthest sink over all 1,362 leaves (correlation 0.82), and one such
# leaf read 64.8 ps against the 60 ps limit (release-4).
#
# Each buffer that drives a leaf net (a clock net with a register clock pin among its loads) is moved so that its
# output pin sits at the point of least largest Manhattan distance to the net's loads: the middle of their bounding
# box in the axes x + y and x - y. A buffer moves only where that shortens its reach to the farthest load by more than
# WSS_CTS_LEAF_MIN_GAIN um. The tree builder's dummy loads (clkload*) are left out of that middle and follow the
# buffer. A moved buffer is put on the nearest row and site and held there (FIRM) through the stage's detailed
# placement, which moves the cells under it instead: left free, the legalizer put leaf buffers back up to 11 um from
# the middle, beside the flops they were to serve.

proc leaf_net_loads {net} {
  set loads {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    lappend loads $iterm
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      incr registers
    }
  }
  return [list $loads $registers]
}

# Largest Manhattan distance from (x, y) to the loads' pins, in dbu.
proc leaf_reach {x y loads} {
  set reach 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found lx ly
    set reach [expr {max($reach, abs($lx - $x) + abs($ly - $y))}]
  }
  return $reach
}

# The row nearest to (x, y), rows being cut around the macros, and the site nearest to x on it, for a cell of the given width: {x y orient}.
proc leaf_site {x y width} {
  set best ""
  set best_dy 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $y) + max(0, [$box xMin] - $x, $x + $width - [$box xMax])}]
    if {$best eq "" || $dy < $best_dy} {
      set best $row
      set best_dy $dy
    }
  }
  set box [$best getBBox]
  set pitch [$best getSpacing]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set x [expr {[$box xMin] + int(round(double($x - [$box xMin]) / $pitch)) * $pitch}]
  if {$x + $width > [$box xMax]} {
    set x [expr {$x - $pitch * int(ceil(double($x + $width - [$box xMax]) / $pitch))}]
  }
  return [list $x [$box yMin] [$best getOrient]]
}

# Boxes a held buffer must stay clear of, binned by 5 um: fixed cells (taps), macros with their halo, placement
# blockages, and the buffers held so far.
set ::wss_blocked_bin [ord::microns_to_dbu 5]
array set ::wss_blocked {}

proc block_box {box} {
  lassign $box x0 y0 x1 y1
  set bin $::wss_blocked_bin
  for {set c [expr {$x0 / $bin}]} {$c <= $x1 / $bin} {incr c} {
    for {set r [expr {$y0 / $bin}]} {$r <= $y1 / $bin} {incr r} {
      lappend ::wss_blocked($c,$r) $box
    }
  }
}

proc box_blocked {box} {
  lassign $box x0 y0 x1 y1
  set bin $::wss_blocked_bin
  for {set c [expr {$x0 / $bin}]} {$c <= $x1 / $bin} {incr c} {
    for {set r [expr {$y0 / $bin}]} {$r <= $y1 / $bin} {incr r} {
      if {![info exists ::wss_blocked($c,$r)]} continue
      foreach other $::wss_blocked($c,$r) {
        lassign $other bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc block_fixed {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::env(WSS_MACRO_HALO)]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      block_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      block_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set ::wss_held_leaf_drivers {}

proc center_leaf_drivers {min_gain_um} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set min_gain [ord::microns_to_dbu $min_gain_um]
  set moved 0
  set leaves 0
  set before_worst 0
  set after_worst 0
  set over_20_before 0
  set over_20_after 0
  set limit_20 [ord::microns_to_dbu 20]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [leaf_net_loads $net] loads registers
    if {$registers == 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    incr leaves
    lassign [$driver getAvgXY] found dx dy
    set reach [leaf_reach $dx $dy $loads]
    # the middle in the rotated axes u = x + y and v = x - y
    set us {}
    set vs {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found lx ly
      lappend us [expr {$lx + $ly}]
      lappend vs [expr {$lx - $ly}]
    }
    set uc [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
    set vc [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
    set cx [expr {round(($uc + $vc) / 2.0)}]
    set cy [expr {round(($uc - $vc) / 2.0)}]
    set new_reach [leaf_reach $cx $cy $loads]
    set before_worst [expr {max($before_worst, $reach)}]
    if {$reach > $limit_20} {
      incr over_20_before
    }
    if {$reach - $new_reach > $min_gain} {
      # the pin's offset from the cell's origin kept, on a row and site, clear of the buffers already held
      lassign [$inst getLocation] ix iy
      set box [$inst getBBox]
      set width [$box getDX]
      set height [$box getDY]
      lassign [leaf_site [expr {$ix + $cx - $dx}] [expr {$iy + $cy - $dy}] $width] x0 y0 orient
      # the nearest clear place: along the row, then on the rows above and below
      set found 0
      foreach row_step {0 1 -1 2 -2} {
        foreach step {0 1 -1 2 -2 3 -3 4 -4} {
          lassign [leaf_site [expr {$x0 + $step * $width}] [expr {$y0 + $row_step * $height}] $width] x y orient
          if {![box_blocked [list $x $y [expr {$x + $width}] [expr {$y + $height}]]]} {
            set found 1
            break
          }
        }
        if {$found} break
      }
    }
    if {$reach - $new_reach > $min_gain && $found} {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      block_box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      lappend ::wss_held_leaf_drivers $inst
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkload* [$load getName]]} {
          $load setLocation [expr {$x + $width}] $y
          $load setPlacementStatus PLACED
        }
      }
      lassign [$driver getAvgXY] found dx dy
      set reach [leaf_reach $dx $dy $loads]
      incr moved
    }
    set after_worst [expr {max($after_worst, $reach)}]
    if {$reach > $limit_20} {
      incr over_20_after
    }
  }
  utl::info FLW 964 [format "cts: %d of %d leaf drivers moved to the middle of their loads; farthest load %.1f um before, %.1f after; leaves reaching over 20 um %d before, %d after" \
    $moved $leaves [ord::dbu_to_microns $before_worst] [ord::dbu_to_microns $after_worst] $over_20_before $over_20_after]
}

# after the stage's detailed placement: the held buffers free again for the later stages
proc release_leaf_drivers {} {
  foreach inst $::wss_held_leaf_drivers {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 965 "cts: [llength $::wss_held_leaf_drivers] leaf drivers released after detailed placement"
  set ::wss_held_leaf_drivers {}
}

block_fixed
center_leaf_drivers $::env(WSS_CTS_LEAF_MIN_GAIN)
