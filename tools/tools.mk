SYNTH := gatesyn
PNR := laypnr

# the router's own commands that the layout stages call by neutral names
export FLOW_HOOKS := tools/hooks.tcl
FLOW_SETTINGS += $(FLOW_HOOKS)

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

$(SPARES_DB): $(STITCH_DB) flow/spares.tcl $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	$(PNR) -threads $(THREADS) -no_splash -log $(BUILD)/logs/3_2_spares.log -exit flow/spares.tcl
	tools/check_log.sh $(BUILD)/logs/3_2_spares.log || { rm -f $@; exit 1; }

$(PLACE_DB): $(SPARES_DB) flow/repair.tcl $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	$(PNR) -threads $(PLACE_THREADS) -no_splash -log $(BUILD)/logs/3_3_place.log -exit flow/repair.tcl
	tools/check_log.sh $(BUILD)/logs/3_3_place.log || { rm -f $@; exit 1; }

EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(foreach ram,32x46 64x64 128x64,$(PLATFORM_DIR)/lib/NLDM/fakeregfile_$(ram).lib)
comma := ,
space := $(subst ,, )
EQUIV_PARAMETERS = $(if $(EQ_TAPS),--parameter EQ_TAPS=$(EQ_TAPS))

# equivalence in functional mode, scan_out taken off both sides: the synthesized netlist
# against the RTL, with the synthesized clock gates read as enables, and the placed netlist
# against the synthesized one
drop_scan_out = python3 -c 'import re,sys; s=open(sys.argv[1]).read(); s=re.sub(r",\s*scan_out\b", "", s, count=1); s=re.sub(r"\boutput (\[7:0\] )?scan_out;", r"wire \1scan_out;", s); open(sys.argv[2],"w").write(s)'
equiv_job = sed "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))|" $(1) > $(2)/job.yaml

# netlist $(1) of RTL files $(2), with the hints $(3), checked in folder $(4)
# the job holds scan_mode at 0, and the checker reads the synthesized clock gates behind
# the test clock muxes as enables only once these are folded into buffers on both sides
define equiv_rtl_run
	rm -rf $(4)
	mkdir -p $(4)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out $(EQUIV_PARAMETERS) \
	  -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1 || { tail -n 20 $(4)/ref.log; exit 1; }
	$(drop_scan_out) $(1) $(4)/in/net.v
	python3 tools/fold_test_mux.py $(4)/in/ref.v $(4)/in/net.v
	cp -r $(3) $(4)/in/hints
	$(call equiv_job,tools/equiv.yaml,$(4))
	cd $(4) && eqcheck --config job.yaml
endef

.PHONY: equiv equiv-rtl equiv-layout

equiv: equiv-rtl equiv-layout

equiv-rtl: $(NETLIST) tools/equiv.yaml tools/fold_test_mux.py
	$(call equiv_rtl_run,$(NETLIST),$(RTL),$(BUILD)/synth/hints,$(EQUIV_DIR)/rtl)

equiv-layout: $(PLACE_DB)
	rm -rf $(EQUIV_DIR)/layout
	mkdir -p $(EQUIV_DIR)/layout/in
	$(drop_scan_out) $(NETLIST) $(EQUIV_DIR)/layout/in/synth.v
	$(drop_scan_out) $(BUILD)/3_3_place.v $(EQUIV_DIR)/layout/in/net.v
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out $(EQUIV_PARAMETERS) \
	  -o $(EQUIV_DIR)/layout/in/ref.v $(RTL) > $(EQUIV_DIR)/layout/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/layout/ref.log; exit 1; }
	$(call equiv_job,tools/equiv_layout.yaml,$(EQUIV_DIR)/layout)
	cd $(EQUIV_DIR)/layout && eqcheck --config job.yaml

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

$(CTS_DB): $(PLACE_DB) flow/cts.tcl flow/stage_report.tcl scripts/clock_report.tcl $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	$(PNR) -threads $(PLACE_THREADS) -no_splash -log $(BUILD)/logs/4_1_cts.log -exit flow/cts.tcl
	tools/check_log.sh $(BUILD)/logs/4_1_cts.log || { rm -f $@; exit 1; }

