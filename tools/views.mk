# hand-off views of the layout's last database: laypnr writes the abstract, the netlists, the timing
# models and the mode constraints, openroad the SPEF, and each view is read back by the tool that
# takes it; FLOW, VIEWS_DB and VIEWS may point elsewhere, as in make -f tools/views.mk FLOW=... VIEWS=...
FLOW ?= build/flow
VIEWS ?= build/views
FLOW_THREADS ?= 4
FLOW_HOOKS ?= tools/layout_hooks.tcl
export FLOW_THREADS FLOW_HOOKS

# the layout's last database, read from its .odb, which the stage writes with its .def
VIEWS_DB ?= $(FLOW)/eco/porthole
VIEWS_WORK := $(VIEWS)/work
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift bist
VIEWS_SOURCES := $(filter-out constraints/porthole_flow.sdc,$(wildcard constraints/*.sdc))
VIEWS_KIT := flow/views_kit.tcl
VIEWS_LAYPNR := laypnr -exit
VIEWS_LOG = > $(VIEWS_WORK)/$(1).log 2>&1 || (tail -20 $(VIEWS_WORK)/$(1).log; exit 1)

# the kit has one set of extraction rules; sign-off takes the slow corner's maximum and the fast
# corner's minimum RC as its capacitance 12% up and down, and the views do the same
VIEWS_RC_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_RC_SCALES ?= slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88

# largest difference in port slack between a timing model and the flat netlist
VIEWS_TOLERANCE ?= 0.02

VIEWS_FILES := $(VIEWS)/porthole.gds $(VIEWS)/porthole.lef $(VIEWS)/porthole.v $(VIEWS)/porthole_physical.v \
    $(VIEWS_CORNERS:%=$(VIEWS)/porthole_func_%.lib) $(VIEWS_CORNERS:%=$(VIEWS)/porthole_%.spef) \
    $(VIEWS_MODES:%=$(VIEWS)/porthole_%.sdc) $(VIEWS_SOURCES:constraints/%=$(VIEWS)/constraints/%)
VIEWS_CHECKS := $(VIEWS_WORK)/router_porthole.txt $(VIEWS_WORK)/router_porthole_physical.txt \
    $(VIEWS_CORNERS:%=$(VIEWS_WORK)/spef_%.txt) $(VIEWS_CORNERS:%=$(VIEWS_WORK)/model_%.txt) \
    $(VIEWS_MODES:%=$(VIEWS_WORK)/sdc_%.txt)
.PHONY: views views_clean
.SECONDARY: $(VIEWS_CORNERS:%=$(VIEWS_WORK)/flat_%.tcl) $(VIEWS_MODES:%=$(VIEWS_WORK)/slacks_%.tcl)

views: $(VIEWS_FILES) $(VIEWS_WORK)/readback.passed

$(VIEWS_WORK)/.folder:
	mkdir -p $(VIEWS)/constraints $(VIEWS_WORK)
	touch $@

# layout with seal ring and fill, and the source constraints
$(VIEWS)/porthole.gds: $(FLOW)/gds/porthole.gds | $(VIEWS_WORK)/.folder
	cp $< $@.part
	mv $@.part $@
$(VIEWS)/constraints/%.sdc: constraints/%.sdc | $(VIEWS_WORK)/.folder
	cp $< $@

# abstract and netlists
$(VIEWS)/porthole.lef $(VIEWS)/porthole.v $(VIEWS)/porthole_physical.v &: $(VIEWS_DB).def flow/views.tcl $(VIEWS_KIT) \
        | $(VIEWS_WORK)/.folder
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS) $(VIEWS_LAYPNR) flow/views.tcl $(call VIEWS_LOG,views)

# laypnr's own extraction gave route-3's nets a fifth of the resistance that the sign-off's gives
# (median over all nets), so the SPEF comes from openroad's, which the sign-off runs
$(VIEWS_CORNERS:%=$(VIEWS)/porthole_%.spef) &: $(VIEWS_DB).def flow/views_spef.tcl $(VIEWS_KIT) | $(VIEWS_WORK)/.folder
	VIEWS_DEF=$(VIEWS_DB).def VIEWS_OUT=$(VIEWS) VIEWS_RC_RULES=$(VIEWS_RC_RULES) VIEWS_RC_SCALES="$(VIEWS_RC_SCALES)" \
	    openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/views_spef.tcl $(call VIEWS_LOG,spef)

# func constraints without the board's driving cell, which a timing model would count into every
# input arc; the integration gives its own
$(VIEWS_WORK)/porthole_func.sdc: $(VIEWS_SOURCES) | $(VIEWS_WORK)/.folder
	sed -e '1i # copy of constraints/porthole_board.sdc by tools/views.mk, without set_driving_cell' \
	    -e '/^ *set_driving_cell/d' constraints/porthole_board.sdc > $(VIEWS_WORK)/porthole_board.sdc
	sed -e '1i # copy of constraints/porthole_func.sdc by tools/views.mk, with the board copy above' \
	    -e 's|constraints/porthole_board.sdc|$(VIEWS_WORK)/porthole_board.sdc|' constraints/porthole_func.sdc > $@.part
	grep -q '^source $(VIEWS_WORK)/porthole_board.sdc' $@.part
	! grep -h '^ *set_driving_cell' $@.part $(VIEWS_WORK)/porthole_board.sdc
	mv $@.part $@

# timing models, one session a corner
$(VIEWS)/porthole_func_%.lib: $(VIEWS)/porthole_%.spef $(VIEWS_WORK)/porthole_func.sdc $(VIEWS_DB).def \
        flow/views_timing.tcl $(VIEWS_KIT) $(FLOW_HOOKS)
	VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_WORK)/porthole_func.sdc VIEWS_OUT=$@ \
	    $(VIEWS_LAYPNR) flow/views_timing.tcl $(call VIEWS_LOG,timing_$*)

# each mode's constraints as the timer writes them, with the worst slacks under the source ones
$(VIEWS)/porthole_%.sdc $(VIEWS_WORK)/slacks_%.tcl &: $(VIEWS)/porthole_slow_1p08V_125C.spef $(VIEWS_SOURCES) \
        $(VIEWS_DB).def flow/views_sdc.tcl $(VIEWS_KIT) $(FLOW_HOOKS)
	VIEWS_MODE=$* VIEWS_SPEF=$< VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS)/porthole_$*.sdc \
	    VIEWS_FIGURES=$(VIEWS_WORK)/slacks_$*.tcl $(VIEWS_LAYPNR) flow/views_sdc.tcl $(call VIEWS_LOG,sdc_$*)

# read-back: both netlists with the abstract into a fresh router database, each SPEF into the timer
# with the flat netlist, each mode's written constraints there too, and each timing model against
# the flat netlist at sample ports
$(VIEWS_WORK)/router_%.txt: $(VIEWS)/%.v $(VIEWS)/porthole.lef $(VIEWS_DB).def flow/read_views_router.tcl $(VIEWS_KIT)
	VIEWS_NETLIST=$< VIEWS_PHYSICAL=$(if $(findstring physical,$*),1,0) VIEWS_LEF=$(VIEWS)/porthole.lef \
	    VIEWS_DEF=$(VIEWS_DB).def VIEWS_RESULT=$@.part $(VIEWS_LAYPNR) flow/read_views_router.tcl $(call VIEWS_LOG,router_$*)
	mv $@.part $@

$(VIEWS_WORK)/spef_%.txt $(VIEWS_WORK)/flat_%.tcl &: $(VIEWS)/porthole_%.spef $(VIEWS)/porthole.v \
        $(VIEWS_WORK)/porthole_func.sdc flow/read_views_timing.tcl $(VIEWS_KIT)
	VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_NETLIST=$(VIEWS)/porthole.v VIEWS_SDC=$(VIEWS_WORK)/porthole_func.sdc \
	    VIEWS_RESULT=$(VIEWS_WORK)/spef_$*.txt VIEWS_FIGURES=$(VIEWS_WORK)/flat_$*.tcl \
	    sta -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/read_views_timing.tcl $(call VIEWS_LOG,flat_$*)

$(VIEWS_WORK)/sdc_%.txt: $(VIEWS)/porthole_%.sdc $(VIEWS_WORK)/slacks_%.tcl $(VIEWS)/porthole_slow_1p08V_125C.spef \
        $(VIEWS)/porthole.v flow/read_views_sdc.tcl $(VIEWS_KIT)
	VIEWS_MODE=$* VIEWS_SDC=$< VIEWS_FIGURES=$(VIEWS_WORK)/slacks_$*.tcl VIEWS_NETLIST=$(VIEWS)/porthole.v \
	    VIEWS_SPEF=$(VIEWS)/porthole_slow_1p08V_125C.spef VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) VIEWS_RESULT=$@.part \
	    sta -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/read_views_sdc.tcl $(call VIEWS_LOG,read_sdc_$*)
	mv $@.part $@

$(VIEWS_WORK)/model_%.txt: $(VIEWS)/porthole_func_%.lib $(VIEWS_WORK)/flat_%.tcl $(VIEWS)/porthole.v \
        flow/read_views_model.tcl
	VIEWS_CORNER=$* VIEWS_MODEL=$< VIEWS_FIGURES=$(VIEWS_WORK)/flat_$*.tcl VIEWS_NETLIST=$(VIEWS)/porthole.v \
	    VIEWS_BOARD=$(VIEWS_WORK)/board_$*.v VIEWS_BOARD_SDC=$(VIEWS_WORK)/porthole_board.sdc \
	    VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) VIEWS_RESULT=$@.part \
	    sta -no_splash -no_init -exit flow/read_views_model.tcl $(call VIEWS_LOG,model_$*)
	mv $@.part $@

# the summary is written whether or not a check failed; only a clean one counts as done
$(VIEWS_WORK)/readback.passed: $(VIEWS_CHECKS) flow/read_views.tcl
	rm -f $@
	tclsh flow/read_views.tcl $(VIEWS)/readback.txt $(VIEWS_CHECKS)
	touch $@

views_clean:
	rm -rf $(VIEWS)
