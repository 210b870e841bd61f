FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD ?= build
STAGE = flow/stage.sh
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
LEVELS = ufd_tile ufd_pool
PYTHON_EXE ?= python3

.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-scan $(level)-gpl $(level)-stitch \
	$(level)-place $(level)-cts $(level)-grt $(level)-route $(level)-final $(level)-report $(level)-picture) ufd_tile-eco ufd_tile-views ufd_tile-abstract ufd_pool-grid ufd_pool-eco ufd_pool-grt-setup

# sources and constraints
ufd_tile_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
ufd_pool_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/pool/*.sv))
ufd_tile_SDC ?= $(firstword $(wildcard constraints/ufd_tile/flow.sdc constraints/ufd_tile/func.sdc))
ufd_pool_SDC ?= $(firstword $(wildcard constraints/ufd_pool/flow.sdc constraints/ufd_pool/func.sdc))

# The platform's config.mk overwrites DONT_USE_CELLS, so the list goes on the
# command line. DFFHQx4 has no scan twin, and latches and xp cells stay out.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DHLx* DLLx*

# synthesis
$(LEVELS:%=%-synth): %-synth:
	@test -n "$($*_SDC)" || { echo "$*: no constraints under constraints/$*" >&2; exit 1; }
	$(STAGE) $(BUILD)/$*/synth.stamp $(BUILD)/$*/synth.v -- \
	  $($*_RTL) $($*_SYNTH_INPUTS) flow/$*/config.mk -- \
	  "rm -rf $(BUILD)/$*/orfs && \
	   MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	     DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(abspath $(BUILD))/$*/orfs \
	     VERILOG_FILES='$(abspath $($*_RTL))' SDC_FILE=$(abspath $($*_SDC)) \
	     DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(NUM_CORES) $($*_SYNTH_VARS) \
	     $(abspath $(BUILD))/$*/orfs/results/asap7/$*/base/1_2_yosys.v && \
	   cp $(BUILD)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $(BUILD)/$*/synth.v"

ufd_pool-synth: ufd_tile-abstract
ufd_pool_SYNTH_INPUTS = $(BUILD)/ufd_tile/abstract/ufd_tile_slow.lib flow/ufd_pool/registers.tcl
ufd_pool_SYNTH_VARS = UFD_TILE_LIB=$(abspath $(BUILD))/ufd_tile/abstract/ufd_tile_slow.lib

# floorplan
ufd_tile-floorplan: ufd_tile-synth
ufd_pool-floorplan: ufd_pool-synth
$(LEVELS:%=%-floorplan): %-floorplan:
	$(STAGE) $(BUILD)/$*/floorplan.stamp $(BUILD)/$*/floorplan.odb -- \
	  $(BUILD)/$*/synth.v flow/tcl/load.tcl flow/tcl/scan_cells.tcl flow/tcl/floorplan_$*.tcl $($*_FLOORPLAN_INPUTS) -- \
	  "BUILD=$(BUILD) LEVEL=$* TILE_VIEWS=abstract $(OPENROAD) -log $(BUILD)/$*/floorplan.log flow/tcl/floorplan_$*.tcl"
ufd_pool_FLOORPLAN_INPUTS = $(BUILD)/ufd_tile/abstract/ufd_tile.lef

# scan flops in place of the plain ones, before placement sees their size
$(LEVELS:%=%-scan): %-scan: %-floorplan
	$(STAGE) $(BUILD)/$*/scan.stamp $(BUILD)/$*/scan.odb -- \
	  $(BUILD)/$*/floorplan.odb flow/tcl/load.tcl flow/tcl/scan_cells.tcl flow/tcl/scan_swap.tcl -- \
	  "BUILD=$(BUILD) LEVEL=$* TILE_VIEWS=abstract $(OPENROAD) -log $(BUILD)/$*/scan.log flow/tcl/scan_swap.tcl"

