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
$(BUILD)/hash/floorplan: HASH_EXTRA = $(OUTLINE)
$(BUILD)/hash/floorplan: flow/floorplan.tcl flow/common.tcl constraints/func.sdc FORCE
	$(content_hash)
$(BUILD)/hash/grid: flow/grid.tcl flow/common.tcl FORCE
	$(content_hash)
$(BUILD)/hash/place: flow/place.tcl flow/scan_swap.tcl flow/common.tcl constraints/func.sdc FORCE
	$(content_hash)
$(BUILD)/hash/scan: flow/scan_stitch.tcl flow/common.tcl constraints/func.sdc FORCE
	$(content_hash)
$(BUILD)/hash/cts: HASH_EXTRA = $(PORT_BALANCE)
$(BUILD)/hash/cts: flow/cts.tcl flow/clock_arrival.tcl flow/common.tcl constraints/func.sdc FORCE
	$(content_hash)
$(BUILD)/hash/global-route: flow/global_route.tcl flow/routing_layers.tcl flow/common.tcl constraints/func.sdc FORCE
	$(content_hash)
$(BUILD)/hash/detail-route: HASH_EXTRA = $(DROUTE_END_ITER)
$(BUILD)/hash/detail-route: flow/detail_route.tcl flow/common.tcl constraints/func.sdc FORCE
	$(content_hash)
$(BUILD)/hash/eco: HASH_EXTRA = $(ECO_DROUTE_END_ITER)
$(BUILD)/hash/eco: flow/eco.tcl flow/eco_balance.tcl flow/clock_arrival.tcl flow/routing_layers.tcl flow/common.tcl constraints/func.sdc FORCE
	$(content_hash)
$(BUILD)/hash/final: flow/final.tcl flow/common.tcl constraints/func.sdc constraints/shift.sdc FORCE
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
# The detailed router runs to its own end. DROUTE_END_ITER and
# ECO_DROUTE_END_ITER bound it for an experiment (the last iteration,
# counted from 0). The routing stages may take more threads than the
# others, since they take most of the time.
DROUTE_END_ITER ?=
ECO_DROUTE_END_ITER ?=
ROUTE_CORES ?= $(NUM_CORES)
# The clock tree balances the client input groups at FF and SS (both) or
# at FF alone (fast, as run 19 did).
PORT_BALANCE ?= both
# The core is sized for 52% of the synthesized netlist (netlist), or is the
# outline fixed at RTL freeze, which release 1.0 was built on (frozen).
OUTLINE ?= netlist

ROUTE_OPENROAD := openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit
STAGE_ENV := PROJECT_DIR=$(CURDIR) BUILD_DIR=$(abspath $(BUILD)) KIT_DIR=$(abspath $(KIT)) \
             DONT_USE="$(DONT_USE)" DROUTE_END_ITER=$(DROUTE_END_ITER) \
             ECO_DROUTE_END_ITER=$(ECO_DROUTE_END_ITER) PORT_BALANCE=$(PORT_BALANCE) \
             OUTLINE=$(OUTLINE)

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

