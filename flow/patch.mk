# Functional ECO on release 1.1's routed database, included by the Makefile

# The RTL changes stand as patches in eco/, applied in name order to a copy
# of rtl/, so that rtl/ and the stages before stay as release 1.1 built them.
# The copy is synthesized with release 1.1's settings, and the difference
# between the two netlists is applied to the routed database.
# The ECO's output stands beside the release's build folder, never in it.
PATCH ?= $(patsubst %/,%,$(dir $(BUILD)))/patch
PATCH_FILES := $(sort $(wildcard eco/*.patch))

.PHONY: patch-rtl patch-synth patch-plan patch-place patch patch-bad-input

$(PATCH)/hash/rtl: $(RTL) $(PATCH_FILES) FORCE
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
                     constraints/func.sdc constraints/shift.sdc FORCE
	$(content_hash)
$(PATCH)/hash/gds: flow/gds.py FORCE
	$(content_hash)

# patched copy of the RTL
# A patch applies exactly (no fuzz) or the stage stops.
patch-rtl: $(PATCH)/rtl.applied
$(PATCH)/rtl.applied: $(PATCH)/hash/rtl
	rm -rf $(PATCH)/rtl $(PATCH)/rtl.new $@
	mkdir -p $(PATCH)/rtl.new/rtl
	cp rtl/*.v $(PATCH)/rtl.new/rtl/
	@for file in $(PATCH_FILES); do \
	    echo "patch-rtl: $$file"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(PATCH)/rtl.new -i $(abspath $$file) \
	        || { echo "patch-rtl: $$file does not apply to rtl/"; exit 1; }; \
	done
	mv $(PATCH)/rtl.new/rtl $(PATCH)/rtl
	rmdir $(PATCH)/rtl.new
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
$(PATCH)/1_synth.v: $(KIT)/config.mk $(PATCH)/rtl.applied $(PATCH)/hash/synth
	rm -rf $(PATCH_ORFS_WORK)
	$(PATCH_ORFS) VERILOG_FILES="$$(ls $(abspath $(PATCH))/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" synth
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

# detailed route, fill, the final database, netlists, parasitics and GDS
patch: $(PATCH)/7_final.gds
$(PATCH)/7_final.odb: $(PATCH)/7_1_patch.odb $(PATCH)/hash/route
	$(PATCH_ENV) $(ROUTE_OPENROAD) flow/patch_route.tcl 2>&1 | tee $(PATCH)/7_final.log; \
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
