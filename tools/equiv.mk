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

# release 1.4's RTL (golden) against this RTL (candidate), unit by unit on eqcheck. The golden is
# release commit 1c9af4a with its RMII patch, written by gatesyn ref; the candidate is lowered to
# Yosys's gate cells with the library clock gates kept, so that a gate stands for the enable of
# its bank. A unit with a cut has the named registers turned into a port pair on both sides (D
# out, Q in), which proves the rest of the unit where those registers differ by design
EQUIV_14 := build/equiv-1.4
EQUIV_14_RELEASE := 1c9af4a
EQUIV_14_PATCH := eco/rmii_tx_reset.patch
EQUIV_14_RTL := $(filter-out rtl/porthole.sv,$(EQUIV_RTL))
EQUIV_14_BAD := tests/cases/equiv_link_fifo_bad.sv
.PHONY: equiv-1.4 equiv-1.4-bad
.PRECIOUS: $(EQUIV_14)/%/golden/ref.v $(EQUIV_14)/%/golden/design.v $(EQUIV_14)/%/candidate/design.v

# units: top, parameters, clocks, inputs held at 0 (an input that the golden lacks is tied low in
# the candidate instead), registers cut, units kept as boxes, free registers where names can't pair
# them, an edge at the end of a clear that does not count, a reset, candidate sources and the exit
# status that is expected
EQUIV_14_UNITS := link_fifo async_fifo_video async_fifo_eth async_fifo_link async_fifo_tx \
    sram_512x32 sram_256x32 sram_256x16 sram_512x32_cut sram_256x32_cut sram_256x16_cut \
    registers spi_slave mbist_cut up_writer i2s_rx i2c_monitor event_sampler \
    video_ingress eth_ingress upstream audio_ingress event_ingress core link_fifo_bad

link_fifo_TOP := psl_link_fifo
link_fifo_CLOCKS := wr_clk rd_clk
link_fifo_HELD := test_mode

async_fifo_video_TOP := psl_async_fifo
async_fifo_video_PARAMETERS := WIDTH=36 DEPTH=8
async_fifo_video_CLOCKS := wr_clk rd_clk
async_fifo_video_HELD := test_mode
async_fifo_eth_TOP := psl_async_fifo
async_fifo_eth_PARAMETERS := WIDTH=38 DEPTH=4
async_fifo_eth_CLOCKS := wr_clk rd_clk
async_fifo_eth_HELD := test_mode
async_fifo_link_TOP := psl_async_fifo
async_fifo_link_PARAMETERS := WIDTH=35 DEPTH=4
async_fifo_link_CLOCKS := wr_clk rd_clk
async_fifo_link_HELD := test_mode
async_fifo_tx_TOP := psl_async_fifo
async_fifo_tx_PARAMETERS := WIDTH=36 DEPTH=4
async_fifo_tx_CLOCKS := wr_clk rd_clk
async_fifo_tx_HELD := test_mode

# the capture banks load the macro's read data in every cycle in release 1.4 and only after a
# read here, so the whole unit must differ; cut, the macro pins and read data must agree
sram_512x32_TOP := psl_sram_2p
sram_512x32_PARAMETERS := WORDS=512 BITS=32
sram_512x32_EXPECT := 1
sram_256x32_TOP := psl_sram_2p
sram_256x32_PARAMETERS := WORDS=256 BITS=32
sram_256x32_EXPECT := 1
sram_256x16_TOP := psl_sram_2p
sram_256x16_PARAMETERS := WORDS=256 BITS=16
sram_256x16_EXPECT := 1
sram_512x32_cut_TOP := psl_sram_2p
sram_512x32_cut_PARAMETERS := WORDS=512 BITS=32
sram_512x32_cut_CUT := a_rdata b_rdata
sram_256x32_cut_TOP := psl_sram_2p
sram_256x32_cut_PARAMETERS := WORDS=256 BITS=32
sram_256x32_cut_CUT := a_rdata b_rdata
sram_256x16_cut_TOP := psl_sram_2p
sram_256x16_cut_PARAMETERS := WORDS=256 BITS=16
sram_256x16_cut_CUT := a_rdata b_rdata

up_writer_TOP := psl_up_writer
i2c_monitor_TOP := psl_i2c_monitor
i2c_monitor_REGISTERS := free

# these gates also open while the unit's reset is low, which only differs from release 1.4 at an
# edge where that reset ends; the reset synchronizers release it after an edge, and the layout's
# timing checks include its recovery
registers_TOP := psl_registers
registers_REGISTERS := free
registers_RACE := hold
spi_slave_TOP := psl_spi_slave
spi_slave_REGISTERS := free
spi_slave_RACE := hold
i2s_rx_TOP := psl_i2s_rx
i2s_rx_REGISTERS := free
i2s_rx_RACE := hold
event_sampler_TOP := psl_event_sampler
event_sampler_REGISTERS := free
event_sampler_RACE := hold
audio_ingress_TOP := psl_audio_ingress
audio_ingress_REGISTERS := free
audio_ingress_RACE := hold
event_ingress_TOP := psl_event_ingress
event_ingress_REGISTERS := free
event_ingress_RACE := hold