# routing, ECO and the final database
# The routing stages write their database before the extraction at their
# end, so a failed stage removes it to be run again.
.PHONY: detail-route eco final
global-route: $(BUILD)/6_1_global_route.odb
$(BUILD)/6_1_global_route.odb: $(BUILD)/5_cts.odb $(BUILD)/hash/global-route
	$(STAGE_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/6_1_global_route.log; \
	    test $${PIPESTATUS[0]} -eq 0 || (rm -f $@; false)
	$(PYTHON) scripts/count_slvt.py $@

detail-route: $(BUILD)/6_2_detail_route.odb
$(BUILD)/6_2_detail_route.odb: $(BUILD)/6_1_global_route.odb $(BUILD)/hash/detail-route
	$(STAGE_ENV) $(ROUTE_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/6_2_detail_route.log; \
	    test $${PIPESTATUS[0]} -eq 0 || (rm -f $@; false)
	$(PYTHON) scripts/count_slvt.py $@

# The ECO runs in two rounds, the second from the first one's route and
# extraction.
eco: $(BUILD)/6_4_eco.odb
$(BUILD)/6_3_eco.odb: $(BUILD)/6_2_detail_route.odb $(BUILD)/hash/eco
	$(STAGE_ENV) ECO_ROUND=1 $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/6_3_eco.log; \
	    test $${PIPESTATUS[0]} -eq 0 || (rm -f $@; false)
	$(PYTHON) scripts/count_slvt.py $@
$(BUILD)/6_4_eco.odb: $(BUILD)/6_3_eco.odb $(BUILD)/hash/eco
	$(STAGE_ENV) ECO_ROUND=2 $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/6_4_eco.log; \
	    test $${PIPESTATUS[0]} -eq 0 || (rm -f $@; false)
	$(PYTHON) scripts/count_slvt.py $@

final: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(BUILD)/6_4_eco.odb $(BUILD)/hash/final
	$(STAGE_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/6_final.log; \
	    test $${PIPESTATUS[0]} -eq 0 || (rm -f $@; false)
	$(PYTHON) scripts/count_slvt.py $@ $(BUILD)/6_final.v

# hand-off views: GDS, abstract LEF, timing models, netlists, SPEF and SDC
# Each corner's models come from a session of their own, which at SS also
# writes the LEF. The read-back holds the LEF and each corner's models in a
# wrapper against the flat block at that corner, and fails on a port that
# differs by more than 5 ps. The kit has one set of extraction rules, so
# one SPEF serves both corners.
.PHONY: views readback-bad-arc picture-routed
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS FF
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/daly_dmc_$(corner).lib)
VIEW_MIN_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/daly_dmc_$(corner)_min.lib)
VIEW_SDCS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(BUILD)/daly_dmc_$(mode)_$(corner).sdc))
READBACK := $(BUILD)/readback
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(READBACK)/flat_$(corner).txt)

views: $(BUILD)/6_final.gds $(BUILD)/daly_dmc.lef $(VIEW_LIBS) $(VIEW_MIN_LIBS) $(VIEW_SDCS) \
       $(foreach corner,$(VIEW_CORNERS),$(READBACK)/readback_$(corner).txt)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $(VIEWS)/daly_dmc.gds
	cp $(BUILD)/6_final.v $(VIEWS)/daly_dmc.v
	cp $(BUILD)/6_final_physical.v $(VIEWS)/daly_dmc_physical.v
	cp $(BUILD)/6_final.spef $(VIEWS)/daly_dmc.spef
	cp $(BUILD)/daly_dmc.lef $(VIEW_LIBS) $(VIEW_MIN_LIBS) $(VIEW_SDCS) constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	cp $(foreach corner,$(VIEW_CORNERS),$(READBACK)/readback_$(corner).txt) $(VIEWS)/
	printf '%s\n' \
	    "daly_dmc hand-off views, from $(abspath $(BUILD))/6_final.odb" \
	    "" \
	    "daly_dmc.gds         routed block" \
	    "daly_dmc.lef         abstract: signal pins, VDD and VSS on the M9 straps, M1 to M7 and the M8 straps obstructed" \
	    "daly_dmc_SS.lib      timing model at SS, 0.63 V, 100 C, late (read_liberty -max)" \
	    "daly_dmc_SS_min.lib  timing model at SS, early (read_liberty -min)" \
	    "daly_dmc_FF.lib      timing model at FF, 0.77 V, 0 C, late" \
	    "daly_dmc_FF_min.lib  timing model at FF, early" \
	    "daly_dmc.v           netlist without taps and fill" \
	    "daly_dmc_physical.v  netlist with taps, fill and supply pins" \
	    "daly_dmc.spef        parasitics for SS and FF alike: the kit has one set of extraction rules (rcx_patterns.rules)" \
	    "func.sdc, shift.sdc  functional and scan shift mode as signed off, both sourcing the sign-off tool's sdc.tcl" \
	    "daly_dmc_MODE_CORNER.sdc  the same with the port budgets resolved at SS or FF (write_sdc)" \
	    "readback_*.txt       LEF and models against the flat block, per port, at SS and FF" \
	    > $(VIEWS)/README

