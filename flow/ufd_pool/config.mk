export DESIGN_NAME = ufd_pool
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
# A recoded state machine keeps its old name on the one-hot register, so
# sign-off's RTL check would pair its bits with the binary ones.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(dir $(DESIGN_CONFIG))registers.tcl
export ASAP7_USE_VT = LVT RVT SLVT

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The hardened tile enters as its slow view. Read as RTL, slang's black box
# would carry the tile's local parameters into the netlist, which OpenROAD's
# Verilog reader rejects.
export ADDITIONAL_LIBS += $(UFD_TILE_LIB)