# hold in each session of one mode and corner: functional at FF, then shift at SS and FF
hold_run = $(PNR) -threads $(PLACE_THREADS) -no_splash -log $(BUILD)/logs/$(1).log -exit flow/hold.tcl

$(CTS_HOLD_DB): $(CTS_DB) flow/hold.tcl flow/libs.tcl flow/stage_report.tcl $(SHIFT_SEQ_LIBS) $(FLOW_SETTINGS)
	HOLD_IN=4_1_cts HOLD_OUT=4_2_func_ff HOLD_CORNER=FF $(call hold_run,4_2_func_ff)
	HOLD_IN=4_2_func_ff HOLD_OUT=4_2_shift_ss HOLD_CORNER=SS SDC_FILE=$(SDC_SHIFT) $(call hold_run,4_2_shift_ss)
	HOLD_IN=4_2_shift_ss HOLD_OUT=4_2_cts_hold HOLD_CORNER=FF SDC_FILE=$(SDC_SHIFT) $(call hold_run,4_2_cts_hold)
	for log in 4_2_func_ff 4_2_shift_ss 4_2_cts_hold; do tools/check_log.sh $(BUILD)/logs/$$log.log || { rm -f $@; exit 1; }; done

$(GROUTE_DB): $(CTS_HOLD_DB) flow/groute.tcl flow/stage_report.tcl scripts/clock_report.tcl $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	$(PNR) -threads $(PLACE_THREADS) -no_splash -log $(BUILD)/logs/5_1_groute.log -exit flow/groute.tcl
	tools/check_log.sh $(BUILD)/logs/5_1_groute.log || { rm -f $@; exit 1; }

# hold on the global routes, then the slow corner again in functional mode
$(GROUTE_HOLD_DB): $(GROUTE_DB) flow/hold.tcl flow/libs.tcl flow/stage_report.tcl scripts/clock_report.tcl $(SHIFT_SEQ_LIBS) $(FLOW_SETTINGS)
	HOLD_IN=5_1_groute HOLD_OUT=5_2_func_ff HOLD_CORNER=FF $(call hold_run,5_2_func_ff)
	HOLD_IN=5_2_func_ff HOLD_OUT=5_2_shift_ss HOLD_CORNER=SS SDC_FILE=$(SDC_SHIFT) $(call hold_run,5_2_shift_ss)
	HOLD_IN=5_2_shift_ss HOLD_OUT=5_2_groute_hold HOLD_CORNER=FF SDC_FILE=$(SDC_SHIFT) $(call hold_run,5_2_groute_hold)
	for log in 5_2_func_ff 5_2_shift_ss 5_2_groute_hold; do tools/check_log.sh $(BUILD)/logs/$$log.log || { rm -f $@; exit 1; }; done
	DB=$@ CORNER=SS $(PNR) -threads $(THREADS) -no_splash -log $(BUILD)/logs/5_2_groute_hold_SS.log -exit scripts/clock_report.tcl

# clock insertion, skew and slack of a saved stage at one corner, on REPORT_SPEF if given
REPORT_CORNER ?= SS
REPORT_DB ?= $(GROUTE_HOLD_DB)
clock-report:
	@mkdir -p $(BUILD)/logs
	DB=$(REPORT_DB) CORNER=$(REPORT_CORNER) $(if $(REPORT_SPEF),SPEF=$(REPORT_SPEF)) $(PNR) -threads $(THREADS) -no_splash \
	  -log $(BUILD)/logs/clock_$(notdir $(basename $(REPORT_DB)))_$(REPORT_CORNER).log -exit scripts/clock_report.tcl

# scan shift through every chain of the placed netlist, ends on SCAN PASS
SCAN_DIR ?= build/scan$(OUTLINE_TAG)
SCAN_NETLIST ?= $(BUILD)/3_3_place.v
SCAN_REPORT ?= $(BUILD)/reports/check_floorplan.txt

.PHONY: scan-shift four-state

scan-shift: $(PLACE_DB) scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	@[ $(SCAN_REPORT) -nt $(PLACE_DB) ] || $(MAKE) --no-print-directory check-floorplan
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_DIR)
	$(SIM) sim -f $(SCAN_DIR)/scan_shift.f --top scan_shift_tb --seed 1 -nospecify --threads $(THREADS) \
	  --cache $(SCAN_DIR)/cache > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep -E "^(scan_shift:|ERROR)" $(SCAN_DIR)/scan_shift.log; \
	  tail -n 3 $(SCAN_DIR)/scan_shift.log | grep -q "SCAN PASS" && [ $$status -eq 0 ] \
	    && echo "scan-shift: pass" || { echo "scan-shift: FAIL ($(SCAN_DIR)/scan_shift.log)"; exit 1; }

