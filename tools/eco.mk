# functional ECO on release 1.1's routed database (build/flow/eco): the patched RTL is synthesized
# by gatesyn with the release's own script, and laypnr copies the changed cones into the routed
# database, adds the spare kits, places, repairs and routes; openroad draws the pictures and klayout
# streams the GDS. make functional_eco runs it all (the base flow's eco stage is another target);
# ECO_PATCH and ECO take another patch and folder
ECO ?= build/eco
ECO_PATCH ?= $(sort $(wildcard eco/*.patch))
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_TYPICAL := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_START := $(FLOW)/eco/porthole
ECO_CLOCK = start=$$(date +%s%N)
ECO_LAPSE = echo "$(1) $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(@D)/milliseconds.txt
.PHONY: functional_eco functional_eco_synth functional_eco_cones functional_eco_layout functional_eco_gds

# the patched sources: the RTL, its description, constraints and bench, with the patches applied;
# ECO/design.json names the patched RTL from the top of the repository, for the sign-off
$(ECO)/src/inputs.sha: FORCE
	@test -n "$(ECO_PATCH)" || (echo "eco: no patch in eco/"; exit 1)
	@$(STAMP) $(RTL) $(SDC) $(wildcard tb/*.sv) $(ECO_PATCH)
$(ECO)/src/sources.sha: $(ECO)/src/inputs.sha
	$(ECO_CLOCK) && \
	rm -rf $(@D)/rtl $(@D)/constraints $(@D)/tb $(@D)/design.json && \
	cp -r design.json rtl constraints tb $(@D)/ && \
	for patch in $(ECO_PATCH); do patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done && \
	(cd $(@D) && sha256sum design.json rtl/*.sv) > $@.part && mv $@.part $@ && \
	sed 's#"rtl/#"$(ECO)/src/rtl/#' $(@D)/design.json > $(ECO)/design.json && \
	$(call ECO_LAPSE,patch RTL)

# synthesis of the patched RTL with the release's script, run in the copy
$(ECO)/synth/inputs.sha: $(ECO)/src/sources.sha FORCE
	@$(STAMP) $< tools/synth.tcl --env FLOW_THREADS
$(ECO)/synth/porthole.v: $(ECO)/synth/inputs.sha
	$(ECO_CLOCK) && \
	(cd $(ECO)/src && SYNTH_DIR=$(abspath $(@D)) gatesyn $(CURDIR)/tools/synth.tcl) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; } && \
	$(call ECO_LAPSE,synthesis)
functional_eco_synth: $(ECO)/synth/porthole.v

# the registers, clock gates, macro and pad inputs whose logic changed, and their cones
$(ECO)/patch/inputs.sha: $(ECO)/synth/porthole.v $(ECO_START).def FORCE
	@$(STAMP) $(ECO)/synth/porthole.v $(ECO_START).def flow/eco_netlist.tcl flow/eco_cones.py --env FLOW_THREADS
$(ECO)/patch/patch.tcl: $(ECO)/patch/inputs.sha
	$(ECO_CLOCK) && \
	FLOW_IN=$(ECO_START) FLOW_OUT=$(@D)/start.v $(LAYPNR) flow/eco_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/netlist.log; exit 1; } && \
	python3 flow/eco_cones.py --start $(@D)/start.v --new $(ECO)/synth/porthole.v --liberty $(ECO_LIBERTY) \
	    --hold scan_en=0 test_mode=0 --tcl $@.part --report $(@D)/cones.txt && mv $@.part $@ && \
	$(call ECO_LAPSE,patch netlist)
functional_eco_cones: $(ECO)/patch/patch.tcl

# the patch and the spares in the routed database, placed, repaired and routed
$(ECO)/layout/inputs.sha: $(ECO)/patch/patch.tcl $(ECO_START).def FORCE
	@$(STAMP) $(ECO)/patch/patch.tcl $(ECO_START).def flow/eco_patch.tcl flow/eco_spares.tcl $(KIT_TCL) \
	    $(CORNERS_TCL) $(FLOW_HOOKS) $(SDC) --env FLOW_THREADS ECO_SPARE_PITCH ECO_SLACK_ALLOWANCE
$(ECO)/layout/porthole.def: $(ECO)/layout/inputs.sha
	$(ECO_CLOCK) && \
	FLOW_IN=$(ECO_START) FLOW_OUT=$(@D)/porthole ECO_PATCH=$(ECO)/patch/patch.tcl \
	    $(LAYPNR) flow/eco_patch.tcl > $(@D)/eco_patch.log 2>&1 || { tail -20 $(@D)/eco_patch.log; exit 1; } && \
	$(call ECO_LAPSE,layout)
functional_eco_layout: $(ECO)/layout/porthole.def

# the same stream as the release's: seal ring, cells from their own views, fill, for this and later ECOs
ECO_STREAM = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    $$(awk '/^DIEAREA/ {print "-rd width=" $$7 / 1000, "-rd height=" $$8 / 1000}' $(1)) \
	    -rd output=$(abspath $(@D))/sealring.gds > $(@D)/sealring.log 2>&1 \
	    || { tail -20 $(@D)/sealring.log; exit 1; } && \
	$(KLAYOUT_PYTHON) flow/stream.py --def $(1) --seal $(@D)/sealring.gds --out $@.part \
	    --threads $(FLOW_THREADS) > $(@D)/stream.log 2>&1 || { grep -v "No mapping" $(@D)/stream.log | tail -20; exit 1; } && \
	mv $@.part $@
$(ECO)/gds/inputs.sha: $(ECO)/layout/porthole.def FORCE
	@$(STAMP) $< flow/stream.py --env FLOW_THREADS
$(ECO)/gds/porthole.gds: $(ECO)/gds/inputs.sha
	$(ECO_CLOCK) && $(call ECO_STREAM,$(ECO)/layout/porthole.def) && $(call ECO_LAPSE,GDS)
functional_eco_gds: $(ECO)/gds/porthole.gds

# figures of the run and pictures of the changed area and the spare kits
$(ECO)/layout/summary.txt: $(ECO)/layout/porthole.def $(ECO)/gds/porthole.gds flow/eco_summary.py flow/eco_image.tcl
	IMAGE_DEF=$(ECO)/layout/porthole.def IMAGE_CELLS=$(@D)/cells.txt IMAGE_PATCH=$(@D)/patch.png IMAGE_SPARES=$(@D)/spares.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/eco_image.tcl > $(@D)/image.log 2>&1 \
	    || (tail -20 $(@D)/image.log; exit 1)
	cat $(ECO)/src/milliseconds.txt $(ECO)/synth/milliseconds.txt $(ECO)/patch/milliseconds.txt \
	    $(ECO)/layout/milliseconds.txt $(ECO)/gds/milliseconds.txt > $(@D)/stage_times.txt
	python3 flow/eco_summary.py --start $(ECO_START).def --def $(ECO)/layout/porthole.def --layout $(@D) \
	    --cones $(ECO)/patch/cones.txt --synth $(ECO)/synth/porthole.v --liberty $(ECO_TYPICAL) --times $(@D)/stage_times.txt \
	    --chains $(FLOW)/scan_stitch/scan_chains.json --chains-out $(@D)/scan_chains.json --out $@.part
	mv $@.part $@
functional_eco: $(ECO)/layout/summary.txt
