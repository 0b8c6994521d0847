# the pattern generator's folder, which the pattern checks' include needs when it is read
ATPG ?= build/atpg

include tools/flow.mk
include tools/equiv.mk
include tools/checks.mk
include tools/views.mk
include tools/mutants.mk
include tools/redundancy.mk
include tools/patterns.mk
include tools/bist.mk
include tools/power.mk

PYTHON ?= python3
SIGNOFF_OUT := build/signoff

.PHONY: all ci model test-model vectors function early depth-check check-targets scan-shift x-after-reset em power-maps signoff
.PHONY: check-targets-final scan-shift-final trunks pad-order power-fast em-fast power-maps-fast liberty-revisions pad-currents core-power clock-report
.PHONY: mutant-proofs atpg test-atpg test-scripts read-paths gating-paths coverage-estimate

all: place

# protocol models, outside CI
model:
	bash model/murphi/run_models.sh

# surviving mutants against their original units, each beside a mutant that must fail
mutant-proofs: mutant-equiv
	bash scripts/mutant_proofs.sh $(MUTANTS)

# reference model and its vectors
test-model:
	$(PYTHON) -m pytest -q model/test_model.py

vectors:
	$(PYTHON) model/make_vectors.py

# lock, design, bench, coverage and mutants of the RTL
function:
	signoff run signoff/porthole.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed design
early: place
	signoff run signoff/porthole.toml --early $(FLOW)/detail_place/porthole.def --out $(SIGNOFF_OUT)/early

ci:
	bash scripts/ci.sh

# the workload at depth 8 and at the chosen depth carry the same traffic
depth-check:
	RTL_DIR=rtl bash scripts/depth_check.sh

# floorplan and scan targets on the placed design
check-targets: place
	$(PYTHON) scripts/check_targets.py --def $(FLOW)/detail_place/porthole.def --scan-def $(FLOW)/scan/porthole.def \
	    --chains $(FLOW)/scan_stitch/scan_chains.json --floorplan $(FLOW)/floorplan/floorplan.json --fold $(FOLD_TABLE)

# shift through every chain of the placed netlist
scan-shift: place
	$(PYTHON) scripts/scan_shift_sim.py --def $(FLOW)/detail_place/porthole.def \
	    --chains $(FLOW)/scan_stitch/scan_chains.json --build build/scan_shift

# the same two checks on the final layout
FINAL ?= $(FLOW)/eco
FINAL_CHAINS ?= $(FLOW)/scan_stitch/scan_chains.json
check-targets-final: $(FINAL)/porthole.def $(FINAL_CHAINS)
	$(PYTHON) scripts/check_targets.py --def $(FINAL)/porthole.def --scan-def $(FLOW)/scan/porthole.def \
	    --chains $(FINAL_CHAINS) --floorplan $(FLOW)/floorplan/floorplan.json --fold $(FOLD_TABLE)

scan-shift-final: $(FINAL)/porthole.def $(FINAL_CHAINS)
	$(PYTHON) scripts/scan_shift_sim.py --def $(FINAL)/porthole.def \
	    --chains $(FINAL_CHAINS) --build build/scan_shift_final

# registers gated and free by clock, clock gates and tree buffers of the final layout, and the
# skew among each clock's registers on the sign-off's parasitics beside the sign-off's figure
CLOCK_OUT ?= build/clock_report
CLOCK_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/porthole/report.json
clock-report: $(FINAL)/porthole.def
	mkdir -p $(CLOCK_OUT)
	for spef in slow_1p08V_125C fast_1p32V_m40C; do \
	    corner=$${spef%%_*}; rm -f $(CLOCK_OUT)/skew.$$corner.txt; \
	    DEF=$(FINAL)/porthole.def CORNER=$$corner SPEF=$(SIGNOFF_PARASITICS)/$$spef.spef OUT=$(CLOCK_OUT)/skew.$$corner.txt \
	        openroad -no_init -exit -threads 4 scripts/register_skew.tcl > $(CLOCK_OUT)/skew.$$corner.log 2>&1 \
	        || { tail -5 $(CLOCK_OUT)/skew.$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/clock_report.py --def $(FINAL)/porthole.def --skew $(CLOCK_OUT)/skew.slow.txt \
	    --skew $(CLOCK_OUT)/skew.fast.txt --signoff $(CLOCK_SIGNOFF_REPORT) --bound 0.15

# core and link clock trunks on their width and spacing rule
trunks: $(FINAL)/porthole.def
	$(PYTHON) flow/check_trunks.py --def $(FINAL)/porthole.def

# bonding order and bond pad centres of the final layout, for doc/pad_order.rst
PAD_ORDER_RUN ?= $(FINAL)
pad-order: $(FINAL)/porthole.def
	$(PYTHON) flow/pad_order.py --def $(FINAL)/porthole.def --out doc/pad_order.rst --run $(PAD_ORDER_RUN)

# no control output unknown after reset, in a four-state simulation of the RTL
x-after-reset:
	$(PYTHON) scripts/x_after_reset.py --simulator "$(FOUR_STATE_SIM)" --design design.json \
	    --build build/x_after_reset

# electromigration on the sign-off run's supply currents, at 1.25 times the workload
IR_RUN ?= $(SIGNOFF_OUT)/porthole

em:
	$(PYTHON) scripts/check_em.py --ir $(IR_RUN)/ir --write build/power

# core power at the workload, typical corner, against 85% of release 1.4's
core-power:
	$(PYTHON) scripts/core_power.py --report $(IR_RUN)/report.json

# ir drop and electromigration maps, with small copies for doc/
power-maps:
	$(PYTHON) scripts/power_maps.py --ir $(IR_RUN)/ir --out build/power --doc doc

# standard cells whose views differ between the flow platform's revision and the kit's, with their
# instances in the synthesized netlist
LIBERTY_OLD := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
LIBERTY_NEW := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
liberty-revisions: synth
	$(PYTHON) flow/compare_liberty.py $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
	    --corner $(corner) $(LIBERTY_OLD)_$(corner).lib $(LIBERTY_NEW)_$(corner).lib) \
	    --used $(FLOW)/synth/porthole.v --rst runs/liberty_revisions.rst > build/liberty_revisions.txt
	cat build/liberty_revisions.txt