$(VIEW_LIBS): $(BUILD)/daly_dmc_%.lib: $(BUILD)/6_final.odb flow/views.tcl constraints/func.sdc
	$(STAGE_ENV) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_$*.log; test $${PIPESTATUS[0]} -eq 0
$(VIEW_SDCS): $(BUILD)/daly_dmc_%.sdc: $(BUILD)/6_final.odb flow/views_sdc.tcl constraints/func.sdc constraints/shift.sdc
	$(STAGE_ENV) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(BUILD)/views_sdc_$*.log; test $${PIPESTATUS[0]} -eq 0
$(VIEW_MIN_LIBS): $(BUILD)/daly_dmc_%_min.lib: $(BUILD)/daly_dmc_%.lib
	@test -f $@ || (echo "$@ comes with $<, which must be removed to write both again"; false)
$(BUILD)/daly_dmc.lef: $(BUILD)/daly_dmc_SS.lib
	@test -f $@ || (echo "$@ comes with $<, which must be removed to write both again"; false)

$(READBACK)/flat_%.txt: $(BUILD)/6_final.odb scripts/view_readback.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(STAGE_ENV) VIEW_CORNER=$* READBACK_SIDE=flat $(OPENROAD) scripts/view_readback.tcl 2>&1 | tee $(READBACK)/flat_$*.log; \
	    test $${PIPESTATUS[0]} -eq 0
# A failed read-back leaves its table in the log only, so make runs it again.
$(READBACK)/readback_%.txt: $(READBACK)/flat_%.txt $(BUILD)/daly_dmc_%.lib $(BUILD)/daly_dmc_%_min.lib $(BUILD)/daly_dmc.lef
	$(STAGE_ENV) VIEW_CORNER=$* READBACK_SIDE=model $(OPENROAD) scripts/view_readback.tcl 2>&1 | tee $(READBACK)/readback_$*.log; \
	    test $${PIPESTATUS[0]} -eq 0 || (rm -f $@; false)

# The read-back must fail on a model with one setup value changed, on that
# port alone.
BAD_ARC := $(READBACK)/bad_arc_SS
readback-bad-arc: $(READBACK)/flat_SS.txt $(BUILD)/daly_dmc_SS.lib $(BUILD)/daly_dmc_SS_min.lib $(BUILD)/daly_dmc.lef
	sed -f tests/cases/slow_setup_arc.sed $(BUILD)/daly_dmc_SS.lib > $(BAD_ARC).lib
	! cmp -s $(BUILD)/daly_dmc_SS.lib $(BAD_ARC).lib
	if $(STAGE_ENV) VIEW_CORNER=SS READBACK_SIDE=model READBACK_LIB=$(abspath $(BAD_ARC).lib) \
	    READBACK_TABLE=$(abspath $(BAD_ARC).txt) $(OPENROAD) scripts/view_readback.tcl > $(BAD_ARC).log 2>&1; then \
	    echo "readback-bad-arc: the read-back passed the changed model"; false; fi
	grep -B1 -A3 '^readback SS:' $(BAD_ARC).txt
	grep -q '^readback: cpl_valid: setup differs$$' $(BAD_ARC).txt
	test $$(grep -c '^readback: ' $(BAD_ARC).txt) -eq 1
	grep -q '^READBACK FAIL$$' $(BAD_ARC).txt

# pin table of the integration notes, from the placed database
.PHONY: pin-table
pin-table: $(BUILD)/4_1_global_place.odb scripts/pin_table.tcl
	PIN_ODB=$(abspath $<) PIN_TABLE=$(abspath doc/pin_table.rst) $(OPENROAD) scripts/pin_table.tcl

# layout picture of the routed block for the README
picture-routed: runs/routed.png
runs/routed.png: $(BUILD)/6_final.gds flow/routed_image.py
	klayout -zz -r flow/routed_image.py -rd stream=$(abspath $<) -rd picture=$(abspath $@)

