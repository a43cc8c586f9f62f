# daly_dmc build: restricted kit, synthesis and the layout stages

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= /usr/bin/python3
OPENROAD ?= openroad -no_init -no_splash -threads $(NUM_CORES) -exit

BUILD ?= build/daly_dmc
KIT ?= build/kit
ASAP7 := $(FLOW_HOME)/platforms/asap7

RTL ?= $(sort $(wildcard rtl/*.v))

# The platform sets its own list, which a command-line value replaces, so
# the platform's entries are repeated here. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export FLOW_HOME NUM_CORES

.PHONY: all kit synth floorplan grid place place-global scan cts global-route picture check-floorplan slvt model \
        signoff-ci signoff clean FORCE
all: place

# Content hashes of each stage's committed inputs. A stamp is rewritten only
# when its hash changes, so editing a file without changing it redoes nothing.
define content_hash
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^); echo '$(HASH_EXTRA)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The kit is shared by every build folder, so its stamp lives beside it.
$(KIT).hash: scripts/make_kit.sh $(KIT).listing FORCE
	$(content_hash)
$(KIT).listing: FORCE
	@mkdir -p $(@D)
	@find $(ASAP7) -type f -printf '%P %s %T@\n' | sort > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/hash/rtl: $(RTL) FORCE
	$(content_hash)
$(BUILD)/hash/synth: HASH_EXTRA = $(DONT_USE)
$(BUILD)/hash/synth: flow/config.mk constraints/func.sdc FORCE
	$(content_hash)
$(BUILD)/hash/floorplan: flow/floorplan.tcl flow/common.tcl constraints/func.sdc FORCE
	$(content_hash)
$(BUILD)/hash/grid: flow/grid.tcl flow/common.tcl FORCE
	$(content_hash)
$(BUILD)/hash/place: flow/place.tcl flow/scan_swap.tcl flow/common.tcl constraints/func.sdc FORCE
	$(content_hash)
$(BUILD)/hash/scan: flow/scan_stitch.tcl flow/common.tcl constraints/func.sdc FORCE
	$(content_hash)
$(BUILD)/hash/cts: flow/cts.tcl flow/common.tcl constraints/func.sdc FORCE
	$(content_hash)
$(BUILD)/hash/global-route: flow/global_route.tcl flow/common.tcl constraints/func.sdc FORCE
	$(content_hash)

# restricted kit
kit: $(KIT)/config.mk
# The copy keeps the platform's file times, so the stamp takes the hash's.
$(KIT)/config.mk: $(KIT).hash
	scripts/make_kit.sh $(ASAP7) $(KIT)
	touch -r $(KIT).hash $@

# synthesis, ORFS through 1_synth
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/daly_dmc/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(abspath flow/config.mk) \
        WORK_HOME=$(abspath $(ORFS_WORK)) \
        PLATFORM_DIR=$(abspath $(KIT)) \
        VERILOG_FILES="$(abspath $(RTL))" \
        DONT_USE_CELLS="$(DONT_USE)"

synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(KIT)/config.mk $(BUILD)/hash/rtl $(BUILD)/hash/synth
	rm -rf $(ORFS_WORK)
	$(ORFS) synth
	cp $(ORFS_WORK)/reports/asap7/daly_dmc/base/synth_stat.txt $(BUILD)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(PYTHON) scripts/count_slvt.py $@ || (rm -f $@; false)

# layout stages, each saving its database
STAGE_ENV := PROJECT_DIR=$(CURDIR) BUILD_DIR=$(abspath $(BUILD)) KIT_DIR=$(abspath $(KIT)) \
             DONT_USE="$(DONT_USE)"

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/hash/floorplan
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/count_slvt.py $@

grid: $(BUILD)/3_grid.odb
$(BUILD)/3_grid.odb: $(BUILD)/2_floorplan.odb $(BUILD)/hash/grid
	$(STAGE_ENV) $(OPENROAD) flow/grid.tcl 2>&1 | tee $(BUILD)/3_grid.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/count_slvt.py $@

place-global: $(BUILD)/4_1_global_place.odb
$(BUILD)/4_1_global_place.odb: $(BUILD)/3_grid.odb $(BUILD)/hash/place
	$(STAGE_ENV) PLACE_STEP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/4_1_global_place.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/count_slvt.py $@

place: $(BUILD)/4_place.odb
$(BUILD)/4_place.odb: $(BUILD)/4_1_global_place.odb
	$(STAGE_ENV) PLACE_STEP=detail $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/4_place.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/count_slvt.py $@

# scan chains, clock tree and global route, outside CI for now
scan: $(BUILD)/4_scan.odb
$(BUILD)/4_scan.odb: $(BUILD)/4_place.odb $(BUILD)/hash/scan
	$(STAGE_ENV) $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/4_scan.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/count_slvt.py $@

cts: $(BUILD)/5_cts.odb
$(BUILD)/5_cts.odb: $(BUILD)/4_scan.odb $(BUILD)/hash/cts
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/5_cts.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/count_slvt.py $@

global-route: $(BUILD)/6_1_global_route.odb
$(BUILD)/6_1_global_route.odb: $(BUILD)/5_cts.odb $(BUILD)/hash/global-route
	$(STAGE_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/6_1_global_route.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/count_slvt.py $@

# layout picture for the README
picture: runs/placed.png
runs/placed.png: $(BUILD)/4_place.odb flow/layout_image.py
	@mkdir -p runs
	klayout -zz -r flow/layout_image.py -rd layout=$(abspath $(BUILD)/4_place.def) \
	    -rd picture=$(abspath $@) -rd kit=$(abspath $(KIT))

check-floorplan: $(BUILD)/4_1_global_place.odb
	PLACED_ODB=$(abspath $<) $(OPENROAD) scripts/check_floorplan.tcl

# SLVT count on every netlist, database and GDS built so far
slvt:
	$(PYTHON) scripts/count_slvt.py $(wildcard $(BUILD)/1_synth.v $(BUILD)/*.odb $(BUILD)/*.gds)

# Murphi models, outside CI
MODELS := $(wildcard murphi/*.m)
model: $(patsubst murphi/%.m,$(BUILD)/model/%.log,$(MODELS))
$(BUILD)/model/%.log: murphi/%.m
	@mkdir -p $(@D)
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	rumur --threads $(NUM_CORES) --output $(BUILD)/model/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(BUILD)/model/$* $(BUILD)/model/$*.c -lpthread
	timeout 300 $(BUILD)/model/$* > $@.tmp 2>&1; status=$$?; cat $@.tmp; test $$status -eq 0
	mv $@.tmp $@

# what CI runs on every landing
SIGNOFF := signoff run signoff/daly_dmc.toml -D build=$(BUILD)
signoff-ci: $(BUILD)/4_1_global_place.odb
	$(SIGNOFF) --only lock,design,bench,mutants
	$(SIGNOFF) --early $(BUILD)/4_1_global_place.odb
	PLACED_ODB=$(abspath $(BUILD)/4_1_global_place.odb) $(OPENROAD) scripts/check_floorplan.tcl

# The full run needs every stage to GDS. Until the routing and GDS stages
# exist it stops after the clock tree rather than judge a partial layout.
FINAL_STAGES := $(BUILD)/6_route.odb $(BUILD)/6_final.gds
signoff: cts
	@for stage in $(FINAL_STAGES); do \
	    if [ ! -f $$stage ]; then echo "signoff: $$stage has no stage to build it yet" >&2; missing=1; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "signoff: FAILED, the flow ends at the clock tree" >&2; exit 1; fi
	$(SIGNOFF)

clean:
	rm -rf $(BUILD)

FORCE:
