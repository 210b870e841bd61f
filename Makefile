include flow/flow.mk

SIGNOFF_CORES ?= 4
SIGNOFF = signoff run -j $(SIGNOFF_CORES)
CHECK = $(OPENROAD)

.PHONY: ci ci-bench ci-early ci-placed ci-targets model signoff signoff-levels targets \
	$(LEVELS:%=ci-bench-%) $(LEVELS:%=ci-early-%) $(LEVELS:%=signoff-%) $(LEVELS:%=targets-%)

ci: ci-bench ci-early ci-placed ci-targets

# configuration and bench
ci-bench: $(LEVELS:%=ci-bench-%)

$(LEVELS:%=ci-bench-%): ci-bench-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,mutants --out $(BUILD)/ci/$*-bench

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

# floorplan and scan targets
ci-targets: ufd_tile-gpl ufd_pool-floorplan
	mkdir -p $(BUILD)/ci
	LEVEL=ufd_tile ODB=$(BUILD)/ufd_tile/gpl.odb \
	  $(CHECK) -log $(BUILD)/ci/ufd_tile-targets.log flow/checks/targets.tcl
	LEVEL=ufd_pool STAGE=floorplan ODB=$(BUILD)/ufd_pool/floorplan.odb TILE_ODB=$(BUILD)/ufd_tile/gpl.odb \
	  $(CHECK) -log $(BUILD)/ci/ufd_pool-targets.log flow/checks/targets.tcl

# protocol models, outside CI
model:
	model/murphi/run.sh

# sign-off of every level, the tile first
signoff: signoff-levels targets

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
