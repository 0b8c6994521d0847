# synthesis runs on gatesyn, layout steps on laypnr, pictures on openroad
include flow/config.mk

FLOW := build/flow
RTL := design.json $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)".*/\1/p' design.json)
SDC := $(wildcard constraints/*.sdc)
KIT_TCL := flow/kit.tcl
STAMP = python3 flow/stamp.py $@
LAYPNR = laypnr -exit
.PHONY: synth floorplan scan pdn global_place place report_place flow_clean FORCE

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
	@$$(STAMP) $(FLOW)/$(2)/porthole.def flow/$(1).tcl $(KIT_TCL) $(SDC) --env $(3)
$(FLOW)/$(1)/porthole.def: $(FLOW)/$(1)/inputs.sha
	FLOW_IN=$(FLOW)/$(2)/porthole FLOW_OUT=$(FLOW)/$(1)/porthole \
	    $(LAYPNR) flow/$(1).tcl > $(FLOW)/$(1)/$(1).log 2>&1 || (tail -20 $(FLOW)/$(1)/$(1).log; exit 1)
$(1): $(FLOW)/$(1)/porthole.def
endef
$(eval $(call stage,scan,floorplan,FLOW_THREADS))
$(eval $(call stage,pdn,scan,FLOW_THREADS))
$(eval $(call stage,global_place,pdn,FLOW_THREADS PLACE_DENSITY))
$(eval $(call stage,detail_place,global_place,FLOW_THREADS))
place: detail_place $(FLOW)/synth/unit_cells.txt

# placed timing, congestion, crossing nets and a picture
$(FLOW)/report_place/inputs.sha: $(FLOW)/detail_place/porthole.def FORCE
	@$(STAMP) $< flow/report_place.tcl flow/image.tcl flow/floorplan.py $(KIT_TCL) $(SDC) --env FLOW_THREADS
$(FLOW)/report_place/timing.txt: $(FLOW)/report_place/inputs.sha
	FLOW_IN=$(FLOW)/detail_place/porthole FLOW_OUT=$(@D) \
	    $(LAYPNR) flow/report_place.tcl > $(@D)/report_place.log 2>&1 || (tail -20 $(@D)/report_place.log; exit 1)
	sed -n '/Final congestion report/,/Total wirelength/p' $(@D)/report_place.log > $(@D)/congestion.txt
	python3 flow/floorplan.py --report $(FLOW)/detail_place/porthole.def --figures $(FLOW)/floorplan/floorplan.json \
	    > $(@D)/rows.txt
	IMAGE_DEF=$(FLOW)/detail_place/porthole.def IMAGE_OUT=$(@D)/placement.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/image.tcl > $(@D)/image.log 2>&1 || (tail -20 $(@D)/image.log; exit 1)
report_place: place $(FLOW)/report_place/timing.txt

flow_clean:
	rm -rf $(FLOW)
