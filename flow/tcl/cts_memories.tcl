# The tree builder would put the memories on a macro tree of their own, clocked
# well ahead of their flops, so their clock pins leave the net here and join
# the register tree once it is built.
set memory_pins {}
foreach memory [concat [instances_of_master $block fakeram_256x64] \
                  [instances_of_master $block fakeram_256x128] \
                  [instances_of_master $block fakeregfile_64x64]] {
  foreach pin [$memory getITerms] {
    if {[string match *clk [[$pin getMTerm] getName]]} {
      lappend memory_pins [list $pin [$pin getNet]]
      $pin disconnect
    }
  }
}
