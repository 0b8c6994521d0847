# redundancy proofs of undetectable faults, each faulty capture and reset frame against the good one on eqcheck;
# the defaults are the pattern generator's netlist, run and chains, written out so that the
# include may stand before the targets that build them
REDUNDANCY ?= build/redundancy_proofs
REDUNDANCY_NETLIST ?= build/atpg/netlist/porthole.v
REDUNDANCY_RUN ?= build/atpg/run
REDUNDANCY_CHAINS ?= build/flow/scan_stitch/scan_chains.json
REDUNDANCY_COUNT ?= 0
REDUNDANCY_SEED ?= 1
REDUNDANCY_THREADS ?= 4
REDUNDANCY_SOURCES := scripts/redundancy_frames.py tools/redundancy_proofs.py atpg/protocol.toml
.PHONY: redundancy-proofs

# known answers of the frames first, then the generator's redundant faults with a detected fault
# of each kind beside them; a count of 0 takes every redundant fault, another count draws that many
$(REDUNDANCY)/known/summary.txt: $(REDUNDANCY_NETLIST) $(REDUNDANCY_CHAINS) tests/cases/redundancy_faults.txt \
    $(REDUNDANCY_SOURCES)
	@mkdir -p $(@D)
	python3 tools/redundancy_proofs.py --netlist $(REDUNDANCY_NETLIST) --chains $(REDUNDANCY_CHAINS) \
	    --faults tests/cases/redundancy_faults.txt --threads $(REDUNDANCY_THREADS) --out $(@D) \
	    > $(@D).log 2>&1 || (rm -f $@; tail -20 $(@D).log; exit 1)

$(REDUNDANCY)/drawn/summary.txt: $(REDUNDANCY_NETLIST) $(REDUNDANCY_CHAINS) $(REDUNDANCY_RUN)/summary.json \
    $(REDUNDANCY_SOURCES)
	@mkdir -p $(@D)
	python3 tools/redundancy_proofs.py --netlist $(REDUNDANCY_NETLIST) --chains $(REDUNDANCY_CHAINS) \
	    --select $(REDUNDANCY_RUN)/faults.csv --count $(REDUNDANCY_COUNT) --seed $(REDUNDANCY_SEED) \
	    --threads $(REDUNDANCY_THREADS) --out $(@D) > $(@D).log 2>&1 || (rm -f $@; tail -20 $(@D).log; exit 1)

redundancy-proofs: $(REDUNDANCY)/known/summary.txt $(REDUNDANCY)/drawn/summary.txt
	@tail -n 1 $^
