set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]

proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 901 "pins: no port matches $args"
  }
  return [lsort -dictionary -unique $names]
}

# Spreads pins evenly over [from, to] along one edge, each on a routing track of its layer.
proc place_edge {names edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set pin_width [ord::dbu_to_microns [$tech_layer getWidth]]
  set pin_length 0.24
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set used {}
  set index 0
  foreach name $names {
    set target [ord::microns_to_dbu [expr {$from + ($index + 0.5) * $step}]]
    set best ""
    foreach track $tracks {
      if {$track in $used} continue
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    lappend used $best
    set along [ord::dbu_to_microns $best]
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]]; set size [list $pin_width $pin_length] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]]; set size [list $pin_width $pin_length] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $along]; set size [list $pin_length $pin_width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# north edge: submission over the west half, completion over the gap between the counter banks in the east half
place_edge [concat [ports_matching sub_valid sub_ready] [ports_matching sub_data*]] north \
  [expr {$die_x0 + 0.05 * $width}] [expr {$die_x0 + 0.45 * $width}]
set completion [concat [ports_matching cpl0_valid cpl0_ready] [ports_matching cpl0_data*] \
                       [ports_matching cpl1_valid cpl1_ready] [ports_matching cpl1_data*]]
place_edge $completion north [expr {$die_x0 + 0.625 * $width}] [expr {$die_x0 + 0.875 * $width}]

# south edge: cluster c within the c-th eighth, valid and ready ahead of its 64 data bits
set eighth [expr {$width / 8}]
for {set cluster 0} {$cluster < 8} {incr cluster} {
  set names [list "disp_valid\[$cluster\]" "disp_ready\[$cluster\]"]
  for {set bit [expr {64 * $cluster}]} {$bit < 64 * ($cluster + 1)} {incr bit} {
    lappend names "disp_data\[$bit\]"
  }
  set start [expr {$die_x0 + $cluster * $eighth}]
  place_edge $names south [expr {$start + 1}] [expr {$start + $eighth - 1}]
}

# west edge: AXI above the middle, clocks and resets at the middle, test pins below
set axi {}
foreach channel {aw w b ar r} {
  lappend axi {*}[ports_matching axi_${channel}valid axi_${channel}ready]
  foreach field {addr data strb resp} {
    set bterms [lsearch -all -inline [ports_matching axi_*] "axi_${channel}${field}*"]
    lappend axi {*}$bterms
  }
}
set middle [expr {($die_y0 + $die_y1) / 2}]
place_edge [lreverse $axi] west [expr {$middle + 4}] [expr {$die_y1 - 2}]
place_edge [ports_matching rst_cfg_n clk_cfg clk_core rst_core_n] west [expr {$middle - 3}] [expr {$middle + 3}]
set test [ports_matching scan_en test_mode]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge [lreverse $test] west [expr {$die_y0 + 2}] [expr {$middle - 4}]
