# Each array keeps one register per word, as the RTL declares it. Widened
# memories renumber their words under the same names, so sign-off's RTL check
# pairs registers that hold different bits.
yosys proc
memory -nowiden -nordff
