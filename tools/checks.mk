# the four-state simulator for scripts/x_after_reset.py
FOUR_STATE_SIM := poppy sim -f {files} --top {top} --seed 1 --threads 4 --build-threads 4

# the bench with tb/psl_tb_fifo_reset_check.sv bound into every FIFO, in poppy with the kit's cell,
# pad and SRAM models: a side reset from the other clock domain must fall at an edge of the side's
# own clock. FIFO_CHECK_RTL names another RTL folder, such as release 2.1's, on which it must fail
FIFO_CHECK_RTL ?= rtl
FIFO_CHECK_OUT ?= build/fifo_reset_check
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
.PHONY: fifo-reset-check fifo-reset-check-2.1
fifo-reset-check:
	mkdir -p $(FIFO_CHECK_OUT)
	python3 -c "import json; d = json.load(open('design.json')); \
	    print('\n'.join([f.replace('rtl/', '$(FIFO_CHECK_RTL)/', 1) for f in d['files']] + \
	    ['$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v', '$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v', \
	     '$(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v', \
	     '$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v', \
	     '$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v', \
	     '$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v', 'tb/psl_tb_sram_256x32.sv'] + \
	    d['bench']['files'] + ['tb/psl_tb_fifo_reset_check.sv']))" > $(FIFO_CHECK_OUT)/files.f
	poppy sim -f $(FIFO_CHECK_OUT)/files.f --top porthole_tb --seed 1 --threads 1 --build-threads 4 \
	    --timescale 1ns/1ps -nospecify --cache $(FIFO_CHECK_OUT)/cache +test=bist_fault,reset_transmit \
	    +period_ns=8.696 > $(FIFO_CHECK_OUT)/sim.log 2>&1; status=$$?; \
	    grep -E "reset_check|BENCH (PASS|FAIL)" $(FIFO_CHECK_OUT)/sim.log | tail -12; \
	    grep -q "BENCH PASS" $(FIFO_CHECK_OUT)/sim.log && [ $$status -eq 0 ]

# the same on release 2.1's RTL, where every FIFO's side reset falls between clock edges
fifo-reset-check-2.1:
	rm -rf build/rtl-2.1 && mkdir -p build/rtl-2.1
	git archive 00b747b rtl | tar -x -C build/rtl-2.1
	! $(MAKE) --no-print-directory fifo-reset-check FIFO_CHECK_RTL=build/rtl-2.1/rtl FIFO_CHECK_OUT=build/fifo_reset_check_2.1
