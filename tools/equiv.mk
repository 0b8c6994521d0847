# equivalence of the placed netlist with the RTL, on eqcheck; reads the flow's detail_place database
FLOW ?= build/flow
EQUIV := build/equiv
EQUIV_KIT := $(realpath $(PDK_ROOT))/ihp-sg13g2/libs.ref
EQUIV_PLATFORM := $(realpath $(FLOW_HOME))/platforms/ihp-sg13g2
EQUIV_LIBS := $(EQUIV_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach size,512x32 256x32 256x16,$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
EQUIV_RTL := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)".*/\1/p' design.json)
EQUIV_PADS := tests/cases/equiv_pads.v
EQUIV_BOXES := tests/cases/equiv_pad_boxes.v
EQUIV_BOX_CELLS := sg13g2_IOPadInOut16mA sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss
EQUIV_DROP := bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 \
    sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 \
    sg13g2_decap_4 sg13g2_decap_8
.PHONY: equiv

# reference: the RTL as word-level cells, SRAMs and the boxed pads at their pins
$(EQUIV)/ref/porthole_ref.v: design.json $(EQUIV_RTL) $(EQUIV_PADS) $(EQUIV_BOXES) tools/equiv.mk
	@mkdir -p $(@D)
	cp $(EQUIV_PADS) $(@D)/pads.v
	gatesyn ref --top porthole $(addprefix --blackbox ,$(EQUIV_BOX_CELLS)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --findings $(@D)/findings.txt -o $@ $(EQUIV_PADS) $(EQUIV_BOXES) $(EQUIV_RTL) \
	    > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)

# candidate: the netlist of the placed database, scan chains stitched, without fill and pad-ring fillers
$(EQUIV)/net/porthole.v: $(FLOW)/detail_place/porthole.def
	@mkdir -p $(@D)
	printf '%s\n' 'source flow/kit.tcl' 'read_db $(FLOW)/detail_place/porthole.odb' \
	    'write_verilog -remove_cells {$(EQUIV_DROP)} $@' > $(@D)/write_netlist.tcl
	FLOW_THREADS=4 laypnr -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || (tail -20 $(@D)/write_netlist.log; exit 1)

# the job runs in its own folder with its inputs one folder below; functional mode only, so
# scan_en and test_mode are held low, and the scan taps, which only the test-mode mux reads, need
# no port removed; with three asynchronous clocks the pulse rule is off
# an x of the RTL may take any value, because a descriptor FIFO of 24 entries reads x past its end
# where the netlist reads whatever its decoder gives
$(EQUIV)/job.yaml: tools/equiv.mk
	@mkdir -p $(@D)
	printf '%s\n' \
	    'input_paths:' \
	    "  - ['ref/porthole_ref.v', 'ref/porthole_ref.v.boxes']" \
	    "  - ['net/porthole.v', 'ref/pads.v', 'ref/porthole_ref.v.boxes']" \
	    'verilog_design1_top: porthole' \
	    'verilog_design2_top: porthole' \
	    'liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]' \
	    'mode: replace' \
	    'golden_x: dont_care' \
	    'coarse_cells: true' \
	    'three_state: logic' \
	    'clock: [core_clk, link_clk, cam_pclk]' \
	    'constants: {scan_en: 0, test_mode: 0}' \
	    'control_rule: off' \
	    'budget_wall_s: 900' \
	    'threads: 4' \
	    'report_json: report.json' \
	    'log_file: eqcheck.log' > $@

$(EQUIV)/equivalent.txt: $(EQUIV)/ref/porthole_ref.v $(EQUIV)/net/porthole.v $(EQUIV)/job.yaml
	rm -f $@
	(cd $(EQUIV) && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	    grep -h 'Verdict' $(EQUIV)/eqcheck.out; \
	    if [ $$status -eq 0 ]; then grep -h 'Verdict' $(EQUIV)/eqcheck.out > $@; else exit 1; fi
equiv: $(EQUIV)/equivalent.txt

comma := ,
space := $() $()
