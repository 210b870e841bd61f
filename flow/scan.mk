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


# scan capture: load every chain, one capture as the controller gives it,
# unload, and compare with the functional next state of the loaded netlist
# The tile's bench plays its pair clock. The top's bench runs the pool's own
# controller and also counts the pulses at its muxes and the tile pins.
# CAPTURE_SIM_FAULT=pulse takes the capture edge away from the tile, or from
# u_tile_3 at the top, and must fail the check.
CAPTURE_SIM_FAULT ?=
CAPTURE_SIM = tb/scan/capture.py --liberty '$(CELL_LIBERTY)' $(MACRO_LIBERTY:%=--liberty %)
VERILATE_CAPTURE = verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
ufd_tile_CAPTURE_NETLIST ?= $(ufd_tile_SCAN_NETLIST)
ufd_pool_CAPTURE_NETLIST ?= $(ufd_pool_SCAN_NETLIST) $(ufd_tile_CAPTURE_NETLIST)
ufd_tile_CAPTURE_BENCH = tile_capture_tb
ufd_pool_CAPTURE_BENCH = pool_capture_tb
ufd_pool_CAPTURE_MODELS = $(MACRO_MODELS)
ufd_pool_CAPTURE_LOCK = $(BIG_MEMORY)
ufd_pool_CAPTURE_PULSES = grep -q "^CAPTURE PULSES PASS"

.PHONY: capture-sim $(LEVELS:%=capture-sim-%)

capture-sim: $(LEVELS:%=capture-sim-%)

$(BUILD)/capture-sim/ufd_tile/capture.svh: $(ufd_tile_CAPTURE_NETLIST)
$(BUILD)/capture-sim/ufd_pool/capture.svh: $(ufd_pool_CAPTURE_NETLIST)
$(LEVELS:%=$(BUILD)/capture-sim/%/capture.svh): $(BUILD)/capture-sim/%/capture.svh: tb/scan/capture.py tb/scan/chains.py
	mkdir -p $(@D)
	$(CAPTURE_SIM) prepare --top $* --output $(@D) $($*_CAPTURE_NETLIST)

# the pool netlist instantiates the tile, so both are compiled
$(BUILD)/capture-sim/ufd_tile/obj/bench: tb/scan/tile_capture_tb.sv
$(BUILD)/capture-sim/ufd_pool/obj/bench: tb/scan/pool_capture_tb.sv
$(LEVELS:%=$(BUILD)/capture-sim/%/obj/bench): $(BUILD)/capture-sim/%/obj/bench: $(BUILD)/capture-sim/%/capture.svh
	$(CELL_MODELS) --output $(BUILD)/capture-sim/$*/cells.v $($*_CAPTURE_NETLIST)
	$($*_CAPTURE_LOCK) $(VERILATE_CAPTURE) --top-module $($*_CAPTURE_BENCH) -Mdir $(@D) -o bench \
	  -I$(BUILD)/capture-sim/$* tb/scan/$($*_CAPTURE_BENCH).sv $(BUILD)/capture-sim/$*/cells.v \
	  $($*_CAPTURE_MODELS) $($*_CAPTURE_NETLIST) > $(BUILD)/capture-sim/$*/build.log

# A run that hangs in simulated time ends at the top bench's watchdog, and
# one that hangs in wall time at the time-out.
$(LEVELS:%=capture-sim-%): capture-sim-%: $(BUILD)/capture-sim/%/obj/bench
	rm -rf $(BUILD)/capture-sim/$*/$(or $(CAPTURE_SIM_FAULT),run)
	mkdir -p $(BUILD)/capture-sim/$*/$(or $(CAPTURE_SIM_FAULT),run)
	cp $(BUILD)/capture-sim/$*/load.mem $(BUILD)/capture-sim/$*/$(or $(CAPTURE_SIM_FAULT),run)/
	cd $(BUILD)/capture-sim/$*/$(or $(CAPTURE_SIM_FAULT),run) && \
	  timeout 1800 $(abspath $<) +folder=. $(CAPTURE_SIM_FAULT:%=+fault=%) > run.log; \
	  status=$$?; cat run.log; exit $$status
	grep -q "^CAPTURE UNLOADED" $(BUILD)/capture-sim/$*/$(or $(CAPTURE_SIM_FAULT),run)/run.log
	$(CAPTURE_SIM) judge --top $* --observed $(BUILD)/capture-sim/$*/$(or $(CAPTURE_SIM_FAULT),run)/unload.txt \
	  --memories $(BUILD)/capture-sim/$*/$(or $(CAPTURE_SIM_FAULT),run) $($*_CAPTURE_NETLIST) \
	  > $(BUILD)/capture-sim/$*/$(or $(CAPTURE_SIM_FAULT),run)/judge.log; \
	  status=$$?; cat $(BUILD)/capture-sim/$*/$(or $(CAPTURE_SIM_FAULT),run)/judge.log; exit $$status
	grep -q "^CAPTURE SIM PASS" $(BUILD)/capture-sim/$*/$(or $(CAPTURE_SIM_FAULT),run)/judge.log
	$(if $($*_CAPTURE_PULSES),$($*_CAPTURE_PULSES) $(BUILD)/capture-sim/$*/$(or $(CAPTURE_SIM_FAULT),run)/run.log)