# layout picture for the README
picture: runs/placed.png
runs/placed.png: $(BUILD)/4_place.odb flow/layout_image.py
	@mkdir -p runs
	klayout -zz -r flow/layout_image.py -rd layout=$(abspath $(BUILD)/4_place.def) \
	    -rd picture=$(abspath $@) -rd kit=$(abspath $(KIT))

check-floorplan: $(BUILD)/4_1_global_place.odb
	PLACED_ODB=$(abspath $<) $(OPENROAD) scripts/check_floorplan.tcl

# cells by class and hold buffers by endpoint group, on one stage's database
CLASS_STAGE ?= 6_final
.PHONY: cell-classes
cell-classes: $(BUILD)/$(CLASS_STAGE).odb
	CLASS_ODB=$(abspath $<) $(OPENROAD) scripts/cell_classes.tcl 2>&1 | tee $(BUILD)/$(CLASS_STAGE)_classes.log; \
	    test $${PIPESTATUS[0]} -eq 0

# horizontal route demand per 1 um column, by net class, against the tracks
.PHONY: route-cut
route-cut: $(BUILD)/6_1_global_route.odb
	$(STAGE_ENV) CUT_ODB=$(abspath $<) $(OPENROAD) scripts/route_cut.tcl 2>&1 | tee $(BUILD)/6_1_route_cut.log; \
	    test $${PIPESTATUS[0]} -eq 0