# wait_count counts in every cycle in release 1.4 and holds in IDLE here, where nothing reads it;
# the rest of the controller agrees only in states that a reset reaches
mbist_cut_TOP := psl_mbist
mbist_cut_RESET := rst_n
mbist_cut_RESET_CYCLES := 1
mbist_cut_CUT := wait_count

video_ingress_TOP := psl_video_ingress
video_ingress_CLOCKS := pix_clk clk
video_ingress_HELD := test_mode
eth_ingress_TOP := psl_eth_ingress
eth_ingress_CLOCKS := ref_clk clk
eth_ingress_HELD := test_mode
upstream_TOP := psl_upstream
upstream_CLOCKS := ref_clk clk
upstream_HELD := test_mode

# the core with every changed unit but the SRAM wrapper as a box, proved on its own above. The
# boxes take their pins from this RTL on both sides, so the scan_en pin that release 1.4 leaves
# open is an x of the golden, which may then take the candidate's 0; scan_en is tied low on both
# sides, because the checker takes a held input for a live one at a box pin
core_TOP := porthole_core
core_CLOCKS := core_clk link_clk cam_pclk
core_HELD := test_mode
core_GOLDEN_TIED := scan_en
core_BOXES := psl_registers psl_mbist psl_link_fifo psl_video_ingress psl_eth_ingress psl_audio_ingress \
    psl_event_ingress psl_upstream
core_CUT := u_sram_*.a_rdata u_sram_*.b_rdata
core_REGISTERS := free

# a wrong gate enable, which must be found
link_fifo_bad_TOP := psl_link_fifo
link_fifo_bad_CLOCKS := wr_clk rd_clk
link_fifo_bad_HELD := test_mode
link_fifo_bad_RTL := $(subst rtl/psl_link_fifo.sv,$(EQUIV_14_BAD),$(EQUIV_14_RTL))
link_fifo_bad_EXPECT := 1

equiv_14_clocks = $(or $($(1)_CLOCKS),clk)
equiv_14_rtl = $(or $($(1)_RTL),$(EQUIV_14_RTL))
equiv_14_expect = $(or $($(1)_EXPECT),0)
equiv_14_tied = $(filter-out $($(1)_HELD),scan_en)

# golden sources from the release commit
$(EQUIV_14)/golden/patched: tools/equiv.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(EQUIV_14_RELEASE) rtl | tar -x -C $(@D)
	git show $(EQUIV_14_RELEASE):$(EQUIV_14_PATCH) | patch -s -p1 -d $(@D)
	touch $@

# cut registers: aliases of their nets lose their names first, so that both sides get the same ports
equiv_14_cut = $(if $($(1)_CUT), \
    'select -set named $(addprefix w:,$($(1)_CUT))' \
    'select -set cut @named %x1:+[Q] c:* %i %x1:+[Q] @named %i' \
    'rename -hide @cut %a @cut %d' \
    'opt_clean' \
    'expose -evert-dff @cut %x1:+[Q]' \
    'delete -port x:* w:*.c %i' \
    'opt_clean')

equiv_14_golden_rtl = $(foreach file,$(EQUIV_14_RTL), \
    $(if $(filter $(basename $(notdir $(file))),$($(1)_BOXES)),$(file),$(EQUIV_14)/golden/$(file)))

$(EQUIV_14)/%/golden/ref.v: $(EQUIV_14)/golden/patched $(EQUIV_14_RTL) tools/equiv.mk
	@mkdir -p $(@D)
	gatesyn ref --top $($*_TOP) $(addprefix -G ,$($*_PARAMETERS)) $(addprefix --blackbox ,$($*_BOXES)) \
	    --threads 4 $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(@D)/findings.txt -o $@ \
	    $(call equiv_14_golden_rtl,$*) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)

equiv_14_tie = $(foreach port,$(2),'delete -port $($(1)_TOP)/$(port)' "connect -nounset -set $(port) 1'b0")

$(EQUIV_14)/%/golden/design.v: $(EQUIV_14)/%/golden/ref.v
	$(if $($*_CUT)$($*_GOLDEN_TIED),printf '%s\n' $(foreach lib,$(EQUIV_LIBS),'read_liberty -lib $(lib)') \
	    'read_verilog -icells $<' 'hierarchy -top $($*_TOP)' $(call equiv_14_tie,$*,$($*_GOLDEN_TIED)) \
	    $(call equiv_14_cut,$*) 'write_verilog -noattr -noexpr $@' > $(@D)/cut.ys \
	    && yosys -q -l $(@D)/cut.log -s $(@D)/cut.ys, \
	    cp $< $@)

