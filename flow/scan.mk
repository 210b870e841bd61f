.PHONY: scan-shift reset-check capture-check $(LEVELS:%=scan-shift-%) $(LEVELS:%=reset-check-%)

NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY = $(NLDM)/asap7sc7p5t_*_TT_nldm_2*.lib*
MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
MACRO_LIBERTY = $(MACROS:%=$(NLDM)/%.lib)
MACRO_MODELS = $(MACROS:%=tb/models/%.sv)
CELL_MODELS = tb/cells/cell_models.py --liberty '$(CELL_LIBERTY)' $(MACROS:%=--skip %)
CHAINS = tb/scan/chains.py --liberty '$(CELL_LIBERTY)' $(MACRO_LIBERTY:%=--liberty %)
VERILATE = verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --trace-saif --trace-underscore
# one pool-sized Verilator build at a time on a shared machine
BIG_MEMORY = flock $(BUILD)/verilator.lock

# scan netlists, written from each level's database
ufd_tile_SCAN_ODB ?= $(BUILD)/ufd_tile/final.odb
ufd_pool_SCAN_ODB ?= $(BUILD)/ufd_pool/final.odb
ufd_tile_SCAN_NETLIST ?= $(BUILD)/scan/ufd_tile/netlist.v
ufd_pool_SCAN_NETLIST ?= $(BUILD)/scan/ufd_pool/netlist.v

# written on every run, because a database given on the command line can be older than the last netlist
.PHONY: $(LEVELS:%=$(BUILD)/scan/%/netlist.v)
$(BUILD)/scan/ufd_tile/netlist.v: $(ufd_tile_SCAN_ODB) tb/scan/write_netlist.tcl
$(BUILD)/scan/ufd_pool/netlist.v: $(ufd_pool_SCAN_ODB) tb/scan/write_netlist.tcl
$(LEVELS:%=$(BUILD)/scan/%/netlist.v):
	mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(OPENROAD) -log $(@D)/netlist.log tb/scan/write_netlist.tcl

# scan shift through every chain, with the activity of the shift run
# A run that hangs in simulated time ends at the bench's watchdog, and one
# that hangs in wall time at the time-out.
scan-shift: $(LEVELS:%=scan-shift-%)

scan-shift-ufd_tile: SHIFT = $(BUILD)/scan/ufd_tile/shift
scan-shift-ufd_tile: $(ufd_tile_SCAN_NETLIST)
	mkdir -p $(SHIFT)
	$(CELL_MODELS) --output $(SHIFT)/cells.v $^
	$(CHAINS) --top ufd_tile --output $(SHIFT)/chains.svh $^ > $(SHIFT)/chains.log; status=$$?; cat $(SHIFT)/chains.log; exit $$status
	$(VERILATE) --top-module tile_shift_tb -Mdir $(SHIFT)/obj -I$(SHIFT) -Itb/scan \
	  tb/scan/tile_shift_tb.sv $(SHIFT)/cells.v $^ > $(SHIFT)/build.log
	timeout 600 $(SHIFT)/obj/Vtile_shift_tb +activity=$(SHIFT)/shift.saif > $(SHIFT)/run.log; status=$$?; cat $(SHIFT)/run.log; exit $$status
	grep -q "^SCAN SHIFT PASS" $(SHIFT)/run.log

# the pool netlist instantiates the tile, so both are compiled
scan-shift-ufd_pool: SHIFT = $(BUILD)/scan/ufd_pool/shift
scan-shift-ufd_pool: $(ufd_pool_SCAN_NETLIST) $(ufd_tile_SCAN_NETLIST)
	mkdir -p $(SHIFT)
	$(CELL_MODELS) --output $(SHIFT)/cells.v $^
	$(CHAINS) --top ufd_pool --output $(SHIFT)/chains.svh $^ > $(SHIFT)/chains.log; status=$$?; cat $(SHIFT)/chains.log; exit $$status
	$(BIG_MEMORY) $(VERILATE) --top-module pool_shift_tb -Mdir $(SHIFT)/obj -I$(SHIFT) -Itb/scan \
	  tb/scan/pool_shift_tb.sv $(SHIFT)/cells.v $(MACRO_MODELS) $^ > $(SHIFT)/build.log
	timeout 1800 $(SHIFT)/obj/Vpool_shift_tb +activity=$(SHIFT)/shift.saif > $(SHIFT)/run.log; status=$$?; cat $(SHIFT)/run.log; exit $$status
	grep -q "^SCAN SHIFT PASS" $(SHIFT)/run.log

