# synthesis runs on gatesyn and layout steps on laypnr; openroad draws the placement picture and
# the heat maps, and klayout streams the layout with seal ring and fill and draws the routed pictures
include flow/config.mk

FLOW := build/flow
RTL := design.json $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)".*/\1/p' design.json)
SDC := $(wildcard constraints/*.sdc)
KIT_TCL := flow/kit.tcl
STAMP = python3 flow/stamp.py $@
LAYPNR = laypnr -exit
.PHONY: synth floorplan scan pdn global_place scan_stitch detail_place place report_place flow_clean FORCE
.PHONY: cts global_route detail_route final eco route gds report_route signoff_full

# synthesis
$(FLOW)/synth/inputs.sha: FORCE
	@$(STAMP) $(RTL) tools/synth.tcl $(SDC) --env FLOW_THREADS
$(FLOW)/synth/porthole.v: $(FLOW)/synth/inputs.sha
	SYNTH_DIR=$(@D) gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
$(FLOW)/synth/unit_cells.txt: $(FLOW)/synth/porthole.v flow/unit_cells.py
	python3 flow/unit_cells.py --netlist $< --package rtl/psl_pkg.sv --out $@ > /dev/null
synth: $(FLOW)/synth/porthole.v $(FLOW)/synth/unit_cells.txt

# floorplan: die, pads, SRAM rows and blockages from the netlist
$(FLOW)/floorplan/inputs.sha: $(FLOW)/synth/porthole.v FORCE
	@$(STAMP) $< flow/floorplan.py flow/floorplan.tcl $(KIT_TCL) $(SDC)
$(FLOW)/floorplan/porthole.def: $(FLOW)/floorplan/inputs.sha
	python3 flow/floorplan.py --netlist $(FLOW)/synth/porthole.v --tcl $(@D)/floorplan_generated.tcl \
	    --figures $(@D)/floorplan.json > $(@D)/floorplan.txt
	FLOW_NETLIST=$(FLOW)/synth/porthole.v FLOW_FLOORPLAN_TCL=$(@D)/floorplan_generated.tcl FLOW_OUT=$(@D)/porthole \
	    $(LAYPNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
floorplan: $(FLOW)/floorplan/porthole.def

# each later stage reads the database of the one before
define stage
$(FLOW)/$(1)/inputs.sha: $(FLOW)/$(2)/porthole.def FORCE
	@$$(STAMP) $(FLOW)/$(2)/porthole.def flow/$(1).tcl $(KIT_TCL) $(SDC) $(4) --env $(3)
$(FLOW)/$(1)/porthole.def: $(FLOW)/$(1)/inputs.sha
	FLOW_IN=$(FLOW)/$(2)/porthole FLOW_OUT=$(FLOW)/$(1)/porthole \
	    $(LAYPNR) flow/$(1).tcl > $(FLOW)/$(1)/$(1).log 2>&1 || (tail -20 $(FLOW)/$(1)/$(1).log; exit 1)
$(1): $(FLOW)/$(1)/porthole.def
endef
# the scan step adds the memory bypass with its fold and select tables; placement puts the fold's leaf
# buffers and shared ties at their macro pins, and placement and the eco stage keep every fold input
# on its pins' net
FOLD_TABLE := $(FLOW)/scan/fold.tsv
export FOLD_TABLE
$(eval $(call stage,scan,floorplan,FLOW_THREADS,flow/bypass.tcl))
$(eval $(call stage,pdn,scan,FLOW_THREADS))
$(eval $(call stage,global_place,pdn,FLOW_THREADS PLACE_DENSITY))
$(eval $(call stage,scan_stitch,global_place,FLOW_THREADS))
$(eval $(call stage,detail_place,scan_stitch,FLOW_THREADS,$(FOLD_TABLE) flow/fold_taps.tcl))
place: detail_place $(FLOW)/synth/unit_cells.txt

# placed timing, congestion, crossing nets and a picture
$(FLOW)/report_place/inputs.sha: $(FLOW)/detail_place/porthole.def FORCE
	@$(STAMP) $< flow/report_place.tcl flow/place_slacks.tcl flow/slacks.tcl flow/image.tcl flow/floorplan.py \
	    $(KIT_TCL) $(CORNERS_TCL) $(FLOW_HOOKS) $(SDC) --env FLOW_THREADS
$(FLOW)/report_place/timing.txt: $(FLOW)/report_place/inputs.sha
	FLOW_IN=$(FLOW)/detail_place/porthole FLOW_OUT=$(@D) \
	    $(LAYPNR) flow/report_place.tcl > $(@D)/report_place.log 2>&1 || (tail -20 $(@D)/report_place.log; exit 1)
	sed -n '/Final congestion report/,/Total wirelength/p' $(@D)/report_place.log > $(@D)/congestion.txt
	for mode in func shift bist; do \
	    FLOW_IN=$(FLOW)/detail_place/porthole FLOW_OUT=$(@D) REPORT_MODE=$$mode \
	        $(LAYPNR) flow/place_slacks.tcl > $(@D)/slacks_$$mode.log 2>&1 || (tail -20 $(@D)/slacks_$$mode.log; exit 1) || exit 1; \
	done
	python3 flow/floorplan.py --report $(FLOW)/detail_place/porthole.def --figures $(FLOW)/floorplan/floorplan.json \
	    > $(@D)/rows.txt
	IMAGE_DEF=$(FLOW)/detail_place/porthole.def IMAGE_OUT=$(@D)/placement.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/image.tcl > $(@D)/image.log 2>&1 || (tail -20 $(@D)/image.log; exit 1)
report_place: place $(FLOW)/report_place/timing.txt

# clock tree, routing and the final database; these stages time the slow and fast corners together,
# and the layout scripts reach laypnr's own commands through the hooks
CORNERS_TCL := flow/corners.tcl
FLOW_HOOKS := tools/layout_hooks.tcl
export FLOW_HOOKS
$(eval $(call stage,cts,detail_place,FLOW_THREADS,$(CORNERS_TCL) $(FLOW_HOOKS)))
$(eval $(call stage,global_route,cts,FLOW_THREADS,$(CORNERS_TCL) flow/slacks.tcl $(FLOW_HOOKS)))
$(eval $(call stage,detail_route,global_route,FLOW_THREADS,$(CORNERS_TCL) $(FLOW_HOOKS)))
$(eval $(call stage,final,detail_route,FLOW_THREADS,$(CORNERS_TCL) flow/slacks.tcl $(FLOW_HOOKS)))

# the last timing misses, repaired on the routed database by eco.tcl; its output is the layout
# the eco stage also moves each fold input onto its macro pin's net after the last hold repair
$(eval $(call stage,eco,final,FLOW_THREADS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS,$(CORNERS_TCL) flow/slacks.tcl $(FLOW_HOOKS) $(FOLD_TABLE) flow/fold_taps.tcl))
route: eco

# layout: cells from their own views, seal ring and fill, streamed by klayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
$(FLOW)/gds/inputs.sha: $(FLOW)/eco/porthole.def FORCE
	@$(STAMP) $< flow/stream.py --env FLOW_THREADS
$(FLOW)/gds/porthole.gds: $(FLOW)/gds/inputs.sha
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    $$(awk '/^DIEAREA/ {print "-rd width=" $$7 / 1000, "-rd height=" $$8 / 1000}' $(FLOW)/eco/porthole.def) \
	    -rd output=$(CURDIR)/$(@D)/sealring.gds > $(@D)/sealring.log 2>&1 \
	    || (tail -20 $(@D)/sealring.log; exit 1)
	$(KLAYOUT_PYTHON) flow/stream.py --def $(FLOW)/eco/porthole.def --seal $(@D)/sealring.gds --out $@.part \
	    --threads $(FLOW_THREADS) > $(@D)/stream.log 2>&1 || (grep -v "No mapping" $(@D)/stream.log | tail -20; exit 1)
	mv $@.part $@
gds: $(FLOW)/gds/porthole.gds

# routed timing by mode and corner on extracted wires, the bypass paths in shift, SRAM clocks, trunks,
# counts and a picture
$(FLOW)/report_route/inputs.sha: $(FLOW)/eco/porthole.def FORCE
	@$(STAMP) $< flow/report_route.tcl flow/slacks.tcl flow/check_trunks.py flow/picture.py $(CORNERS_TCL) \
	    $(FLOW_HOOKS) $(SDC) --env FLOW_THREADS
$(FLOW)/report_route/summary.txt: $(FLOW)/report_route/inputs.sha $(FLOW)/gds/porthole.gds
	rm -f $(@D)/latency.txt $(@D)/skew.txt
	for mode in func shift bist; do \
	    REPORT_MODE=$$mode FLOW_IN=$(FLOW)/eco/porthole FLOW_OUT=$(@D) \
	        $(LAYPNR) flow/report_route.tcl > $(@D)/report_$$mode.log 2>&1 || (tail -20 $(@D)/report_$$mode.log; exit 1) || exit 1; \
	done
	python3 flow/check_trunks.py --def $(FLOW)/eco/porthole.def > $(@D)/trunks.txt || (cat $(@D)/trunks.txt; exit 1)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/picture.py --gds $(FLOW)/gds/porthole.gds --out $(@D)/layout.png
	(sed -n '/Final congestion report/,/GRT-9011/p' $(FLOW)/global_route/global_route.log; \
	 echo "router markers $$(grep -c 'violation type' $(@D)/drc.rpt)"; \
	 grep "Found .* violations" $(@D)/report_func.log; \
	 cat $(@D)/area.txt; grep "density" $(FLOW)/gds/stream.log; cat $(@D)/trunks.txt; cat $(@D)/bypass_paths.txt) > $@.part
	mv $@.part $@
report_route: $(FLOW)/report_route/summary.txt

# pictures for a run's record: the routed layout with a core corner, the placed density and the
# routing congestion, written to runs/RUN-*.png (make run_pictures RUN=route-4)
.PHONY: run_pictures
run_pictures: $(FLOW)/gds/porthole.gds $(FLOW)/detail_place/porthole.def $(FLOW)/global_route/porthole.def
	@test -n "$(RUN)" || (echo "run_pictures: name the run, e.g. RUN=route-4"; exit 1)
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) flow/run_pictures.sh $(RUN) $(FLOW) runs

# the whole sign-off, from the top of the repository
signoff_full: $(FLOW)/gds/porthole.gds
	signoff run signoff/porthole.toml --out build/signoff/porthole

flow_clean:
	rm -rf $(FLOW)
