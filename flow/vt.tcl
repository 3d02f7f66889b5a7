# The share of SLVT cells is held under its limit by moving the cells with the most setup slack to LVT.
proc vt_share {} {
  set total 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  return [list $total $slvt]
}

proc limit_slvt {limit_percent} {
  lassign [vt_share] total slvt
  set allowed [expr {int($total * ($limit_percent - 1) / 100.0)}]
  set excess [expr {[llength $slvt] - $allowed}]
  utl::info FLW 951 [format "vt: %d of %d cells SLVT (%.1f%%)" [llength $slvt] $total [expr {100.0 * [llength $slvt] / max($total, 1)}]]
  if {$excess <= 0} {
    return
  }
  set ranked {}
  foreach inst $slvt {
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $inst]
  }
  set db [ord::get_db]
  set moved 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$moved >= $excess} break
    set inst [lindex $entry 1]
    set lvt [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$lvt ne "NULL" && [$inst swapMaster $lvt]} {
      incr moved
    }
  }
  lassign [vt_share] total slvt
  utl::info FLW 952 [format "vt: moved %d cells to LVT, SLVT now %.1f%%" $moved [expr {100.0 * [llength $slvt] / $total}]]
}
