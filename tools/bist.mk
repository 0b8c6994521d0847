# read data nets of the SRAMs held stuck in the bench's bist run on the routed netlist, in poppy;
# needs ATPG and PYTHON from the top Makefile
BIST_DOUT_OUT ?= build/bist_dout
BIST_NETLIST ?= $(ATPG)/netlist/porthole.v
BIST_DOUT_SEED ?= 1
BIST_DOUT_COUNT ?= 20
BIST_JOBS ?= 4

# every run takes the one build from --cache; the runs differ only in their plusargs
BIST_SIM := poppy sim -f {files} --top {top} --seed 1 --threads 1 --build-threads 1 -nospecify --cache {cache}

.PHONY: bist-dout

bist-dout: $(BIST_NETLIST)
	$(PYTHON) scripts/bist_dout_faults.py --netlist $(BIST_NETLIST) --count $(BIST_DOUT_COUNT) \
	    --seed $(BIST_DOUT_SEED) --jobs $(BIST_JOBS) --simulator "$(BIST_SIM)" --build $(BIST_DOUT_OUT)
