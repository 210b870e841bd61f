HANDOFF ?= $(BUILD)/handoff
HANDOFF_REPORTS = $(HANDOFF)/reports
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_MODES = func shift capture
HANDOFF_TILE_VIEWS = $(abspath $(HANDOFF))/ufd_tile
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(NUM_CORES)

# The tile's Liberty is written from its flow constraints, as the top reads
# it, and the top's from its functional mode.
ufd_tile_VIEW_SDC = $(ufd_tile_SDC)
ufd_pool_VIEW_SDC = constraints/ufd_pool/func.sdc
ufd_pool_HANDOFF_INPUTS = $(HANDOFF)/ufd_tile/views.stamp

HANDOFF_STEPS = layout views sdc
.PHONY: handoff handoff-views handoff-reports handoff-ir handoff-hold handoff-shares \
	$(foreach step,$(HANDOFF_STEPS),$(LEVELS:%=handoff-$(step)-%))

handoff: handoff-views handoff-reports

# one session at a time on the top, under -j too
.NOTPARALLEL: handoff handoff-reports

# the tile first, whose views the top reads, and one session at a time
handoff-views: $(foreach step,$(HANDOFF_STEPS),$(LEVELS:%=handoff-$(step)-%))
handoff-views-ufd_tile: handoff-layout-ufd_tile
handoff-sdc-ufd_tile: handoff-views-ufd_tile
handoff-layout-ufd_pool: handoff-sdc-ufd_tile
handoff-views-ufd_pool: handoff-layout-ufd_pool
handoff-sdc-ufd_pool: handoff-views-ufd_pool

# GDS, parasitics, netlists and the pin and outline table
# The platform has one RC corner, so the final stage's extraction is the
# SPEF of every timing corner.
$(LEVELS:%=handoff-layout-%): handoff-layout-%:
	$(STAGE) $(HANDOFF)/$*/layout.stamp \
	  $(HANDOFF)/$*/$*.gds $(HANDOFF)/$*/$*.v $(HANDOFF)/$*/$*_supplies.v $(HANDOFF_REPORTS)/layout-$*.csv \
	  $(foreach process,SS TT FF,$(HANDOFF)/$*/$*_$(process).spef) -- \
	  $(BUILD)/$*/final.odb $(BUILD)/$*/final.gds $(BUILD)/$*/final.spef flow/tcl/load.tcl flow/tcl/handoff.tcl $($*_HANDOFF_INPUTS) -- \
	  "mkdir -p $(HANDOFF)/$* $(HANDOFF_LOGS) && \
	   cp $(BUILD)/$*/final.gds $(HANDOFF)/$*/$*.gds && \
	   for process in SS TT FF; do cp $(BUILD)/$*/final.spef $(HANDOFF)/$*/$*_\$$process.spef || exit 1; done && \
	   BUILD=$(BUILD) LEVEL=$* OUTPUT=$(HANDOFF)/$* REPORTS=$(HANDOFF_REPORTS) TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	     $(OPENROAD) -log $(HANDOFF_LOGS)/$*-layout.log flow/tcl/handoff.tcl"

# LEF abstract and Liberty, one session a corner
$(LEVELS:%=handoff-views-%): handoff-views-%:
	$(STAGE) $(HANDOFF)/$*/views.stamp \
	  $(HANDOFF)/$*/$*.lef $(foreach corner,slow typical fast,$(HANDOFF)/$*/$*_$(corner).lib) -- \
	  $(BUILD)/$*/final.odb $(BUILD)/$*/final.spef flow/tcl/load.tcl flow/tcl/views.tcl \
	  $($*_VIEW_SDC) $(wildcard constraints/$*/*.tcl) $($*_HANDOFF_INPUTS) -- \
	  "for corner in slow typical fast; do \
	     BUILD=$(BUILD) LEVEL=$* SDC_FILE=$($*_VIEW_SDC) CORNER=\$$corner VIEW_FOLDER=$(abspath $(HANDOFF))/$* \
	       TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	       $(OPENROAD) -log $(HANDOFF_LOGS)/$*-views-\$$corner.log flow/tcl/views.tcl || exit 1; \
	   done"

# constraints of each mode, as the timer resolves them
$(LEVELS:%=handoff-sdc-%): handoff-sdc-%:
	$(STAGE) $(HANDOFF)/$*/sdc.stamp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$*/$*_$(mode).sdc) -- \
	  $(BUILD)/$*/final.odb flow/tcl/load.tcl flow/tcl/mode_sdc.tcl $(wildcard constraints/$*/*) $($*_HANDOFF_INPUTS) -- \
	  "for mode in $(HANDOFF_MODES); do \
	     BUILD=$(BUILD) LEVEL=$* MODE=\$$mode OUTPUT=$(HANDOFF)/$* TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	       $(OPENROAD) -log $(HANDOFF_LOGS)/$*-sdc-\$$mode.log flow/tcl/mode_sdc.tcl || exit 1; \
	   done"

# reports
# A miss is a figure of the report. Only a run that gives no figure stops
# make, in the report scripts.
handoff-reports: handoff-ir handoff-hold

# Static IR of each level in func and shift by the own check, run under the
# GUI so that it also writes a drop map of M7, where the top's straps land on
# the tiles' M6.
handoff-ir: handoff-layout-ufd_pool handoff-views-ufd_tile
	$(call ir-runs,$(HANDOFF_REPORTS)/ir,$(OPENROAD_GUI),TILE_VIEWS=$(HANDOFF_TILE_VIEWS) MAP_BIN=5 MAP_LAYERS=M7,true)
	$(PYTHON_EXE) flow/reports/ir_report.py --reports $(HANDOFF_REPORTS)

# hold of each level alone and flat, at the slow and fast corners, with the
# hold buffers' share of each level's cell area
handoff-hold: handoff-views handoff-shares
	mkdir -p $(HANDOFF_REPORTS)/hold
	for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	  process=$$([ $$corner = slow ] && echo SS || echo FF); \
	  for level in $(LEVELS); do \
	    LEVEL=$$level MODE=$$mode CORNER=$$corner NETLIST=$(HANDOFF)/$$level/$$level.v \
	      SPEF=$(HANDOFF)/$$level/$${level}_$$process.spef TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	      $(STA) flow/reports/level_timing.tcl > $(HANDOFF_REPORTS)/hold/$$level-$$mode-$$corner.log 2>&1; \
	  done; \
	  KIND=hold MODE=$$mode CORNER=$$corner \
	    POOL_NETLIST=$(HANDOFF)/ufd_pool/ufd_pool.v TILE_NETLIST=$(HANDOFF)/ufd_tile/ufd_tile.v \
	    POOL_SPEF=$(HANDOFF)/ufd_pool/ufd_pool_$$process.spef TILE_SPEF=$(HANDOFF)/ufd_tile/ufd_tile_$$process.spef \
	    $(STA) flow/checks/flat_timing.tcl > $(HANDOFF_REPORTS)/hold/flat-$$mode-$$corner.log 2>&1; \
	done; done; true
	$(PYTHON_EXE) flow/reports/hold_report.py --reports $(HANDOFF_REPORTS)

handoff-shares:
	mkdir -p $(HANDOFF_REPORTS)/hold
	for level in $(LEVELS); do \
	  LEVEL=$$level ODB=$(BUILD)/$$level/final.odb \
	    $(CHECK) -log $(HANDOFF_REPORTS)/hold/shares-$$level.log flow/checks/shares.tcl; \
	done; true
