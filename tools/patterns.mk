# checks of the stuck-at patterns on the final routed netlist with the kit's cell models, in poppy;
# needs ATPG, SIGNOFF_OUT and PYTHON from the top Makefile
PATTERNS_OUT ?= build/pattern_checks
PATTERN_STIL ?= $(ATPG)/run/porthole.stil
PATTERN_NETLIST ?= $(ATPG)/netlist/porthole.v
PATTERN_SPEF ?= $(SIGNOFF_OUT)/porthole/parasitics
PATTERN_FAULT_SEED ?= 1
PATTERN_FAULT_READBACK ?= 20
PATTERN_JOBS ?= 4
PATTERN_BIST_ENABLE ?= u_core.u_mbist.bist_en$$_DFF_PP0_

# -nospecify leaves the kit's zero-delay models, to which scripts/pattern_sim.py gives a flop delay
PATTERN_SIM := poppy sim -f {files} --top {top} --seed 1 --threads 1 --build-threads 1 -nospecify
PATTERN_SIM_SLOW := poppy sim -f {files} --top {top} --seed 1 --threads 1 --build-threads 1 \
    -sdf max:{scope}={sdf} -neg_tchk -tchk_report {checks}
PATTERN_SIM_FAST := poppy sim -f {files} --top {top} --seed 1 --threads 1 --build-threads 1 \
    -sdf min:{scope}={sdf} -neg_tchk -tchk_report {checks}
PATTERN_POWER_UP := --simulator-low "$(PATTERN_SIM) -initreg 0" --simulator-high "$(PATTERN_SIM) -initreg 1"
PATTERN_ARGS = --stil $(PATTERN_STIL) --netlist $(PATTERN_NETLIST) --jobs $(PATTERN_JOBS)

.PHONY: pattern-sim pattern-sim-flip pattern-sim-access pattern-sim-parallel pattern-faults pattern-faults-unforced pattern-sdf

# every pattern loaded and unloaded through the chains, in PATTERN_JOBS parts side by side
pattern-sim: $(ATPG)/run/summary.json $(PATTERN_NETLIST)
	$(PYTHON) scripts/pattern_sim.py $(PATTERN_ARGS) --serial -1 --simulator "$(PATTERN_SIM)" \
	    --build $(PATTERNS_OUT)/serial

# one expected bit flipped in a copy of the STIL must fail, and nothing else; once in a capture
# pattern and once in the first read-back pattern
pattern-sim-flip: $(ATPG)/run/summary.json $(PATTERN_NETLIST)
	$(PYTHON) scripts/pattern_sim.py $(PATTERN_ARGS) --select 4,5,6 --flip-expected 5 --simulator "$(PATTERN_SIM)" \
	    --build $(PATTERNS_OUT)/flip
	$(PYTHON) scripts/pattern_sim.py $(PATTERN_ARGS) --flip-readback --simulator "$(PATTERN_SIM)" \
	    --build $(PATTERNS_OUT)/flip_readback

# the first read-back pattern with BIST_EN changed at the last shift edge must fail at the SRAM
# access monitor, and nothing else
pattern-sim-access: $(ATPG)/run/summary.json $(PATTERN_NETLIST)
	$(PYTHON) scripts/pattern_sim.py $(PATTERN_ARGS) --break-access-rule '$(PATTERN_BIST_ENABLE)' \
	    --simulator "$(PATTERN_SIM)" --build $(PATTERNS_OUT)/access

# ten patterns serially, every pattern loaded into the flops directly, and the two loads compared
pattern-sim-parallel: $(ATPG)/run/summary.json $(PATTERN_NETLIST)
	$(PYTHON) scripts/pattern_sim.py $(PATTERN_ARGS) --serial 10 --simulator "$(PATTERN_SIM)" \
	    --build $(PATTERNS_OUT)/parallel

# detected faults drawn at random, and more among those of the read-back patterns, forced in the
# netlist; the check without the forces must fail
PATTERN_FAULT_ARGS = --run $(ATPG)/run --netlist $(PATTERN_NETLIST) --count 200 \
    --readback-count $(PATTERN_FAULT_READBACK) --seed $(PATTERN_FAULT_SEED) --jobs $(PATTERN_JOBS) \
    --simulator "$(PATTERN_SIM)" $(PATTERN_POWER_UP)

pattern-faults: $(ATPG)/run/summary.json $(PATTERN_NETLIST)
	$(PYTHON) scripts/fault_check.py $(PATTERN_FAULT_ARGS) --build $(PATTERNS_OUT)/faults

pattern-faults-unforced: $(ATPG)/run/summary.json $(PATTERN_NETLIST)
	$(PYTHON) scripts/fault_check.py $(PATTERN_FAULT_ARGS) --without-force --build $(PATTERNS_OUT)/faults_unforced

# timing of the sign-off's parasitics at both corners, and a sample of the patterns at 25 MHz on it,
# read-back patterns among them
$(PATTERNS_OUT)/sdf/%.sdf: $(PATTERN_NETLIST) scripts/pattern_sdf.tcl
	@mkdir -p $(@D)
	CORNER=$* NETLIST=$(PATTERN_NETLIST) SPEF=$(PATTERN_SPEF)/$(if $(filter slow,$*),slow_1p08V_125C,fast_1p32V_m40C).spef \
	    SDF=$@.part sta -no_init -exit -threads 4 scripts/pattern_sdf.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.part $@

pattern-sdf: $(ATPG)/run/summary.json $(PATTERNS_OUT)/sdf/slow.sdf $(PATTERNS_OUT)/sdf/fast.sdf
	$(PYTHON) scripts/pattern_sim.py $(PATTERN_ARGS) --sample 5 --sdf $(PATTERNS_OUT)/sdf/slow.sdf \
	    --simulator "$(PATTERN_SIM_SLOW)" --build $(PATTERNS_OUT)/sdf_slow
	$(PYTHON) scripts/pattern_sim.py $(PATTERN_ARGS) --sample 5 --sdf $(PATTERNS_OUT)/sdf/fast.sdf \
	    --simulator "$(PATTERN_SIM_FAST)" --build $(PATTERNS_OUT)/sdf_fast
