export DESIGN_NAME = ufd_tile
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The stock adder map (FAx1, HAxp5) and RVT-first mapping leave this clock
# about 160 ps short at placement, so adders go through ABC's delay script
# and LVT comes first, which also gives the flops and clock buffers.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

# The endpoint tables of the merge are constant 24-bit selects indexed by the
# edge number, which Yosys collects as 512-row ROMs before mapping them to
# gates. No RAM is inferred, so the memory size check is raised past them.
export SYNTH_MEMORY_MAX_BITS = 16384
