# redundancy proofs of undetectable faults, each faulty capture and reset frame against the good one on eqcheck
REDUNDANCY ?= build/redundancy_proofs
REDUNDANCY_NETLIST ?= build/eco/layout/porthole.v
REDUNDANCY_FAULTS ?= build/atpg/faults.csv
REDUNDANCY_COUNT ?= 24
REDUNDANCY_SEED ?= 1
REDUNDANCY_THREADS ?= 4
REDUNDANCY_SOURCES := scripts/redundancy_frames.py tools/redundancy_proofs.py atpg/protocol.toml
.PHONY: redundancy-proofs

# known answers of the frames first, then a seeded draw of the generator's redundant classes
# with a detected fault beside them
$(REDUNDANCY)/known/summary.txt: $(REDUNDANCY_NETLIST) tests/cases/redundancy_faults.txt $(REDUNDANCY_SOURCES)
	@mkdir -p $(@D)
	python3 tools/redundancy_proofs.py --netlist $(REDUNDANCY_NETLIST) --faults tests/cases/redundancy_faults.txt \
	    --threads $(REDUNDANCY_THREADS) --out $(@D) > $(@D).log 2>&1 || (rm -f $@; tail -20 $(@D).log; exit 1)

$(REDUNDANCY)/drawn/summary.txt: $(REDUNDANCY_NETLIST) $(REDUNDANCY_FAULTS) $(REDUNDANCY_SOURCES)
	@mkdir -p $(@D)
	python3 tools/redundancy_proofs.py --netlist $(REDUNDANCY_NETLIST) --select $(REDUNDANCY_FAULTS) \
	    --count $(REDUNDANCY_COUNT) --seed $(REDUNDANCY_SEED) --threads $(REDUNDANCY_THREADS) --out $(@D) \
	    > $(@D).log 2>&1 || (rm -f $@; tail -20 $(@D).log; exit 1)

redundancy-proofs: $(REDUNDANCY)/known/summary.txt $(REDUNDANCY)/drawn/summary.txt
	@tail -n 1 $^
