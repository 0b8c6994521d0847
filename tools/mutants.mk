# survivors of the sign-off's mutant draw, each against its original unit from reset on eqcheck
MUTANTS ?= build/mutant_proofs
MUTANT_LIB := $(EQUIV_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RMII_RX_RTL := rtl/psl_crc32_next.sv rtl/psl_rmii_rx.sv
QUEUE_MANAGER_RTL := rtl/psl_pkg.sv rtl/psl_clock_gate.sv rtl/psl_desc_fifo.sv rtl/psl_queue_manager.sv
.PHONY: mutant-equiv
.PRECIOUS: $(MUTANTS)/rmii_rx/net/%.v $(MUTANTS)/queue_manager/net/%.v

# survivor 1, and bit 0 of the same compare, which must fail
RMII_RX_survivor := mutate -mode const0 -module psl_rmii_rx -cell mutation_target_0 -port A -portbit 1
RMII_RX_control := mutate -mode const0 -module psl_rmii_rx -cell mutation_target_0 -port A -portbit 0
RMII_RX_survivor_EXIT := 0
RMII_RX_control_EXIT := 1

# survivor 27 at the unit's own ports, where free_words[3] is compared in full and must differ
QUEUE_MANAGER_survivor := mutate -mode const0 -module psl_queue_manager -cell mutation_target_0 -port B -portbit 4
QUEUE_MANAGER_survivor_EXIT := 1

# job file: top, case, reset, libraries
mutant_job = printf '%s\n' \
    'input_paths:' \
    "  - ['ref/$(1).v', 'ref/$(1).v.boxes']" \
    "  - ['net/$(2).v', 'ref/$(1).v.boxes']" \
    'verilog_design1_top: $(1)' \
    'verilog_design2_top: $(1)' \
    'liberty_files: [$(4)]' \
    'mode: reset' \
    'reset: {$(3)}' \
    'reset_cycles: 1' \
    'clock: [clk]' \
    'coarse_cells: true' \
    'fine_cells: both' \
    'budget_wall_s: 600' \
    'threads: 4' \
    'report_json: $(2).json' \
    'log_file: $(2).log'

# verdict: exit status expected for the case
mutant_verdict = rm -f $@; (cd $(@D) && eqcheck --config $*.yaml > $*.out 2>&1); status=$$?; \
    grep -h 'Verdict' $(@D)/$*.out; \
    if [ $$status -eq $(1) ]; then grep -h 'Verdict' $(@D)/$*.out > $@; else echo "MUTANT PROOF FAIL $@: exit $$status, expected $(1)"; exit 1; fi

# originals
$(MUTANTS)/rmii_rx/ref/psl_rmii_rx.v: $(RMII_RX_RTL) tools/mutants.mk
	@mkdir -p $(@D)
	gatesyn ref --top psl_rmii_rx --findings $(@D)/findings.txt -o $@ $(RMII_RX_RTL) \
	    > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)

$(MUTANTS)/queue_manager/ref/psl_queue_manager.v: $(QUEUE_MANAGER_RTL) tools/mutants.mk
	@mkdir -p $(@D)
	gatesyn ref --top psl_queue_manager --lib $(MUTANT_LIB) --findings $(@D)/findings.txt -o $@ $(QUEUE_MANAGER_RTL) \
	    > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)

# mutants, mapped to Yosys's gate cells
RMII_RX_READ := script tests/cases/proofs/rmii_rx_overflow.ys
QUEUE_MANAGER_READ := read_liberty -lib $(MUTANT_LIB); script tests/cases/proofs/queue_manager_free_words.ys
MUTANT_WRITE := script tests/cases/proofs/mutant_netlist.ys; write_verilog -noattr -noexpr

$(MUTANTS)/rmii_rx/net/%.v: $(RMII_RX_RTL) tests/cases/proofs/rmii_rx_overflow.ys tests/cases/proofs/mutant_netlist.ys tools/mutants.mk
	@mkdir -p $(@D)
	yosys -q -l $(@D)/$*.log -p '$(RMII_RX_READ); $(RMII_RX_$*); $(MUTANT_WRITE) $@'

$(MUTANTS)/queue_manager/net/%.v: $(QUEUE_MANAGER_RTL) tests/cases/proofs/queue_manager_free_words.ys tests/cases/proofs/mutant_netlist.ys tools/mutants.mk
	@mkdir -p $(@D)
	yosys -q -l $(@D)/$*.log -p '$(QUEUE_MANAGER_READ); $(QUEUE_MANAGER_$*); $(MUTANT_WRITE) $@'

# jobs and verdicts
$(MUTANTS)/rmii_rx/%.verdict: $(MUTANTS)/rmii_rx/ref/psl_rmii_rx.v $(MUTANTS)/rmii_rx/net/%.v
	$(call mutant_job,psl_rmii_rx,$*,rst_n: 0,) > $(@D)/$*.yaml
	$(call mutant_verdict,$(RMII_RX_$*_EXIT))

$(MUTANTS)/queue_manager/%.verdict: $(MUTANTS)/queue_manager/ref/psl_queue_manager.v $(MUTANTS)/queue_manager/net/%.v
	$(call mutant_job,psl_queue_manager,$*,rst_n: 0,$(MUTANT_LIB)) > $(@D)/$*.yaml
	$(call mutant_verdict,$(QUEUE_MANAGER_$*_EXIT))

mutant-equiv: $(MUTANTS)/rmii_rx/survivor.verdict $(MUTANTS)/rmii_rx/control.verdict \
    $(MUTANTS)/queue_manager/survivor.verdict