# the bench's reset test on the RTL in four states, ends on BENCH PASS
FOUR_STATE_DIR ?= build/scan
FOUR_STATE_RTL ?= rtl
FOUR_STATE_BENCH ?= tb

four-state: $(FOUR_STATE_BENCH)/bench.f $(FOUR_STATE_BENCH)/zanzibar_prml_tb.sv
	@mkdir -p $(FOUR_STATE_DIR)
	sh scripts/sim_cells.sh $(FOUR_STATE_DIR)/cells > /dev/null
	sed -e 's|^build/bench/cells/|$(FOUR_STATE_DIR)/cells/|' -e 's|^-y rtl$$|-y $(FOUR_STATE_RTL)|' -e 's|^rtl/|$(FOUR_STATE_RTL)/|' \
	  -e 's|^tb/|$(FOUR_STATE_BENCH)/|' $(FOUR_STATE_BENCH)/bench.f > $(FOUR_STATE_DIR)/four_state.f
	$(SIM) sim -f $(FOUR_STATE_DIR)/four_state.f --top zanzibar_prml_tb --seed 1 --threads $(THREADS) \
	  --cache $(FOUR_STATE_DIR)/cache +test=reset > $(FOUR_STATE_DIR)/four_state.log 2>&1; status=$$?; \
	  grep -q "^BENCH PASS" $(FOUR_STATE_DIR)/four_state.log && [ $$status -eq 0 ] \
	    && echo "four-state: pass" || { grep -E "^(bench|BENCH)" $(FOUR_STATE_DIR)/four_state.log | tail -n 8; \
	    echo "four-state: FAIL ($(FOUR_STATE_DIR)/four_state.log)"; exit 1; }

# the bench's reset test from random register values in the design, one run a seed, each ends on BENCH PASS
RANDOM_INIT_DIR ?= build/random_init
RANDOM_INIT_SEEDS ?= 1 2 3 4 5 6 7 8
RANDOM_INIT_RTL ?= rtl
RANDOM_INIT_BENCH ?= tb

.PHONY: random-init

random-init: $(RANDOM_INIT_BENCH)/bench.f $(RANDOM_INIT_BENCH)/zanzibar_prml_tb.sv
	@mkdir -p $(RANDOM_INIT_DIR)
	sh scripts/sim_cells.sh $(RANDOM_INIT_DIR)/cells > /dev/null
	sed -e 's|^build/bench/cells/|$(RANDOM_INIT_DIR)/cells/|' -e 's|^-y rtl$$|-y $(RANDOM_INIT_RTL)|' -e 's|^rtl/|$(RANDOM_INIT_RTL)/|' \
	  -e 's|^tb/|$(RANDOM_INIT_BENCH)/|' $(RANDOM_INIT_BENCH)/bench.f > $(RANDOM_INIT_DIR)/bench.f
	@failed=0; for seed in $(RANDOM_INIT_SEEDS); do \
	  log=$(RANDOM_INIT_DIR)/reset_seed$$seed.log; \
	  $(SIM) sim -f $(RANDOM_INIT_DIR)/bench.f --top zanzibar_prml_tb --seed 1 --threads $(THREADS) \
	    --cache $(RANDOM_INIT_DIR)/cache --two-state=random:$$seed --two-state-module $(TOP) +test=reset \
	    > $$log 2>&1; status=$$?; \
	  if grep -q "^BENCH PASS" $$log && [ $$status -eq 0 ]; then \
	    echo "random-init seed $$seed: pass"; \
	  else \
	    grep -E "^(ERROR|BENCH FAIL)" $$log | head -n 4; \
	    echo "random-init seed $$seed: FAIL ($$log)"; failed=1; \
	  fi; \
	done; exit $$failed

ROUTE_THREADS ?= 8

