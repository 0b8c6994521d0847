# pre-RTL power and area estimate of release 2.0 (run power-1): the bench's workload on release
# 1.4's patched RTL with scripts/power_probe.sv bound in, built by poppy verilate with the options
# of the sign-off's bench build, then scripts/power_estimate.py on release 1.4's sign-off figures
POWER_OUT ?= build/power_estimate
POWER_RTL ?= build/eco/src/rtl
POWER_SIGNOFF ?= build/signoff/porthole_dft
POWER_THREADS ?= 4
POWER_SOURCES := $(POWER_RTL)/psl_pkg.sv tb/psl_tb_pkg.sv $(POWER_SIGNOFF)/bench/models.sv \
    $(filter-out $(POWER_RTL)/psl_pkg.sv,$(sort $(wildcard $(POWER_RTL)/*.sv))) \
    $(filter-out tb/psl_tb_pkg.sv,$(sort $(wildcard tb/*.sv))) scripts/power_probe.sv

.PHONY: power-estimate power-probe

$(POWER_OUT)/probe/obj/bench: $(POWER_SOURCES)
	mkdir -p $(POWER_OUT)/probe
	poppy verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --Mdir $(POWER_OUT)/probe/obj --cc --main --exe --prefix Vbench --top-module porthole_tb \
	    -o bench --x-initial unique --x-assign unique --build --build-jobs $(POWER_THREADS) \
	    -Itb -I$(POWER_RTL) -I. $(POWER_SOURCES) > $(POWER_OUT)/probe/build.log 2>&1 \
	    || { tail -20 $(POWER_OUT)/probe/build.log; exit 1; }

$(POWER_OUT)/probe/workload.log: $(POWER_OUT)/probe/obj/bench
	$< +verilator+seed+1 +test=workload +period_ns=8.696 > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

power-probe: $(POWER_OUT)/probe/workload.log

power-estimate: $(POWER_OUT)/probe/workload.log
	$(PYTHON) scripts/power_estimate.py --probe $< --banks scripts/power_banks.toml \
	    --signoff $(POWER_SIGNOFF) --def build/dft/layout/porthole.def \
	    --spare-def build/eco/layout/porthole.def --floorplan build/flow/floorplan/floorplan.json \
	    --out $(POWER_OUT)