# global placement
$(LEVELS:%=%-gpl): %-gpl: %-scan
	$(STAGE) $(BUILD)/$*/gpl.stamp $(BUILD)/$*/gpl.odb -- \
	  $(BUILD)/$*/scan.odb flow/tcl/load.tcl flow/tcl/global_place.tcl $($*_GPL_STEPS) $($*_SDC) $(wildcard constraints/$*/*.tcl) -- \
	  "BUILD=$(BUILD) LEVEL=$* TILE_VIEWS=abstract SDC_FILE=$($*_SDC) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(OPENROAD) -log $(BUILD)/$*/gpl.log flow/tcl/global_place.tcl"
ufd_pool_GPL_STEPS = flow/tcl/place_frame_unit.tcl flow/tcl/place_clock_control.tcl

# scan chains stitched by location
$(LEVELS:%=%-stitch): %-stitch: %-gpl
	$(STAGE) $(BUILD)/$*/stitch.stamp $(BUILD)/$*/stitch.odb -- \
	  $(BUILD)/$*/gpl.odb flow/tcl/load.tcl flow/tcl/scan_procs.tcl flow/tcl/scan_stitch.tcl $($*_STITCH_INPUTS) -- \
	  "BUILD=$(BUILD) LEVEL=$* TILE_VIEWS=abstract $($*_STITCH_VARS) $(OPENROAD) -log $(BUILD)/$*/stitch.log flow/tcl/scan_stitch.tcl"
ufd_pool_STITCH_INPUTS = $(BUILD)/ufd_tile/place.odb
ufd_pool_STITCH_VARS = TILE_ODB=$(BUILD)/ufd_tile/place.odb

# detailed placement
$(LEVELS:%=%-place): %-place: %-stitch
	$(STAGE) $(BUILD)/$*/place.stamp $(BUILD)/$*/place.odb -- \
	  $(BUILD)/$*/stitch.odb flow/tcl/load.tcl flow/tcl/detail_place.tcl $($*_SDC) $(wildcard constraints/$*/*.tcl) -- \
	  "BUILD=$(BUILD) LEVEL=$* TILE_VIEWS=abstract SDC_FILE=$($*_SDC) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(OPENROAD) -log $(BUILD)/$*/place.log flow/tcl/detail_place.tcl"

# clock tree, with setup repaired at the slow corner and hold at the fast one
$(LEVELS:%=%-cts): %-cts: %-place
	$(STAGE) $(BUILD)/$*/cts.stamp $(BUILD)/$*/cts.odb -- \
	  $(BUILD)/$*/place.odb flow/tcl/load.tcl flow/tcl/cts.tcl flow/tcl/hold_cells.tcl $($*_CTS_STEPS) \
	  $($*_SDC) $(wildcard constraints/$*/*.tcl) $($*_VIEWS) -- \
	  "BUILD=$(BUILD) LEVEL=$* SDC_FILE=$($*_SDC) CORNERS='slow fast' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	   $(OPENROAD) -log $(BUILD)/$*/cts.log flow/tcl/cts.tcl"
ufd_pool-cts: ufd_tile-views
ufd_pool_CTS_STEPS = flow/tcl/cts_memories.tcl flow/tcl/cts_balance.tcl flow/tcl/clock_leaves.tcl flow/tcl/eco_clock_nets.tcl \
  flow/tcl/scan_procs.tcl flow/tcl/scan_reorder.tcl
ufd_pool_VIEWS = $(BUILD)/ufd_tile/views/ufd_tile_slow.lib $(BUILD)/ufd_tile/views/ufd_tile_fast.lib

# global route and repair on its wires
ufd_tile-grt: %-grt: %-cts
	$(STAGE) $(BUILD)/$*/grt.stamp $(BUILD)/$*/grt.odb -- \
	  $(BUILD)/$*/cts.odb flow/tcl/load.tcl flow/tcl/route_global.tcl flow/tcl/hold_cells.tcl $($*_GRT_STEPS) $($*_GRT_REPAIR_STEPS) $($*_GRT_INPUTS) \
	  $($*_SDC) $(wildcard constraints/$*/*.tcl) -- \
	  "BUILD=$(BUILD) LEVEL=$* SDC_FILE=$($*_SDC) CORNERS='slow fast' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	   GRT_STEPS='$($*_GRT_STEPS)' GRT_REPAIR_STEPS='$($*_GRT_REPAIR_STEPS)' \
	   $(OPENROAD) -log $(BUILD)/$*/grt.log flow/tcl/route_global.tcl"
# Input hold chains are sized after the clock edits, which delay the clock of
# the down-spine registers that the scan inputs reach (scan_in[69] missed
# hold by 26.5 ps at SS in shift on run 2026-12-25-ufd_pool-route).
ufd_pool_GRT_STEPS = flow/tcl/hold_controller.tcl flow/tcl/grt_clocks.tcl flow/tcl/hold_ports.tcl
ufd_pool_GRT_REPAIR_STEPS = flow/tcl/hold_tile_inputs.tcl
ufd_pool_GRT_INPUTS = flow/tcl/eco_clocks.tcl flow/tcl/eco_clock_slew.tcl
# The top's stage runs in two parts, each ending in a database: its steps
# ahead of global routing, the global route and the slew and setup repair
# (grt_setup.odb), then its hold repair (grt.odb), so that the hold repair can
# run again without the two hours ahead of it.
ufd_pool-grt-setup: ufd_pool-cts
	$(STAGE) $(BUILD)/ufd_pool/grt_setup.stamp $(BUILD)/ufd_pool/grt_setup.odb -- \
	  $(BUILD)/ufd_pool/cts.odb flow/tcl/load.tcl flow/tcl/route_global_setup.tcl $(ufd_pool_GRT_STEPS) $(ufd_pool_GRT_INPUTS) \
	  $(ufd_pool_SDC) $(wildcard constraints/ufd_pool/*.tcl) -- \
	  "BUILD=$(BUILD) LEVEL=ufd_pool SDC_FILE=$(ufd_pool_SDC) CORNERS='slow fast' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	   GRT_STEPS='$(ufd_pool_GRT_STEPS)' \
	   $(OPENROAD) -log $(BUILD)/ufd_pool/grt_setup.log flow/tcl/route_global_setup.tcl"
ufd_pool-grt: ufd_pool-grt-setup
	$(STAGE) $(BUILD)/ufd_pool/grt.stamp $(BUILD)/ufd_pool/grt.odb -- \
	  $(BUILD)/ufd_pool/grt_setup.odb flow/tcl/load.tcl flow/tcl/route_global_hold.tcl flow/tcl/hold_cells.tcl $(ufd_pool_GRT_REPAIR_STEPS) \
	  $(ufd_pool_SDC) $(wildcard constraints/ufd_pool/*.tcl) -- \
	  "BUILD=$(BUILD) LEVEL=ufd_pool SDC_FILE=$(ufd_pool_SDC) CORNERS='slow fast' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	   GRT_REPAIR_STEPS='$(ufd_pool_GRT_REPAIR_STEPS)' \
	   $(OPENROAD) -log $(BUILD)/ufd_pool/grt.log flow/tcl/route_global_hold.tcl"

# detailed route
$(LEVELS:%=%-route): %-route: %-grt
	$(STAGE) $(BUILD)/$*/route.stamp $(BUILD)/$*/route.odb -- \
	  $(BUILD)/$*/grt.odb flow/tcl/load.tcl flow/tcl/route_detail.tcl -- \
	  "BUILD=$(BUILD) LEVEL=$* $(OPENROAD) -log $(BUILD)/$*/route.log flow/tcl/route_detail.tcl"

# fill, final database, netlist, DEF, parasitics and GDS
# klayout finds the LEFs of its technology file relative to the DEF's folder,
# so the file is written next to the DEF.
LIBRARY_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LIBRARY_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ufd_pool_LEFS = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
  $(BUILD)/ufd_tile/views/ufd_tile.lef
ufd_pool_GDS = $(BUILD)/ufd_tile/final.gds
# M8 of the routed top, which carries only the grid, redrawn at the width that
# its IR drop needs
ufd_pool-grid: ufd_pool-route
	$(STAGE) $(BUILD)/ufd_pool/grid.stamp $(BUILD)/ufd_pool/grid.odb -- \
	  $(BUILD)/ufd_pool/route.odb flow/tcl/load.tcl flow/tcl/grid_stage.tcl flow/tcl/grid_eco.tcl -- \
	  "BUILD=$(BUILD) LEVEL=ufd_pool $(OPENROAD) -log $(BUILD)/ufd_pool/grid.log flow/tcl/grid_stage.tcl"

# closing repair, timed on the extracted wires, with only the changed nets
# routed again: the tile after its detailed route, the top after its grid
# stage, where the links' down-spine gates get more clock delay if their
# enables need it, clock pins far from their leaf or late at a port move
# to another net of their tree, clock pins still over the slew limit get a
# leaf buffer of their own, long clock-path nets above the trees' roots get
# buffers, far groups of loads on the trees' own nets get a buffer and a
# chain, and the cell of a marker against the keep-out moves away from it
ufd_tile_ECO_SOURCE = route
ufd_pool_ECO_SOURCE = grid
ufd_pool_ECO_STEPS = flow/tcl/eco_clocks.tcl flow/tcl/eco_clock_slew.tcl flow/tcl/eco_clock_nets.tcl \
  flow/tcl/eco_clock_tree_nets.tcl flow/tcl/eco_keepout_clearance.tcl
ufd_pool_ECO_INPUTS = $(BUILD)/ufd_pool/route_drc.rpt
ufd_tile-eco: ufd_tile-route
ufd_pool-eco: ufd_pool-grid
# The changed nets are routed with every other net as it is, and every net
# is routed again from its guides when that route ends with violations. Each
# clean route is checked on its result and on the ECO's input side by side,
# each on half the cores, and the nets of new markers go to the next try.
# ECO_ROUTE_ITERATIONS, if set, caps the router's iterations.
ECO_TRIES ?= 6
ECO_CHECK = openroad -no_init -no_splash -exit -threads $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))
$(LEVELS:%=%-eco): %-eco:
	$(STAGE) $(BUILD)/$*/eco.stamp $(BUILD)/$*/eco.odb -- \
	  $(BUILD)/$*/$($*_ECO_SOURCE).odb flow/tcl/load.tcl flow/tcl/eco_extract.tcl flow/tcl/eco.tcl flow/tcl/eco_route.tcl \
	  flow/tcl/eco_check.tcl flow/eco_markers.py flow/tcl/hold_cells.tcl $($*_ECO_STEPS) $($*_ECO_INPUTS) $($*_SDC) \
	  $(wildcard constraints/$*/*.tcl) -- \
	  "rm -f $(BUILD)/$*/eco_violations_*.odb $(BUILD)/$*/eco.odb $(BUILD)/$*/eco_placed.odb $(BUILD)/$*/eco_round.odb $(BUILD)/$*/eco_routed.odb \
	     $(BUILD)/$*/eco_again.txt $(BUILD)/$*/eco_access.txt $(BUILD)/$*/eco_whole $(BUILD)/$*/eco_changed.txt && \
	   BUILD=$(BUILD) LEVEL=$* ECO_SOURCE=$($*_ECO_SOURCE) \
	     $(OPENROAD) -log $(BUILD)/$*/eco_extract.log flow/tcl/eco_extract.tcl && \
	   BUILD=$(BUILD) LEVEL=$* SDC_FILE=$($*_SDC) CORNERS='slow fast' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	   ECO_SOURCE=$($*_ECO_SOURCE) ECO_STEPS='$($*_ECO_STEPS)' \
	   $(OPENROAD) -log $(BUILD)/$*/eco.log flow/tcl/eco.tcl && \
	 input=$(BUILD)/$*/eco_placed.odb && \
	 for try in $(shell seq $(ECO_TRIES)); do \
	   [ -f $(BUILD)/$*/eco.odb ] && break; \
	   BUILD=$(BUILD) LEVEL=$* ECO_INPUT=\$$input ECO_TRY=\$$try ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	     $(OPENROAD) -log $(BUILD)/$*/eco_route_\$$try.log flow/tcl/eco_route.tcl || exit 1; \
	   [ -f $(BUILD)/$*/eco_routed.odb ] || continue; \
	   mv $(BUILD)/$*/eco_routed.odb $(BUILD)/$*/eco_round.odb; \
	   input=$(BUILD)/$*/eco_round.odb; \
	   BUILD=$(BUILD) LEVEL=$* ECO_INPUT=$(BUILD)/$*/eco_placed.odb ECO_CHECK_OUT=$(BUILD)/$*/eco_check_input.txt \
	     $(ECO_CHECK) -log $(BUILD)/$*/eco_check_input_\$$try.log flow/tcl/eco_check.tcl & input_check=\$$!; \
	   BUILD=$(BUILD) LEVEL=$* ECO_INPUT=\$$input ECO_CHECK_OUT=$(BUILD)/$*/eco_check_round.txt \
	     $(ECO_CHECK) -log $(BUILD)/$*/eco_check_round_\$$try.log flow/tcl/eco_check.tcl || exit 1; \
	   wait \$$input_check || exit 1; \
	   $(PYTHON_EXE) flow/eco_markers.py $(BUILD)/$*/eco_check_round.txt $(BUILD)/$*/eco_check_input.txt \
	     $(BUILD)/$*/ || exit 1; \
	   [ -s $(BUILD)/$*/eco_again.txt ] || cp $(BUILD)/$*/eco_round.odb $(BUILD)/$*/eco.odb; \
	 done; \
	 [ -f $(BUILD)/$*/eco.odb ] || { echo \"eco: violations or new markers remain after $(ECO_TRIES) tries, see $(BUILD)/$*/eco_drc.rpt and eco_check_round.txt\" >&2; exit 1; }"
ufd_tile-final: ufd_tile-eco
ufd_pool-final: ufd_pool-eco
$(LEVELS:%=%-final): %-final:
	$(STAGE) $(BUILD)/$*/final.stamp \
	  $(BUILD)/$*/final.odb $(BUILD)/$*/final.gds $(BUILD)/$*/final.v $(BUILD)/$*/final.def $(BUILD)/$*/final.spef -- \
	  $(BUILD)/$*/eco.odb flow/tcl/load.tcl flow/tcl/finish.tcl $($*_SDC) $(wildcard constraints/$*/*.tcl) $($*_GDS) -- \
	  "BUILD=$(BUILD) LEVEL=$* SDC_FILE=$($*_SDC) CORNERS='slow fast' QT_QPA_PLATFORM=offscreen \
	   $(OPENROAD) -log $(BUILD)/$*/final.log flow/tcl/finish.tcl && \
	   $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	     --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(BUILD)/$*/klayout.lyt \
	     --lef-files $(LIBRARY_LEFS) $($*_LEFS) --reference-dir $(BUILD)/$* && \
	   GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/final.def \
	     -rd in_files='$(LIBRARY_GDS) $($*_GDS)' -rd seal_file= -rd layer_map= \
	     -rd out_file=$(BUILD)/$*/final.gds -rd tech_file=$(BUILD)/$*/klayout.lyt \
	     -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$*/gds.log 2>&1"
ufd_pool-final: ufd_tile-final

# placed tile's abstract, which the top's synthesis and placement read, so
# that the top can start before the tile is routed
ufd_tile-abstract: ufd_tile-place
	$(STAGE) $(BUILD)/ufd_tile/abstract.stamp \
	  $(BUILD)/ufd_tile/abstract/ufd_tile.lef $(BUILD)/ufd_tile/abstract/ufd_tile_slow.lib \
	  $(BUILD)/ufd_tile/abstract/ufd_tile_fast.lib -- \
	  $(BUILD)/ufd_tile/place.odb flow/tcl/load.tcl flow/tcl/views.tcl \
	  $(ufd_tile_SDC) $(wildcard constraints/ufd_tile/*.tcl) -- \
	  "BUILD=$(BUILD) LEVEL=ufd_tile SDC_FILE=$(ufd_tile_SDC) VIEW_SOURCE=place VIEW_FOLDER=abstract CORNER=slow \
	     $(OPENROAD) -log $(BUILD)/ufd_tile/abstract_slow.log flow/tcl/views.tcl && \
	   BUILD=$(BUILD) LEVEL=ufd_tile SDC_FILE=$(ufd_tile_SDC) VIEW_SOURCE=place VIEW_FOLDER=abstract CORNER=fast \
	     $(OPENROAD) -log $(BUILD)/ufd_tile/abstract_fast.log flow/tcl/views.tcl"

# tile abstract for the top from the routed tile, one session a corner
ufd_tile-views: ufd_tile-final
	$(STAGE) $(BUILD)/ufd_tile/views.stamp \
	  $(BUILD)/ufd_tile/views/ufd_tile.lef $(BUILD)/ufd_tile/views/ufd_tile_slow.lib \
	  $(BUILD)/ufd_tile/views/ufd_tile_typical.lib $(BUILD)/ufd_tile/views/ufd_tile_fast.lib -- \
	  $(BUILD)/ufd_tile/final.odb $(BUILD)/ufd_tile/final.spef flow/tcl/load.tcl flow/tcl/views.tcl \
	  $(ufd_tile_SDC) $(wildcard constraints/ufd_tile/*.tcl) -- \
	  "BUILD=$(BUILD) LEVEL=ufd_tile SDC_FILE=$(ufd_tile_SDC) CORNER=slow $(OPENROAD) -log $(BUILD)/ufd_tile/views_slow.log flow/tcl/views.tcl && \
	   BUILD=$(BUILD) LEVEL=ufd_tile SDC_FILE=$(ufd_tile_SDC) CORNER=typical $(OPENROAD) -log $(BUILD)/ufd_tile/views_typical.log flow/tcl/views.tcl && \
	   BUILD=$(BUILD) LEVEL=ufd_tile SDC_FILE=$(ufd_tile_SDC) CORNER=fast $(OPENROAD) -log $(BUILD)/ufd_tile/views_fast.log flow/tcl/views.tcl"

# congestion and a layout picture of the placed level
$(LEVELS:%=%-report): %-report: %-place
	BUILD=$(BUILD) LEVEL=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/$*/report.log flow/tcl/report.tcl

# placement picture of the routed level, cells coloured by unit
# PICTURES puts the picture and its shapes outside the build folder.
PICTURES ?= $(BUILD)
$(LEVELS:%=%-picture): %-picture: %-final
	$(STAGE) $(PICTURES)/$*/placement.stamp $(PICTURES)/$*/placement.png -- \
	  $(BUILD)/$*/final.odb flow/tcl/picture.tcl flow/picture.py -- \
	  "BUILD=$(BUILD) LEVEL=$* PICTURE=$(PICTURES)/$*/placement $(OPENROAD) -log $(PICTURES)/$*/placement.log flow/tcl/picture.tcl && \
	   $(PYTHON_EXE) flow/picture.py $(PICTURES)/$*/placement.txt $(PICTURES)/$*/placement.png"
