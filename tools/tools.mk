SYNTH := gatesyn
PNR := laypnr

$(NETLIST): $(RTL) $(SDC_ALL) tools/synth.tcl
	mkdir -p $(@D)/stages
	$(SYNTH) --run-record $(@D)/run.json tools/synth.tcl $(@D) $(RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D)/synth.log || true

$(FLOORPLAN_DB): $(NETLIST) $(SDC_ALL) flow/floorplan.tcl $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	$(PNR) -threads $(THREADS) -no_splash -log $(BUILD)/logs/2_1_floorplan.log -exit flow/floorplan.tcl
	tools/check_log.sh $(BUILD)/logs/2_1_floorplan.log || { rm -f $@; exit 1; }

$(PDN_DB): $(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	$(PNR) -threads $(THREADS) -no_splash -log $(BUILD)/logs/2_2_pdn.log -exit flow/pdn.tcl
	tools/check_log.sh $(BUILD)/logs/2_2_pdn.log || { rm -f $@; exit 1; }

$(SCAN_DB): $(PDN_DB) flow/scan_swap.tcl $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	$(PNR) -threads $(THREADS) -no_splash -log $(BUILD)/logs/2_3_scan.log -exit flow/scan_swap.tcl
	tools/check_log.sh $(BUILD)/logs/2_3_scan.log || { rm -f $@; exit 1; }

$(GLOBAL_DB): $(SCAN_DB) flow/place.tcl $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	$(PNR) -threads $(PLACE_THREADS) -no_splash -log $(BUILD)/logs/3_1_global.log -exit flow/place.tcl
	tools/check_log.sh $(BUILD)/logs/3_1_global.log || { rm -f $@; exit 1; }

$(STITCH_DB): $(GLOBAL_DB) flow/scan_stitch.tcl $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	$(PNR) -threads $(THREADS) -no_splash -log $(BUILD)/logs/3_2_stitch.log -exit flow/scan_stitch.tcl
	tools/check_log.sh $(BUILD)/logs/3_2_stitch.log || { rm -f $@; exit 1; }

$(PLACE_DB): $(STITCH_DB) flow/repair.tcl $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	$(PNR) -threads $(PLACE_THREADS) -no_splash -log $(BUILD)/logs/3_3_place.log -exit flow/repair.tcl
	tools/check_log.sh $(BUILD)/logs/3_3_place.log || { rm -f $@; exit 1; }

EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(foreach ram,32x46 64x64 128x64,$(PLATFORM_DIR)/lib/NLDM/fakeregfile_$(ram).lib)
comma := ,
space := $(subst ,, )
EQUIV_PARAMETERS = $(if $(EQ_TAPS),--parameter EQ_TAPS=$(EQ_TAPS))

# the placed netlist against the RTL, in functional mode with scan_out taken off both
equiv: $(PLACE_DB)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out $(EQUIV_PARAMETERS) \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 -c 'import re,sys; s=open(sys.argv[1]).read(); s=re.sub(r",\s*scan_out\b", "", s, count=1); s=re.sub(r"\boutput (\[7:0\] )?scan_out;", r"wire \1scan_out;", s); open(sys.argv[2],"w").write(s)' \
	  $(BUILD)/3_3_place.v $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

SIM := poppy

# unit benches, four-state, each ends on UNIT PASS
UNIT_BENCHES := detector frontend ctl adapt
UNIT_CELLS := build/unit/cells/asap7_sl_cells.v

$(UNIT_CELLS): scripts/sim_cells.sh $(RTL)
	sh scripts/sim_cells.sh $(@D)

unit: $(UNIT_CELLS)
	@mkdir -p build/unit
	@for bench in $(UNIT_BENCHES); do \
	  $(SIM) sim -f tests/unit/$$bench.f $(UNIT_CELLS) --top $${bench}_tb --seed 1 --cache build/unit/cache \
	    > build/unit/$$bench.log 2>&1; status=$$?; \
	  tail -n 3 build/unit/$$bench.log | grep -q "UNIT PASS" && [ $$status -eq 0 ] \
	    && echo "unit $$bench: pass" || { echo "unit $$bench: FAIL (build/unit/$$bench.log)"; exit 1; }; \
	done