# candidate: flattened, x of a mux arm taken as the other arm, flip-flops as plain and reset cells;
# boxes are read from the golden's box file, which holds their ports alone
equiv_14_candidate_rtl = $(if $($(1)_BOXES), \
    $(filter-out $(patsubst %,rtl/%.sv,$($(1)_BOXES)),$(call equiv_14_rtl,$(1))) $(EQUIV_14)/$(1)/golden/ref.v.boxes, \
    $(call equiv_14_rtl,$(1)))

$(EQUIV_14)/%/candidate/design.v: $(EQUIV_14)/%/golden/ref.v $(EQUIV_14_RTL) $(EQUIV_14_BAD) tools/equiv.mk
	@mkdir -p $(@D)
	printf '%s\n' $(foreach lib,$(EQUIV_LIBS),'read_liberty -lib $(lib)') \
	    'read_slang --ignore-assertions $(if $($*_BOXES),--empty-blackboxes) $(call equiv_14_candidate_rtl,$*) \
	        --top $($*_TOP) $(addprefix -G ,$($*_PARAMETERS))' \
	    'hierarchy -top $($*_TOP)' \
	    $(call equiv_14_tie,$*,$(call equiv_14_tied,$*)) \
	    'proc' 'flatten' 'opt_expr -mux_undef' 'opt_clean' 'opt_dff -nodffe -nosdff' $(call equiv_14_cut,$*) \
	    'techmap' 'opt_expr -mux_undef' 'opt_clean' \
	    'dfflegalize -cell $$_DFF_P_ 0 -cell $$_DFF_PN0_ 0 -cell $$_DFF_PN1_ 0' \
	    'write_verilog -noattr -noexpr $@' > $(@D)/lower.ys
	yosys -q -l $(@D)/lower.log -s $(@D)/lower.ys

# the job: scan_en and test_mode low, registers paired where the names allow it, gates as enables;
# the pulse rule is off because gated clocks and asynchronous clocks meet in most units, and the
# sign-off's gating check covers the gates' timing
EQUIV_14_BUDGET ?= 900

$(EQUIV_14)/%/verdict.txt: $(EQUIV_14)/%/golden/design.v $(EQUIV_14)/%/candidate/design.v
	printf '%s\n' \
	    'input_paths:' \
	    "  - ['golden/design.v', 'golden/ref.v.boxes']" \
	    "  - ['candidate/design.v', 'golden/ref.v.boxes']" \
	    'verilog_design1_top: $($*_TOP)' \
	    'verilog_design2_top: $($*_TOP)' \
	    'liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]' \
	    $(if $($*_RESET),'mode: reset' 'reset: {$($*_RESET): 0}' 'reset_cycles: $($*_RESET_CYCLES)', \
	        $(if $(filter free,$($*_REGISTERS)),'mode: replace','registers: paired')) \
	    $(if $($*_BOXES),'golden_x: dont_care') \
	    $(if $($*_RACE),'race: $($*_RACE)') \
	    'coarse_cells: true' \
	    'fine_cells: both' \
	    'clock: [$(subst $(space),$(comma) ,$(call equiv_14_clocks,$*))]' \
	    $(if $($*_HELD),'constants: {$(subst @, ,$(subst $(space),$(comma) ,$(addsuffix :@0,$($*_HELD))))}') \
	    'clock_gates: as_enables' \
	    'control_rule: off' \
	    'max_reported_differences: 64' \
	    'budget_wall_s: $(EQUIV_14_BUDGET)' \
	    'threads: 4' \
	    'report_json: report.json' \
	    'log_file: eqcheck.log' > $(@D)/job.yaml
	rm -f $@ $(@D)/report.json
	(cd $(@D) && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	    verdict=$$(grep -h 'Verdict' $(@D)/eqcheck.out | sed 's/.*Verdict: //'); \
	    seconds=$$(python3 -c "import json; print(round(json.load(open('$(@D)/report.json'))['resources']['wall_s'], 1))" 2>/dev/null); \
	    echo "$* exit $$status expected $(call equiv_14_expect,$*) $${seconds:-?} s: $$verdict" | cut -c1-400 > $(@D)/result.txt; \
	    cat $(@D)/result.txt; \
	    if [ $$status -eq $(call equiv_14_expect,$*) ]; then cp $(@D)/result.txt $@; else exit 1; fi

$(EQUIV_14)/summary.txt: $(foreach unit,$(EQUIV_14_UNITS),$(EQUIV_14)/$(unit)/verdict.txt)
	cat $^ > $@

equiv-1.4: $(EQUIV_14)/summary.txt
	@cat $<

equiv-1.4-bad: $(EQUIV_14)/link_fifo_bad/verdict.txt