# detailed route; a database that fails the router's checks is kept aside as 6_1_route_failed.odb
$(ROUTE_DB): $(GROUTE_HOLD_DB) flow/route.tcl flow/stage_report.tcl $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	$(PNR) -threads $(ROUTE_THREADS) -no_splash -log $(BUILD)/logs/6_1_route.log -exit flow/route.tcl \
	  || { [ ! -f $@ ] || mv $@ $(BUILD)/6_1_route_failed.odb; exit 1; }
	tools/check_log.sh $(BUILD)/logs/6_1_route.log || { rm -f $@; exit 1; }

# hold on the detailed routes, in the order of the global route's hold sessions
route_hold_run = $(PNR) -threads $(ROUTE_THREADS) -no_splash -log $(BUILD)/logs/$(1).log -exit flow/route_hold.tcl

$(ROUTE_HOLD_DB): $(ROUTE_DB) flow/route_hold.tcl flow/libs.tcl flow/stage_report.tcl $(SHIFT_SEQ_LIBS) $(FLOW_SETTINGS)
	HOLD_IN=6_1_route HOLD_OUT=6_2_func_ff HOLD_CORNER=FF $(call route_hold_run,6_2_func_ff)
	HOLD_IN=6_2_func_ff HOLD_OUT=6_2_shift_ss HOLD_CORNER=SS SDC_FILE=$(SDC_SHIFT) $(call route_hold_run,6_2_shift_ss)
	HOLD_IN=6_2_shift_ss HOLD_OUT=6_2_route_hold HOLD_CORNER=FF SDC_FILE=$(SDC_SHIFT) $(call route_hold_run,6_2_route_hold)
	for log in 6_2_func_ff 6_2_shift_ss 6_2_route_hold; do tools/check_log.sh $(BUILD)/logs/$$log.log || { rm -f $@; exit 1; }; done

# fillers and final timing at SS, then hold at FF on the same extraction
# the final timing in the other modes and corners, one session each
# the block's grade in its own sessions, named 6_final_block_*; shift mode does not depend on the grade
final_report_run = REPORT_CORNER=$(1) SDC_FILE=constraints/$(2).sdc REPORT_STAGE=6_final_$(if $(3),$(3)_)$(2)_$(1) \
  $(if $(3),$(call grade_env,$(3))) $(PNR) -threads $(THREADS) -no_splash \
  -log $(BUILD)/logs/6_final_$(if $(3),$(3)_)$(2)_$(1).log -exit flow/final_report.tcl

$(FINAL_DB): $(ROUTE_HOLD_DB) flow/finish.tcl flow/final_report.tcl flow/libs.tcl flow/stage_report.tcl scripts/clock_report.tcl $(SHIFT_SEQ_LIBS) $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	$(PNR) -threads $(THREADS) -no_splash -log $(BUILD)/logs/6_final.log -exit flow/finish.tcl || { rm -f $@; exit 1; }
	tools/check_log.sh $(BUILD)/logs/6_final.log || { rm -f $@; exit 1; }
	DB=$@ CORNER=FF SPEF=$(BUILD)/6_final.spef $(PNR) -threads $(THREADS) -no_splash \
	  -log $(BUILD)/logs/6_final_FF.log -exit scripts/clock_report.tcl || { rm -f $@; exit 1; }
	$(call final_report_run,FF,func) || { rm -f $@; exit 1; }
	$(call final_report_run,SS,shift) || { rm -f $@; exit 1; }
	$(call final_report_run,FF,shift) || { rm -f $@; exit 1; }
	$(call final_report_run,SS,func,block) || { rm -f $@; exit 1; }
	$(call final_report_run,FF,func,block) || { rm -f $@; exit 1; }

$(FINAL_GDS): $(FINAL_DB) scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd in_def=$(BUILD)/6_final.def -rd platform=$(PLATFORM_DIR) -rd out_gds=$@ \
	  > $(BUILD)/logs/6_gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/6_gds.log; rm -f $@; exit 1; }
	grep -E "^stream_gds" $(BUILD)/logs/6_gds.log

# timing views and abstract of VIEWS_DB, one session a corner, mode and grade
# every SDC of the folder is written here, and the old ones go first, so that none
# of an earlier run or naming is handed off; the block's functional sessions write
# the models, parasitics, abstract and netlist, and the other grades' only their SDC
views_run = VIEWS_CORNER=$(1) SDC_FILE=constraints/$(2).sdc VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
  $(call grade_env,$(3)) $(call names_env,$(3)) \
  $(PNR) -threads $(THREADS) -no_splash -log $(VIEWS_DIR)/logs/views$(call grade_tag,$(3))_$(2)_$(1).log -exit flow/views.tcl

