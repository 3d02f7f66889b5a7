# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers. Their clock
# pins are taken off the clock nets here and hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 971 "cts: [llength $::sram_clock_pins] macro clock pins held off the tree"
