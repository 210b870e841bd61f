# Each array keeps one register per word, as the RTL declares it. Widened
# memories renumber their words under the same names, so sign-off's RTL check
# pairs registers that hold different bits.
yosys proc
memory -nowiden -nordff

# Each tile link keeps its own reset copies, which would otherwise merge into
# one register driving all eight tiles' rst_n.
setattr -set keep 1 {ufd_tile_link$*/t:$*dff}
