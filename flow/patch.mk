# Functional ECO on release 1.1's routed database, included by the Makefile

# The RTL and test changes stand as patches in eco/, applied in name order to
# a copy, so that rtl/ and the stages before stay as release 1.1 built them.
# The copy is synthesized with release 1.1's settings, and the difference
# between the two netlists is applied to the routed database.
# The ECO's output stands beside the release's build folder, never in it.
PATCH ?= $(patsubst %/,%,$(dir $(BUILD)))/patch
PATCH_FILES := $(sort $(wildcard eco/*.patch))
PATCH_SRC := $(PATCH)/src
PATCH_COPIED := rtl tb model tests

.PHONY: patch-src patch-synth patch-plan patch-place patch-route patch-eco patch patch-bad-input release-views picture-patch frozen-except

$(PATCH)/hash/src: $(PATCH_FILES) $(shell find $(PATCH_COPIED) -type f -not -name '*.pyc' | LC_ALL=C sort) FORCE
	$(content_hash)
$(PATCH)/hash/synth: HASH_EXTRA = $(DONT_USE)
$(PATCH)/hash/synth: flow/config.mk constraints/func.sdc FORCE
	$(content_hash)
$(PATCH)/hash/plan: flow/patch_netlist.py flow/patch_dump.tcl flow/patch_common.tcl flow/common.tcl FORCE
	$(content_hash)
$(PATCH)/hash/place: flow/patch.tcl flow/patch_common.tcl flow/routing_layers.tcl flow/common.tcl \
                     constraints/func.sdc FORCE
	$(content_hash)
$(PATCH)/hash/route: HASH_EXTRA = $(ECO_DROUTE_END_ITER)
$(PATCH)/hash/route: flow/patch_route.tcl flow/patch_common.tcl flow/routing_layers.tcl flow/common.tcl \
                     constraints/func.sdc FORCE
	$(content_hash)
$(PATCH)/hash/eco: HASH_EXTRA = $(PATCH_ECO_DROUTE_END_ITER)
$(PATCH)/hash/eco: flow/patch_eco.tcl flow/patch_common.tcl flow/routing_layers.tcl flow/common.tcl \
                   constraints/func.sdc FORCE
	$(content_hash)
$(PATCH)/hash/final: flow/patch_final.tcl flow/patch_common.tcl flow/common.tcl \
                     constraints/func.sdc constraints/shift.sdc FORCE
	$(content_hash)
$(PATCH)/hash/gds: flow/gds.py FORCE
	$(content_hash)

# patched copy of the RTL, testbench, model and test cases
# A patch applies exactly (no fuzz) or the stage stops. The sign-off
# configuration reads the design and its bench from this copy.
patch-src: $(PATCH)/src.applied
$(PATCH)/src.applied: $(PATCH)/hash/src
	rm -rf $(PATCH_SRC) $(PATCH_SRC).new $@
	mkdir -p $(PATCH_SRC).new
	cp -r $(PATCH_COPIED) $(PATCH_SRC).new/
	@for file in $(PATCH_FILES); do \
	    echo "patch-src: $$file"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(PATCH_SRC).new -i $(abspath $$file) \
	        || { echo "patch-src: $$file does not apply"; exit 1; }; \
	done
	mv $(PATCH_SRC).new $(PATCH_SRC)
	printf '%s\n' $(PATCH_FILES) > $@

# synthesis of the patched copy, the same ORFS call as the synth stage
PATCH_ORFS_WORK := $(PATCH)/orfs
PATCH_ORFS_RESULTS := $(PATCH_ORFS_WORK)/results/asap7/daly_dmc/base
PATCH_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(abspath flow/config.mk) \
              WORK_HOME=$(abspath $(PATCH_ORFS_WORK)) \
              PLATFORM_DIR=$(abspath $(KIT)) \
              DONT_USE_CELLS="$(DONT_USE)"

patch-synth: $(PATCH)/1_synth.v
# A change of the bench alone leaves the patched RTL, and so the synthesis,
# as it was.
$(PATCH)/hash/patched_rtl: $(PATCH)/src.applied FORCE
	@cat $(PATCH_SRC)/rtl/*.v | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(PATCH)/1_synth.v: $(KIT)/config.mk $(PATCH)/hash/patched_rtl $(PATCH)/hash/synth
	rm -rf $(PATCH_ORFS_WORK)
	$(PATCH_ORFS) VERILOG_FILES="$$(ls $(abspath $(PATCH_SRC))/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" synth
	cp $(PATCH_ORFS_WORK)/reports/asap7/daly_dmc/base/synth_stat.txt $(PATCH)/1_synth_stat.txt
	cp $(PATCH_ORFS_RESULTS)/1_2_yosys.v $@
	$(PYTHON) scripts/count_slvt.py $@ || (rm -f $@; false)

# netlist patch
# Connectivity of both syntheses and of the routed database, the plan of
# edits, and the scan chains with the new flops.
PATCH_ENV := $(STAGE_ENV) PATCH_DIR=$(abspath $(PATCH)) PYTHON=$(PYTHON)
PATCH_DUMPS := old:$(BUILD)/1_synth.v new:$(PATCH)/1_synth.v start:$(BUILD)/6_final.odb

patch-plan: $(PATCH)/patch_plan.txt
$(PATCH)/patch_plan.txt: $(BUILD)/1_synth.v $(PATCH)/1_synth.v $(BUILD)/6_final.odb $(BUILD)/scan_chains.txt $(PATCH)/hash/plan
	@mkdir -p $(PATCH)/dump
	@for side in $(PATCH_DUMPS); do \
	    name=$${side%%:*}; source=$${side#*:}; \
	    $(STAGE_ENV) DUMP_SOURCE=$(CURDIR)/$$source DUMP_OUT=$(abspath $(PATCH))/dump/$$name.txt \
	        $(OPENROAD) flow/patch_dump.tcl > $(PATCH)/dump/$$name.log 2>&1 \
	        || { tail -5 $(PATCH)/dump/$$name.log; exit 1; }; \
	    tail -1 $(PATCH)/dump/$$name.log; \
	done
	$(STAGE_ENV) $(PYTHON) flow/patch_netlist.py plan $(PATCH)/dump/old.txt $(PATCH)/dump/new.txt \
	    $(PATCH)/dump/start.txt $(BUILD)/scan_chains.txt $(PATCH)

# placement, repair and global route of the patch
patch-place: $(PATCH)/7_1_patch.odb
$(PATCH)/7_1_patch.odb: $(PATCH)/patch_plan.txt $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(PATCH)/hash/place
	$(PATCH_ENV) $(OPENROAD) flow/patch.tcl 2>&1 | tee $(PATCH)/7_1_patch.log; \
	    test $${PIPESTATUS[0]} -eq 0 || (rm -f $@; false)
	$(PYTHON) scripts/count_slvt.py $@

# detailed route of the whole patched block, up to three repair rounds, then fill,
# the final database, netlists, parasitics and GDS
patch-route: $(PATCH)/7_2_route.odb
$(PATCH)/7_2_route.odb: $(PATCH)/7_1_patch.odb $(PATCH)/hash/route
	$(PATCH_ENV) $(ROUTE_OPENROAD) flow/patch_route.tcl 2>&1 | tee $(PATCH)/7_2_route.log; \
	    test $${PIPESTATUS[0]} -eq 0 || (rm -f $@; false)
	$(PYTHON) scripts/count_slvt.py $@
# The repair rounds bound the router's iterations, as each one takes about
# two minutes and a route in a new session cleared markers that the router
# no longer reduced in release 1.1's rounds. In run 29 the first two rounds
# reached 0 in 15 and 14 iterations.
PATCH_ECO_DROUTE_END_ITER ?= 20
PATCH_ECO_ENV = $(PATCH_ENV) ECO_DROUTE_END_ITER=$(PATCH_ECO_DROUTE_END_ITER)
patch-eco: $(PATCH)/7_5_eco.odb
$(PATCH)/7_3_eco.odb: $(PATCH)/7_2_route.odb $(PATCH)/hash/eco
	$(PATCH_ECO_ENV) PATCH_ECO_ROUND=1 $(ROUTE_OPENROAD) flow/patch_eco.tcl 2>&1 | tee $(PATCH)/7_3_eco.log; \
	    test $${PIPESTATUS[0]} -eq 0 || (rm -f $@; false)
	$(PYTHON) scripts/count_slvt.py $@
$(PATCH)/7_4_eco.odb: $(PATCH)/7_3_eco.odb $(PATCH)/hash/eco
	$(PATCH_ECO_ENV) PATCH_ECO_ROUND=2 $(ROUTE_OPENROAD) flow/patch_eco.tcl 2>&1 | tee $(PATCH)/7_4_eco.log; \
	    test $${PIPESTATUS[0]} -eq 0 || (rm -f $@; false)
	$(PYTHON) scripts/count_slvt.py $@
$(PATCH)/7_5_eco.odb: $(PATCH)/7_4_eco.odb $(PATCH)/hash/eco
	$(PATCH_ECO_ENV) PATCH_ECO_ROUND=3 $(ROUTE_OPENROAD) flow/patch_eco.tcl 2>&1 | tee $(PATCH)/7_5_eco.log; \
	    test $${PIPESTATUS[0]} -eq 0 || (rm -f $@; false)
	$(PYTHON) scripts/count_slvt.py $@
patch: $(PATCH)/7_final.gds
$(PATCH)/7_final.odb: $(PATCH)/7_5_eco.odb $(PATCH)/hash/final
	$(PATCH_ENV) $(OPENROAD) flow/patch_final.tcl 2>&1 | tee $(PATCH)/7_final.log; \
	    test $${PIPESTATUS[0]} -eq 0 || (rm -f $@; false)
	$(PYTHON) scripts/count_slvt.py $@ $(PATCH)/7_final.v
$(PATCH)/7_final.gds: $(PATCH)/7_final.odb $(KIT)/config.mk $(PATCH)/hash/gds
	klayout -zz -r flow/gds.py -rd layout=$(abspath $(PATCH)/7_final.def) -rd stream=$(abspath $@) \
	    -rd kit=$(abspath $(KIT)) 2>&1 | tee $(PATCH)/7_gds.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/count_slvt.py $@ || (rm -f $@; false)

# The stage must refuse a patch that adds a top-level port, with one plain
# line, before it edits any database.
PATCH_BAD := $(PATCH)_bad_input
patch-bad-input: $(BUILD)/1_synth.v $(BUILD)/6_final.odb $(BUILD)/scan_chains.txt $(KIT)/config.mk
	rm -rf $(PATCH_BAD)
	if $(MAKE) --no-print-directory $(addprefix -f ,$(MAKEFILE_LIST)) PATCH=$(PATCH_BAD) \
	    PATCH_FILES="$(PATCH_FILES) tests/cases/patch_new_port.patch" $(PATCH_BAD)/7_1_patch.odb \
	    > $(PATCH_BAD).log 2>&1; then \
	    echo "patch-bad-input: the stage took a patch that adds a top-level port"; false; fi
	grep '^patch: ' $(PATCH_BAD).log
	grep -q '^patch: top-level ports differ: new reset_done, removed none$$' $(PATCH_BAD).log
	test ! -e $(PATCH_BAD)/7_1_patch.odb

# hand-off views of the patched block
# The view rules read a routed block under the flow's names, so the release
# folder holds links to the ECO's final files under those names.
RELEASE := $(patsubst %/,%,$(dir $(BUILD)))/release
release-views: $(PATCH)/7_final.gds
	mkdir -p $(RELEASE)
	for name in 7_final.odb 7_final.def 7_final.v 7_final_physical.v 7_final.spef 7_final.gds; do \
	    ln -sfn $(abspath $(PATCH))/$$name $(RELEASE)/6_$${name#7_}; \
	done
	$(MAKE) --no-print-directory VIEW_BUILD=$(RELEASE) views readback-bad-arc

# layout picture of the patched block, the ECO's cells in red
picture-patch: runs/routed_1_2.png
runs/routed_1_2.png: $(PATCH)/7_final.gds $(PATCH)/7_patch_cells.txt flow/routed_image.py
	klayout -zz -r flow/routed_image.py -rd stream=$(abspath $<) -rd cells=$(abspath $(PATCH)/7_patch_cells.txt) \
	    -rd picture=$(abspath $@)
$(PATCH)/7_patch_cells.txt $(PATCH)/7_frozen_except.txt: $(PATCH)/7_final.odb
	@test -f $@ || (echo "$@ comes with $<, which must be removed to write both again"; false)

# the [frozen] table of the sign-off configuration, committed
frozen-except: $(PATCH)/7_frozen_except.txt $(BUILD)/6_final.odb $(PATCH)/7_final.odb flow/patch_except.py
	$(PYTHON) flow/patch_except.py $< $(BUILD)/6_final.def $(PATCH)/7_final.def signoff/daly_dmc_frozen.toml
