include flow/flow.mk
include flow/scan.mk

SIGNOFF_CORES ?= 4
SIGNOFF = signoff run -j $(SIGNOFF_CORES)
CHECK = $(OPENROAD)

.PHONY: ci ci-bench ci-early ci-placed ci-targets model signoff signoff-levels targets \
	$(LEVELS:%=ci-bench-%) $(LEVELS:%=ci-early-%) $(LEVELS:%=signoff-%) $(LEVELS:%=targets-%)

ci: ci-bench ci-early ci-placed ci-targets capture-check

# configuration and bench
ci-bench: $(LEVELS:%=ci-bench-%)

$(LEVELS:%=ci-bench-%): ci-bench-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/$*-bench

# both levels build the whole pool's bench, which takes about 24 GB in
# Verilator, so the two runs go one after the other. The tile draws its mutants
# from its own modules and the top from every module, so both levels run them.
ci-bench-ufd_pool: | ci-bench-ufd_tile

# constraints before routing: the tile on its placed database, the top on its netlist
ci-early: $(LEVELS:%=ci-early-%)

ci-early-ufd_tile: ufd_tile-gpl
	$(SIGNOFF) signoff/ufd_tile.toml --early $(BUILD)/ufd_tile/gpl.odb --out $(BUILD)/ci/ufd_tile-early

ci-early-ufd_pool: ufd_pool-synth
	$(SIGNOFF) signoff/ufd_pool.toml --early $(BUILD)/ufd_pool/synth.v --out $(BUILD)/ci/ufd_pool-early

# placed tile: endpoints, constraint names, macros and supplies
ci-placed: ufd_tile-gpl
	mkdir -p $(BUILD)/ci
	LEVEL=ufd_tile BUILD=$(BUILD) ODB=$(BUILD)/ufd_tile/gpl.odb SDC=$(ufd_tile_SDC) CHECKS="sdc macros supplies" \
	  $(CHECK) -log $(BUILD)/ci/ufd_tile-placed.log flow/checks/placed.tcl
	LEVEL=ufd_tile BUILD=$(BUILD) ODB=$(BUILD)/ufd_tile/floorplan.odb CHECKS=grid \
	  $(CHECK) -log $(BUILD)/ci/ufd_tile-grid.log flow/checks/placed.tcl

# floorplan and scan targets, the top with its scan flops swapped in
ci-targets: ufd_tile-stitch ufd_pool-scan
	mkdir -p $(BUILD)/ci
	LEVEL=ufd_tile ODB=$(BUILD)/ufd_tile/stitch.odb \
	  $(CHECK) -log $(BUILD)/ci/ufd_tile-targets.log flow/checks/targets.tcl
	LEVEL=ufd_pool STAGE=floorplan ODB=$(BUILD)/ufd_pool/scan.odb TILE_ODB=$(BUILD)/ufd_tile/stitch.odb \
	  $(CHECK) -log $(BUILD)/ci/ufd_pool-targets.log flow/checks/targets.tcl

# protocol models, outside CI
model:
	model/murphi/run.sh

# sign-off of every level, the tile first
signoff: signoff-levels targets scan-shift reset-check capture-check capture-sim

signoff-levels:
	$(MAKE) signoff-ufd_tile
	$(MAKE) signoff-ufd_pool

$(LEVELS:%=signoff-%): signoff-%: %-final
	$(SIGNOFF) signoff/$*.toml

targets: $(LEVELS:%=targets-%)

targets-ufd_tile: ufd_tile-place
	LEVEL=ufd_tile ODB=$(BUILD)/ufd_tile/place.odb \
	  $(CHECK) flow/checks/targets.tcl

targets-ufd_pool: ufd_pool-place ufd_tile-place
	LEVEL=ufd_pool ODB=$(BUILD)/ufd_pool/place.odb TILE_ODB=$(BUILD)/ufd_tile/place.odb \
	  $(CHECK) flow/checks/targets.tcl

# own target checks, outside CI
# CHECK_DB is the database that they judge at each level: final, or place
# until the levels are routed. The flat checks read netlists written from it,
# and with final each level's SPEF from its sign-off run.
CHECK_DB ?= final
CHECKS = $(BUILD)/checks
STA = sta -no_init -no_splash -exit -threads $(NUM_CORES)
ifeq ($(CHECK_DB),final)
# sign-off names its parasitics by process corner
FLAT_SPEF = POOL_SPEF=$(BUILD)/signoff/ufd_pool/parasitics/$$process.spef \
  TILE_SPEF=$(BUILD)/signoff/ufd_tile/parasitics/$$process.spef
endif

.PHONY: power-sources checks checks-shares checks-floorplan checks-ir checks-netlists \
	checks-flat-timing checks-clock-phases

checks: checks-shares checks-floorplan checks-ir checks-flat-timing checks-clock-phases

# IR feed points for sign-off, from the top's bumps and its straps over u_tile_0
power-sources: ufd_pool-floorplan
	ODB=$(BUILD)/ufd_pool/floorplan.odb $(OPENROAD) flow/tcl/power_sources.tcl

checks-shares:
	mkdir -p $(CHECKS)
	status=0; for level in $(LEVELS); do \
	  LEVEL=$$level ODB=$(BUILD)/$$level/$(CHECK_DB).odb \
	    $(CHECK) -log $(CHECKS)/shares-$$level.log flow/checks/shares.tcl || status=1; \
	done; exit $$status

checks-floorplan:
	mkdir -p $(CHECKS)
	status=0; for level in $(LEVELS); do \
	  LEVEL=$$level ODB=$(BUILD)/$$level/$(CHECK_DB).odb \
	    $(CHECK) -log $(CHECKS)/floorplan-$$level.log flow/checks/floorplan.tcl || status=1; \
	done; exit $$status

# workload activity for IR in func: the bench's saturated run on the
# netlists of the databases that checks-ir reads, recorded over the window of
# its cycles_per_job figure
POWER = $(BUILD)/power
ufd_tile_POWER_ODB ?= $(BUILD)/ufd_tile/$(CHECK_DB).odb
ufd_pool_POWER_ODB ?= $(BUILD)/ufd_pool/$(CHECK_DB).odb
WORKLOAD_ACTIVITY = $(POWER)/workload.saif
WORKLOAD_BENCH = tb/power/workload.vlt tb/ufd_bench_pkg.sv tb/ufd_port_monitor.sv tb/ufd_pool_tb.sv tb/power/pool_activity.sv

.PHONY: workload-activity power-netlists
workload-activity: $(WORKLOAD_ACTIVITY)

# rewritten on every run but kept when unchanged, so that a database given
# on the command line is never older than its netlist and a rerun builds nothing
$(LEVELS:%=$(POWER)/%.v): $(POWER)/%.v: power-netlists
	mkdir -p $(POWER)
	ODB=$($*_POWER_ODB) NETLIST=$@.new $(OPENROAD) -log $(POWER)/$*-netlist.log tb/scan/write_netlist.tcl
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(POWER)/cells.v: $(POWER)/ufd_pool.v $(POWER)/ufd_tile.v tb/cells/cell_models.py
	$(CELL_MODELS) --output $@ $(POWER)/ufd_pool.v $(POWER)/ufd_tile.v

# pool_activity is bound into the bench
$(POWER)/obj/Vworkload: $(POWER)/cells.v $(POWER)/ufd_pool.v $(POWER)/ufd_tile.v $(MACRO_MODELS) $(WORKLOAD_BENCH)
	$(BIG_MEMORY) $(VERILATE) --top-module ufd_pool_tb --prefix Vworkload -Mdir $(POWER)/obj \
	  $(WORKLOAD_BENCH) $(POWER)/cells.v $(MACRO_MODELS) $(POWER)/ufd_pool.v $(POWER)/ufd_tile.v > $(POWER)/build.log