# the four sessions of grade $(1) and their logs
# the empty line before endef ends the last recipe line, so that the next grade's starts a line of its own
define views_grade
	$(call views_run,SS,func,$(1)) || { rm -f $(VIEWS); exit 1; }
	$(call views_run,FF,func,$(1)) || { rm -f $(VIEWS); exit 1; }
	$(call views_run,SS,shift,$(1)) || { rm -f $(VIEWS); exit 1; }
	$(call views_run,FF,shift,$(1)) || { rm -f $(VIEWS); exit 1; }
	for run in func_SS func_FF shift_SS shift_FF; do \
	  tools/check_log.sh $(VIEWS_DIR)/logs/views$(call grade_tag,$(1))_$$run.log || { rm -f $(VIEWS); exit 1; }; \
	done

endef

$(VIEWS) &: $(VIEWS_DB) flow/views.tcl flow/libs.tcl $(SDC_ALL) $(FLOW_SETTINGS)
	@mkdir -p $(VIEWS_DIR)/logs
	rm -f $(VIEWS_DIR)/*.sdc
	$(foreach grade,$(CHECK_GRADES),$(call views_grade,$(grade)))

# the six relations among clk_1x, clk_h and clk_q on the views' parasitics, one session
# a corner and grade
define crossing_table_rule
$(BUILD)/reports/$(CROSSING_NAME)$(call grade_tag,$(1))_$(2).rst: $(VIEWS_DIR)/$(NAME)_$(2).spef scripts/crossing_table.tcl \
  scripts/rst_table.tcl tests/corner_libs.tcl $(SDC_ALL) $(FLOW_SETTINGS)
	DB=$(VIEWS_DB) CORNER=$(2) SPEF=$$< TABLE=$$@ $(call grade_env,$(1)) $(PNR) -threads $(THREADS) -no_splash \
	  -log $(VIEWS_DIR)/logs/$(CROSSING_NAME)$(call grade_tag,$(1))_$(2).log -exit scripts/crossing_table.tcl || { rm -f $$@; exit 1; }
endef
$(foreach grade,$(CHECK_GRADES),$(foreach corner,SS FF,$(eval $(call crossing_table_rule,$(grade),$(corner)))))

# div_sync phase and formatter port on the RTL and the routed netlist, each run ends on DIV_SYNC PASS
# netlist_SS and netlist_FF take SDF written from the routed SPEF, the other runs are at zero delay
# every run is made at each grade's clk_1x period, and the SDF serves them all; a run of a grade
# other than the block's takes its name after the run's first word (netlist_fast_SS)
DIV_SYNC_DIR ?= build/div_sync$(OUTLINE_TAG)
DIV_SYNC_GRADES ?= $(CHECK_GRADES)
DIV_SYNC_RTL ?= rtl
DIV_SYNC_NETLIST ?= $(BUILD)/6_final.v
DIV_SYNC_SPEF ?= $(BUILD)/6_final.spef
DIV_SYNC_RUNS ?= rtl netlist netlist_SS netlist_FF
DIV_SYNC_BENCH ?= tests/div_sync/div_sync_tb.sv
DIV_SYNC_RAMS := $(sort $(wildcard tb/models/fakeregfile_*.v))
DIV_SYNC_SDF := $(patsubst netlist_%,$(DIV_SYNC_DIR)/sdf/$(NAME)_%.sdf,$(filter netlist_%,$(DIV_SYNC_RUNS)))
# timing checks are counted from the bench's rst_n release on, since the netlist starts from X
DIV_SYNC_RELEASE_PS := 100000

.PHONY: div-sync

$(DIV_SYNC_DIR)/cells/asap7_sl_cells.v: scripts/sim_cells.sh $(RTL)
	sh scripts/sim_cells.sh $(@D) > /dev/null

$(DIV_SYNC_DIR)/netlist/cells.v: $(DIV_SYNC_NETLIST) tests/div_sync/netlist_cells.py scripts/scan_shift.py
	python3 tests/div_sync/netlist_cells.py $(DIV_SYNC_NETLIST) $@

$(DIV_SYNC_DIR)/sdf/$(NAME)_%.sdf: $(DIV_SYNC_NETLIST) $(DIV_SYNC_SPEF) tests/div_sync/write_sdf.tcl tests/corner_libs.tcl
	@mkdir -p $(@D)
	CORNER=$* NETLIST=$(DIV_SYNC_NETLIST) SPEF=$(DIV_SYNC_SPEF) SDF=$@ \
	  sta -no_splash -threads $(THREADS) -exit tests/div_sync/write_sdf.tcl > $(@D)/write_sdf_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/write_sdf_$*.log; rm -f $@; exit 1; }
	grep -E "^write_sdf" $(@D)/write_sdf_$*.log

div-sync: $(if $(filter rtl,$(DIV_SYNC_RUNS)),$(DIV_SYNC_DIR)/cells/asap7_sl_cells.v) \
  $(if $(filter netlist%,$(DIV_SYNC_RUNS)),$(DIV_SYNC_DIR)/netlist/cells.v) $(DIV_SYNC_SDF) $(DIV_SYNC_BENCH)
	@failed=0; $(foreach grade,$(DIV_SYNC_GRADES),$(call div_sync_grade,$(call grade_tag,$(grade)),$(word 1,$(GRADE_$(grade))))) exit $$failed

# the runs at the grade whose files take the tag $(1), with clk_1x at $(2) ps
define div_sync_grade
for run in $(DIV_SYNC_RUNS); do \
	  base=$${run%%_*}; name=$${base}$(1)$${run#$$base}; \
	  case $$run in \
	    rtl) design="$(patsubst rtl/%,$(DIV_SYNC_RTL)/%,$(RTL)) $(DIV_SYNC_RAMS) $(DIV_SYNC_DIR)/cells/asap7_sl_cells.v"; \
	      options="+design=rtl:$(DIV_SYNC_RTL)";; \
	    netlist) design="$(DIV_SYNC_DIR)/netlist/cells.v $(DIV_SYNC_RAMS) $(DIV_SYNC_NETLIST)"; \
	      options="+define+NETLIST -nospecify +design=netlist:$(DIV_SYNC_NETLIST)";; \
	    netlist_SS|netlist_FF) corner=$${run#netlist_}; mtm=$$([ $$corner = SS ] && echo max || echo min); \
	      design="$(DIV_SYNC_DIR)/netlist/cells.v $(DIV_SYNC_RAMS) $(DIV_SYNC_NETLIST)"; \
	      options="+define+NETLIST +design=netlist:$(DIV_SYNC_NETLIST) +sdf=$$corner-$$mtm \
	        -sdf $$mtm:div_sync_tb.dut=$(DIV_SYNC_DIR)/sdf/$(NAME)_$$corner.sdf -tchk_report $(DIV_SYNC_DIR)/$$name.tchk";; \
	    *) echo "div-sync: no run $$run"; exit 1;; \
	  esac; \
	  log=$(DIV_SYNC_DIR)/$$name.log; \
	  rm -f $(DIV_SYNC_DIR)/$$name.tchk; \
	  $(SIM) sim $$design $(DIV_SYNC_BENCH) --top div_sync_tb -G CLK_1X_PS=$(2) --seed 1 --threads $(THREADS) \
	    --cache $(DIV_SYNC_DIR)/cache $$options > $$log 2>&1; status=$$?; \
	  grep -E "^(div_sync|DIV_SYNC)| MISS " $$log; \
	  late=0; \
	  if [ -n "$${corner:-}" ]; then \
	    sdf=$$(grep -E "^\[sdf\]" $$log); \
	    echo "sdf: $$(echo "$$sdf" | grep -oE "cells [0-9]+/[0-9]+ matched|IOPATH [0-9]+ \([0-9]+ applied\)|parse errors [0-9]+" | paste -sd,)"; \
	    echo "$$sdf" | grep -qE "cells ([0-9]+)/\1 matched.*parse errors 0;" || { echo "div-sync $$name: SDF not applied whole"; status=1; }; \
	    if [ -f $(DIV_SYNC_DIR)/$$name.tchk ]; then \
	      late=$$(awk -v from=$(DIV_SYNC_RELEASE_PS) 'NR > 1 && $$1 >= from' $(DIV_SYNC_DIR)/$$name.tchk | wc -l); \
	      echo "timing checks: $$(($$(wc -l < $(DIV_SYNC_DIR)/$$name.tchk) - 1 - late)) violations before the rst_n release, $$late after"; \
	    else echo "div-sync $$name: no timing check report"; status=1; fi; \
	  fi; \
	  tail -n 3 $$log | grep -q "^DIV_SYNC PASS (.*, clk_1x at $(2) ps)" && [ $$status -eq 0 ] && [ $$late -eq 0 ] \
	    && echo "div-sync $$name: pass" || { echo "div-sync $$name: FAIL ($$log)"; failed=1; }; \
	  corner=; \
	done;
endef

# any Tcl script on a saved database, named by SCRIPT and SCRIPT_DB
SCRIPT_DB ?= $(FINAL_DB)

.PHONY: db-script

db-script:
	@[ -n "$(SCRIPT)" ] || { echo "db-script: no SCRIPT given"; exit 1; }
	DB=$(SCRIPT_DB) $(PNR) -threads $(THREADS) -no_splash -exit $(SCRIPT)

# the smallest case of the checker's limit on clock gates: a synthesized gate behind the project's
# test clock mux and RTL clock gate, left undecided by release 1.1's job and proved by the job of
# make equiv-rtl, which holds scan_mode at 0 and folds the mux
EQUIV_GATE_DIR = $(realpath build)/equiv_gate
EQUIV_GATE_RTL := tests/equiv_gate/gate_nest.sv rtl/clock_mux.sv rtl/clock_gate.sv rtl/reset_sync.sv

.PHONY: equiv-gate-case

equiv-gate-case: $(EQUIV_GATE_RTL) tests/equiv_gate/gate_nest.sdc tools/equiv_gate_case.tcl tools/equiv_gate.yaml tools/fold_test_mux.py
	@mkdir -p build
	rm -rf $(EQUIV_GATE_DIR)
	mkdir -p $(EQUIV_GATE_DIR)/syn/stages
	$(SYNTH) tools/equiv_gate_case.tcl $(EQUIV_GATE_DIR)/syn $(EQUIV_GATE_RTL) > $(EQUIV_GATE_DIR)/syn/synth.log 2>&1 \
	  || { tail -n 20 $(EQUIV_GATE_DIR)/syn/synth.log; exit 1; }
	@for run in as_synthesized folded; do \
	  dir=$(EQUIV_GATE_DIR)/$$run; mkdir -p $$dir/in; \
	  $(SYNTH) ref --top gate_nest $(addprefix --lib ,$(EQUIV_LIBS)) -o $$dir/in/ref.v $(EQUIV_GATE_RTL) > $$dir/ref.log 2>&1 \
	    || { tail -n 20 $$dir/ref.log; exit 1; }; \
	  cp $(EQUIV_GATE_DIR)/syn/gate_nest.v $$dir/in/net.v; \
	  cp -r $(EQUIV_GATE_DIR)/syn/hints $$dir/in/hints; \
	  $(call equiv_job,tools/equiv_gate.yaml,$$dir); \
	  if [ $$run = folded ]; then \
	    python3 tools/fold_test_mux.py --mux u_mux.u_ao22 $$dir/in/ref.v $$dir/in/net.v || exit 1; \
	    sed -i 's/^constants: {scan_en: 0}$$/constants: {scan_en: 0, scan_mode: 0}/' $$dir/job.yaml; \
	  fi; \
	  (cd $$dir && eqcheck --config job.yaml > run.out 2>&1); echo $$? > $$dir/status; \
	  echo "equiv-gate-case $$run: exit $$(cat $$dir/status), $$(grep -o 'Verdict: [A-Z]*' $$dir/run.out | tail -n 1)"; \
	done
	@[ $$(cat $(EQUIV_GATE_DIR)/as_synthesized/status) = 2 ] && [ $$(cat $(EQUIV_GATE_DIR)/folded/status) = 0 ] \
	  && echo "equiv-gate-case: as stated, undecided by release 1.1's job and proved with the test mux folded" \
	  || { echo "equiv-gate-case: the checker no longer behaves as stated in runs/equivalence_gate.rst"; exit 1; }