# supply currents at the fast corner: power and drop from the sign-off command in a configuration
# of its own, then electromigration and the maps on its currents
FAST_RUN ?= $(SIGNOFF_OUT)/porthole_fast
FAST_CONFIG ?= signoff/porthole_fast.toml
power-fast:
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(FAST_CONFIG) --only power,ir --out $(FAST_RUN) 2>&1 | tee $(FAST_RUN).log
	grep -q '^PASS  power' $(FAST_RUN).log
	grep -q '^PASS  ir' $(FAST_RUN).log

# current of each core supply pad, at the typical and the fast corner
pad-currents:
	$(PYTHON) scripts/pad_currents.py --ir $(IR_RUN)/ir
	$(PYTHON) scripts/pad_currents.py --ir $(FAST_RUN)/ir

em-fast:
	$(PYTHON) scripts/check_em.py --ir $(FAST_RUN)/ir --write build/power_fast

power-maps-fast:
	$(PYTHON) scripts/power_maps.py --ir $(FAST_RUN)/ir --out build/power_fast --doc doc/fast --volts 1.32 --corner fast

# stuck-at patterns of the final routed netlist:
# the netlist as the sign-off writes it from the final DEF, then the pattern generator at a pinned
# thread count and seed
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
export ATPG_THREADS ATPG_SEED
ATPG_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
ATPG_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(foreach sram,$(ATPG_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
ATPG_SOURCES = $(sort $(wildcard atpg/*.py atpg/*.cpp)) atpg/protocol.toml

$(ATPG)/netlist/inputs.sha: $(FINAL)/porthole.def FORCE
	@$(STAMP) $(FINAL)/porthole.def flow/final_netlist.tcl flow/kit.tcl
$(ATPG)/netlist/porthole.v: $(ATPG)/netlist/inputs.sha
	FLOW_THREADS=4 FLOW_IN=$(FINAL)/porthole.def FLOW_OUT=$@.part openroad -exit -no_init -threads 4 \
	    flow/final_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	mv $@.part $@

$(ATPG)/run/inputs.sha: $(ATPG)/netlist/porthole.v $(FINAL_CHAINS) FORCE
	@$(STAMP) $(ATPG)/netlist/porthole.v $(FINAL)/porthole.def $(FINAL_CHAINS) $(ATPG_LIBERTY) $(ATPG_SOURCES) \
	    --env ATPG_THREADS ATPG_SEED
$(ATPG)/run/summary.json: $(ATPG)/run/inputs.sha
	rm -rf $(@D).part && mkdir -p $(@D).part && \
	$(PYTHON) -m atpg run --netlist $(ATPG)/netlist/porthole.v --def $(FINAL)/porthole.def \
	    $(foreach lib,$(ATPG_LIBERTY),--liberty $(lib)) --chains $(FINAL_CHAINS) --protocol atpg/protocol.toml \
	    --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --out $(@D).part > $(@D).part/atpg.log 2>&1 \
	    || { tail -20 $(@D).part/atpg.log; exit 1; }
	cp -p $(ATPG)/run/inputs.sha $(@D).part/ && rm -rf $(@D).old && \
	{ test ! -d $(@D) || mv $(@D) $(@D).old; } && mv $(@D).part $(@D) && rm -rf $(@D).old
atpg: $(ATPG)/run/summary.json
	$(PYTHON) -c "import json; s = json.load(open('$<')); print(json.dumps(s['coverage'] if 'coverage' in s else s, indent=1)[:2000])"

# the coverage estimate before layout: the generator on the stitched netlist, ahead of placement's
# repair, with the chains of the scan stage's record
ESTIMATE ?= build/coverage_estimate
coverage-estimate: $(FLOW)/scan_stitch/porthole.def
	rm -rf $(ESTIMATE) && mkdir -p $(ESTIMATE)
	FLOW_THREADS=4 FLOW_IN=$< FLOW_OUT=$(ESTIMATE)/porthole.v openroad -exit -no_init -threads 4 \
	    flow/final_netlist.tcl > $(ESTIMATE)/netlist.log 2>&1 || { tail -20 $(ESTIMATE)/netlist.log; exit 1; }
	$(PYTHON) -m atpg run --netlist $(ESTIMATE)/porthole.v --def $< \
	    $(foreach lib,$(ATPG_LIBERTY),--liberty $(lib)) --chains $(FLOW)/scan_stitch/scan_chains.json \
	    --protocol atpg/protocol.toml --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --out $(ESTIMATE)/run \
	    > $(ESTIMATE)/atpg.log 2>&1 || { tail -20 $(ESTIMATE)/atpg.log; exit 1; }
	$(PYTHON) -c "import json; s = json.load(open('$(ESTIMATE)/run/summary.json')); print(s['coverage'], s['patterns'])"

# the pattern generator's own tests, on small netlists with known answers
test-atpg:
	$(PYTHON) -m pytest -q tests/atpg

# the target checks' own tests on small designs, a cell planted in a fence among them
test-scripts:
	$(PYTHON) -m pytest -q tests/scripts

# each memory port's worst read path at the slow corner in func and bist, on the final netlist
# with the sign-off's parasitics
READ_PATHS_NETLIST ?= $(ATPG)/netlist/porthole.v
READ_PATHS_SPEF ?= $(SIGNOFF_OUT)/porthole/parasitics/slow_1p08V_125C.spef
READ_PATHS_OUT ?= build/read_paths/dft
read-paths: $(READ_PATHS_NETLIST)
	mkdir -p $(READ_PATHS_OUT)
	for mode in func bist; do \
	    MODE=$$mode NETLIST=$(READ_PATHS_NETLIST) SPEF=$(READ_PATHS_SPEF) OUT=$(READ_PATHS_OUT)/$$mode.txt \
	        sta -no_init -exit -threads 4 scripts/read_paths.tcl > $(READ_PATHS_OUT)/$$mode.log 2>&1 \
	        || { tail -20 $(READ_PATHS_OUT)/$$mode.log; exit 1; }; \
	    echo "$$mode, slow corner"; cat $(READ_PATHS_OUT)/$$mode.txt; \
	done

# from a clean checkout: the chip to GDS, the whole sign-off and every own check of a target;
# SIGNOFF_FLAGS takes --record or --release
SIGNOFF_FLAGS ?=
signoff:
	bash scripts/signoff.sh $(SIGNOFF_FLAGS)

# setup and hold of every clock gate's enable, slow and fast corner in each mode, on the final
# netlist with the sign-off's parasitics; every mode and corner runs before the verdict
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/porthole/parasitics
GATING_CONSTRAINTS ?= constraints
GATING_OUT ?= build/gating_paths
gating-paths: $(READ_PATHS_NETLIST)
	mkdir -p $(GATING_OUT)
	failed=0; \
	for mode in func shift bist; do for spef in slow_1p08V_125C fast_1p32V_m40C; do \
	    corner=$${spef%%_*}; out=$(GATING_OUT)/$$mode.$$corner; rm -f $$out.txt; \
	    MODE=$$mode CORNER=$$corner NETLIST=$(READ_PATHS_NETLIST) SDC=$(GATING_CONSTRAINTS)/porthole_$$mode.sdc \
	        SPEF=$(SIGNOFF_PARASITICS)/$$spef.spef OUT=$$out.txt \
	        sta -no_init -exit -threads 4 scripts/gating_paths.tcl > $$out.log 2>&1 || { tail -3 $$out.log; failed=1; }; \
	    test ! -f $$out.txt || cat $$out.txt; \
	    for check in setup hold; do \
	        grep -Eq "^$$mode $$corner $$check ([0-9]+) of \1 gate enables timed, worst \+.*, 0 below zero$$" $$out.txt 2>/dev/null \
	            || { echo "gating paths: $$mode $$corner $$check not met or not reported"; failed=1; }; \
	    done; \
	done; done; \
	test $$failed = 0

# releases rebuilt from their commits and checked by hash
.PHONY: release-1.4 release-2.0
release-1.4:
	bash scripts/rebuild_release.sh 1c9af4a build/release-1.4 scripts/release-1.4-hashes.txt

release-2.0:
	bash scripts/rebuild_release.sh bedfabb build/release-2.0 scripts/release-2.0-hashes.txt