# the bench passes on these netlists first, then the recorded run stops at
# the end of the window
$(WORKLOAD_ACTIVITY): $(POWER)/obj/Vworkload tb/power/saif_window.py
	timeout 1800 $(POWER)/obj/Vworkload +test=workload > $(POWER)/bench.log; status=$$?; tail -4 $(POWER)/bench.log; exit $$status
	grep -q "^BENCH PASS" $(POWER)/bench.log
	! grep -q "BENCH FAIL" $(POWER)/bench.log
	timeout 1800 $(POWER)/obj/Vworkload +test=workload +activity=$(POWER)/workload-run.saif > $(POWER)/activity.log; \
	  status=$$?; grep -E "^(ACTIVITY|BENCH)" $(POWER)/activity.log; exit $$status
	! grep -q "BENCH FAIL" $(POWER)/activity.log
	tb/power/saif_window.py --log $(POWER)/activity.log --output $@ $(POWER)/workload-run.saif
	rm $(POWER)/workload-run.saif

# the tile first, whose power the top's run takes for each tile; func takes
# its activity from the workload and shift from the scan shift simulation
# (folder, tool, settings, and a last command in place of the exit status)
define ir-runs
mkdir -p $(1)
status=0; for mode in func shift; do for level in $(LEVELS); do \
  if [ $$mode = func ]; then \
    activity="ACTIVITY=$(WORKLOAD_ACTIVITY) SCOPE=ufd_pool_tb/dut$$( [ $$level = ufd_tile ] && echo /u_tile_0 )"; \
  else \
    activity="ACTIVITY=$(BUILD)/scan/$$level/shift/shift.saif SCOPE=$${level#ufd_}_shift_tb/dut"; \
  fi; \
  env $$activity LEVEL=$$level MODE=$$mode ODB=$(BUILD)/$$level/$(CHECK_DB).odb BUILD=$(BUILD) CHECKS=$(1) $(3) \
    $(2) -log $(1)/ir-$$level-$$mode.log flow/checks/ir.tcl || status=1; \
done; done; $(if $(4),$(4),exit $$status)
endef

checks-ir: $(WORKLOAD_ACTIVITY)
	$(call ir-runs,$(CHECKS),$(CHECK))

checks-netlists:
	mkdir -p $(CHECKS)
	for level in $(LEVELS); do \
	  NETLIST=$(CHECKS)/$$level-$(CHECK_DB).v ODB=$(BUILD)/$$level/$(CHECK_DB).odb \
	    $(OPENROAD) flow/tcl/netlist.tcl || exit 1; \
	done

# one session for each mode and corner
checks-flat-timing: checks-netlists
	status=0; for mode in func shift capture; do for corner in slow fast; do \
	  process=$$([ $$corner = slow ] && echo SS || echo FF); \
	  MODE=$$mode CORNER=$$corner $(FLAT_SPEF) \
	    POOL_NETLIST=$(CHECKS)/ufd_pool-$(CHECK_DB).v TILE_NETLIST=$(CHECKS)/ufd_tile-$(CHECK_DB).v \
	    $(STA) flow/checks/flat_timing.tcl > $(CHECKS)/flat_timing-$$mode-$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|OPEN|note) ' $(CHECKS)/flat_timing-$$mode-$$corner.log; \
	done; done; exit $$status

# shift phases in shift, link registers in func
checks-clock-phases: checks-netlists
	status=0; for mode in shift func; do for corner in slow fast; do \
	  process=$$([ $$corner = slow ] && echo SS || echo FF); \
	  MODE=$$mode CORNER=$$corner $(FLAT_SPEF) \
	    POOL_NETLIST=$(CHECKS)/ufd_pool-$(CHECK_DB).v TILE_NETLIST=$(CHECKS)/ufd_tile-$(CHECK_DB).v \
	    $(STA) flow/checks/clock_phases.tcl > $(CHECKS)/clock_phases-$$mode-$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|OPEN|note) ' $(CHECKS)/clock_phases-$$mode-$$corner.log; \
	done; done; exit $$status

# hand-off views and reports
include flow/handoff.mk
