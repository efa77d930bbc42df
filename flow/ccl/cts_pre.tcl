# The tree builder puts the SRAM clock pins on a macro tree of their own, clocked
# well ahead of the registers that feed them. They are taken off the clock net
# here and hung on the register tree once it is built.
set ::ccl_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::ccl_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::ccl_macro_clocks] SRAM clock pins taken off the clock net"