# SLVT count on every netlist, database and GDS built so far
slvt:
	$(PYTHON) scripts/count_slvt.py $(wildcard $(BUILD)/1_synth.v $(BUILD)/*.odb $(BUILD)/*.gds)

# Mutant 24 of the sign-off draw is equivalent: a REFab issues only while
# the refresh count is zero. The proof must pass, and fail on a copy of
# cmd_gen whose REFab does not wait for the count (exit 1, a counterexample).
.PHONY: prove-refab
prove-refab:
	tests/formal/refab_count.sh $(BUILD)/formal/refab
	tests/formal/refab_count.sh $(BUILD)/formal/refab_bad tests/cases/refab_without_count.sed; \
	    status=$$?; test $$status -eq 1 || (echo "prove-refab: the bad input gave $$status, not a counterexample"; false)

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

# GDS, own checks and the full sign-off run
.PHONY: gds own-checks signoff
$(BUILD)/hash/gds: flow/gds.py FORCE
	$(content_hash)

# The final stage writes the DEF with the routed database.
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(KIT)/config.mk $(BUILD)/hash/gds
	klayout -zz -r flow/gds.py -rd layout=$(abspath $(BUILD)/6_final.def) -rd stream=$(abspath $@) \
	    -rd kit=$(abspath $(KIT)) 2>&1 | tee $(BUILD)/6_gds.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/count_slvt.py $@ || (rm -f $@; false)

own-checks: $(BUILD)/6_final.gds
	scripts/own_checks.sh $(BUILD)

# An OPEN verdict, with every miss listed in signoff/pending, is not a make
# failure. The own checks run whatever the verdict, and count SLVT cells in
# the routed netlist that signoff wrote.
SIGNOFF_CORES ?= 4
signoff: $(BUILD)/6_final.gds
	$(SIGNOFF) -j $(SIGNOFF_CORES) --record; verdict=$$?; \
	scripts/own_checks.sh $(BUILD) build/signoff/daly_dmc/layout/final.v; own=$$?; \
	test $$verdict -eq 0 -a $$own -eq 0

# Scan shift through every chain, and the four-state reset check, on the
# netlist of a layout database (the routed one at sign-off)
.PHONY: scan-sim xcheck reset-skew
SCAN_ODB ?= $(BUILD)/6_final.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
XCHECK_RTL ?= $(RTL)
SIM := $(BUILD)/sim
SIM_MACROS := tb/macros/fakeregfile_32x46.v tb/macros/fakeram7_256x32.v
SIM_CELLS := $(SIM)/cells.v tests/scan/ICGx1_ASAP7_75t_R.v tests/scan/ICGx4_ASAP7_75t_R.v

$(SIM)/cells.v: $(KIT)/config.mk
	@mkdir -p $(@D)
	yosys -q -p "$$(for lib in $(KIT)/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_*; do echo "read_liberty -ignore_miss_func $$lib;"; done) write_verilog -noattr $@"

# Written again on every run, so that it always comes from SCAN_ODB.
$(SIM)/daly_dmc.v: $(SCAN_ODB) FORCE
	@mkdir -p $(@D)
	LAYOUT_ODB=$(abspath $<) NETLIST=$(abspath $@) $(OPENROAD) tests/scan/write_netlist.tcl

# The simulation runs in well under a second, so its C++ is built without
# optimisation, which saves minutes of compile time.
scan-sim: $(SIM)/daly_dmc.v $(SIM)/cells.v
	@flops=$$(grep -c '^ SDF' $<); chained=$$(awk '!/^#/ {sum += $$2} END {print sum + 0}' $(SCAN_CHAINS)); \
	echo "scan-sim: $$flops scan flops in the netlist, $$chained on chains"; test "$$flops" -eq "$$chained"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_tb --Mdir $(SIM)/scan \
	    -o scan_shift $(SIM_CELLS) $(SIM_MACROS) $< tests/scan/scan_shift_tb.v > $(SIM)/scan_build.log 2>&1 \
	    || (tail -20 $(SIM)/scan_build.log; false)
	$(SIM)/scan/scan_shift $$(awk '!/^#/ {printf "+length%d=%d +inverting%d=%d ", $$1, $$2, $$1, $$3}' $(SCAN_CHAINS)) \
	    | tee $(SIM)/scan_shift.log
	grep -q '^SCAN PASS' $(SIM)/scan_shift.log

xcheck: $(SIM)/daly_dmc.v $(SIM)/cells.v
	iverilog -g2005 -s xcheck_tb -o $(SIM)/xcheck_rtl.vvp tests/scan/ICGx1_ASAP7_75t_R.v $(SIM_MACROS) \
	    $(XCHECK_RTL) tests/xcheck/xcheck_tb.v
	vvp -n $(SIM)/xcheck_rtl.vvp +ram_unknown | tee $(SIM)/xcheck_rtl.log
	iverilog -g2005 -s xcheck_tb -o $(SIM)/xcheck_netlist.vvp $(SIM_CELLS) $(SIM_MACROS) $< tests/xcheck/xcheck_tb.v
	vvp -n $(SIM)/xcheck_netlist.vvp +ram_unknown | tee $(SIM)/xcheck_netlist.log
	grep -q '^XCHECK PASS' $(SIM)/xcheck_rtl.log
	grep -q '^XCHECK PASS' $(SIM)/xcheck_netlist.log

# Reset skew on RTL: each register group of a copy whose synchronized resets
# come 50 ps late, at a clk edge 20 ps after rst_n or an apb_pclk edge 20 ps
# after apb_presetn
SKEW_CASES := read:none read:dfi read:act2 write:none write:request

reset-skew:
	@mkdir -p $(SIM)
	iverilog -g2005 -s reset_skew_tb -o $(SIM)/reset_skew.vvp tests/scan/ICGx1_ASAP7_75t_R.v $(SIM_MACROS) \
	    $(RTL) tests/reset/reset_skew_tb.v
	@failed=0; for run in $(SKEW_CASES); do \
	    vvp -n $(SIM)/reset_skew.vvp +case=$${run%%:*} +late=$${run##*:} | tee $(SIM)/reset_skew_$${run%%:*}_$${run##*:}.log; \
	    grep -q '^SKEW PASS' $(SIM)/reset_skew_$${run%%:*}_$${run##*:}.log || failed=$$((failed + 1)); \
	done; echo "reset-skew: $$failed of $(words $(SKEW_CASES)) cases failed"; test $$failed -eq 0

clean:
	rm -rf $(BUILD)

FORCE:
