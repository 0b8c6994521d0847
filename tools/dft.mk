# memory bypass for scan test (release 1.4) on release 1.2's routed database: laypnr inserts the
# bypass muxes, the fold and the test_mode tree, places them with every present cell locked and
# routes the changed nets; klayout streams the GDS and openroad draws the pictures. make dft_eco
# runs it all
DFT ?= build/dft
DFT_START := $(ECO)/layout/porthole
.PHONY: dft_eco dft_eco_layout dft_eco_gds

$(DFT)/layout/inputs.sha: $(DFT_START).def FORCE
	@$(STAMP) $(DFT_START).def flow/dft_bypass.tcl $(CORNERS_TCL) $(FLOW_HOOKS) $(SDC) --env FLOW_THREADS
$(DFT)/layout/porthole.def: $(DFT)/layout/inputs.sha
	$(ECO_CLOCK) && \
	FLOW_IN=$(DFT_START) FLOW_OUT=$(@D)/porthole $(LAYPNR) flow/dft_bypass.tcl > $(@D)/dft.log 2>&1 \
	    || { tail -20 $(@D)/dft.log; exit 1; } && \
	$(call ECO_LAPSE,layout)
dft_eco_layout: $(DFT)/layout/porthole.def

$(DFT)/gds/inputs.sha: $(DFT)/layout/porthole.def FORCE
	@$(STAMP) $< flow/stream.py --env FLOW_THREADS
$(DFT)/gds/porthole.gds: $(DFT)/gds/inputs.sha
	$(ECO_CLOCK) && $(call ECO_STREAM,$(DFT)/layout/porthole.def) && $(call ECO_LAPSE,GDS)
dft_eco_gds: $(DFT)/gds/porthole.gds

# pictures of the new cells over the core and at one memory's pin edge
$(DFT)/layout/pictures.txt: $(DFT)/layout/porthole.def $(DFT)/gds/porthole.gds flow/dft_image.tcl
	IMAGE_DEF=$(DFT)/layout/porthole.def IMAGE_CORE=$(@D)/bypass.png IMAGE_EDGE=$(@D)/bypass_edge.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/dft_image.tcl > $(@D)/image.log 2>&1 \
	    || (tail -20 $(@D)/image.log; exit 1)
	cat $(@D)/milliseconds.txt $(DFT)/gds/milliseconds.txt > $@
dft_eco: $(DFT)/layout/pictures.txt