# four-state reset of each synthesized netlist
ufd_tile_RESET_NETLIST ?= $(BUILD)/ufd_tile/synth.v
ufd_pool_RESET_NETLIST ?= $(BUILD)/ufd_pool/synth.v $(ufd_tile_RESET_NETLIST)

reset-check: $(LEVELS:%=reset-check-%)

reset-check-ufd_tile: RESET = $(BUILD)/scan/ufd_tile/reset
reset-check-ufd_tile: $(ufd_tile_RESET_NETLIST)
	mkdir -p $(RESET)
	$(CELL_MODELS) --output $(RESET)/cells.v $^
	iverilog -g2012 -s tile_reset_tb -o $(RESET)/sim.vvp tb/reset/tile_reset_tb.sv $(RESET)/cells.v $^
	vvp -n $(RESET)/sim.vvp > $(RESET)/run.log; status=$$?; cat $(RESET)/run.log; exit $$status
	grep -q "^RESET CHECK PASS" $(RESET)/run.log

reset-check-ufd_pool: RESET = $(BUILD)/scan/ufd_pool/reset
reset-check-ufd_pool: $(ufd_pool_RESET_NETLIST)
	mkdir -p $(RESET)
	$(CELL_MODELS) --output $(RESET)/cells.v $^
	iverilog -g2012 -s pool_reset_tb -o $(RESET)/sim.vvp tb/reset/pool_reset_tb.sv $(RESET)/cells.v $(MACRO_MODELS) $^
	vvp -n $(RESET)/sim.vvp > $(RESET)/run.log; status=$$?; cat $(RESET)/run.log; exit $$status
	grep -q "^RESET CHECK PASS" $(RESET)/run.log

# capture sequence of the clock controller, counted at its clock outputs
# CAPTURE_FAULT builds the bench against a copy of the controller with one
# fault: pulse (a third core pulse), hold (scan enables rise two cycles late)
# or entry (the divider stops wherever the muxes leave it at an exit).
CAPTURE_FAULT ?=
CAPTURE_FAULT_pulse = s/STOP_PULSE_LAST = 5'd18/STOP_PULSE_LAST = 5'd19/
CAPTURE_FAULT_hold = s/START_SCAN_ENABLE = 5'd3/START_SCAN_ENABLE = 5'd5/
CAPTURE_FAULT_entry = s/ | (divider != 2'b00);/;/
CAPTURE_SOURCES = rtl/pool/ufd_clock_mux.sv rtl/common/ufd_clock_gate.sv rtl/common/ufd_sync.sv tb/models/asap7_cells.sv

# The run takes a fraction of a second, so its C++ is built without
# optimization. The controller's own assertions report without stopping the
# run, so that the bench's verdict follows them.
capture-check: CAPTURE = $(BUILD)/capture/$(or $(CAPTURE_FAULT),rtl)
capture-check:
	mkdir -p $(CAPTURE)
	sed -e "$(CAPTURE_FAULT_$(CAPTURE_FAULT))" rtl/pool/ufd_test_control.sv > $(CAPTURE)/ufd_test_control.sv
	if [ -n "$(CAPTURE_FAULT)" ]; then ! cmp -s rtl/pool/ufd_test_control.sv $(CAPTURE)/ufd_test_control.sv; fi
	verilator --binary --timing --assert -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module capture_tb -Mdir $(CAPTURE)/obj \
	  tb/control/capture_tb.sv $(CAPTURE)/ufd_test_control.sv $(CAPTURE_SOURCES) > $(CAPTURE)/build.log 2>&1
	timeout 60 $(CAPTURE)/obj/Vcapture_tb +verilator+error+limit+1000 > $(CAPTURE)/run.log 2>&1; \
	  status=$$?; cat $(CAPTURE)/run.log; exit $$status
	grep -q "^CAPTURE CHECK PASS" $(CAPTURE)/run.log
	! grep -q "%Error" $(CAPTURE)/run.log
