TOP := zanzibar_prml
EQ_TAPS ?=
THREADS ?= 4
PLACE_THREADS ?= 8
# the outlines, each laid out from the same netlist in a build folder of its own: the
# block (east-west) keeps the plain names, and every other outline's folder, views and
# sign-off configurations take its name after the base name (build/flow_ns, zanzibar_prml_ns)
OUTLINES := block ns
OUTLINE ?= block
outline_tag = $(if $(filter block,$(1)),,_$(1))
OUTLINE_TAG := $(call outline_tag,$(OUTLINE))
NAME := $(TOP)$(OUTLINE_TAG)
BUILD := build/flow$(OUTLINE_TAG)
export OUTLINE
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_ALL := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_SETTINGS := flow/settings.tcl flow/outline_$(OUTLINE).tcl flow/load.tcl flow/checks.tcl flow/procs.tcl flow/report.tcl

# synthesis is shared by the outlines
NETLIST := build/flow/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/2_1_floorplan.odb
PDN_DB := $(BUILD)/2_2_pdn.odb
SCAN_DB := $(BUILD)/2_3_scan.odb
GLOBAL_DB := $(BUILD)/3_1_global.odb
STITCH_DB := $(BUILD)/3_2_stitch.odb
SPARES_DB := $(BUILD)/3_2_spares.odb
PLACE_DB := $(BUILD)/3_3_place.odb
CTS_DB := $(BUILD)/4_1_cts.odb
CTS_HOLD_DB := $(BUILD)/4_2_cts_hold.odb
GROUTE_DB := $(BUILD)/5_1_groute.odb
GROUTE_HOLD_DB := $(BUILD)/5_2_groute_hold.odb

export PLATFORM_DIR THREADS EQ_TAPS
export RESULTS := $(BUILD)
export NETLIST
export SDC_FILE := $(SDC_FUNC)

# the speed grades, as the constraints' mode variables: clk_1x's period and setup
# uncertainty in ps; the layout is closed at the 0.9 ns grade (fast) at every stage,
# and the block's 1.0 ns configuration signs the same layout off
GRADES := fast block
GRADE_fast := 900 27
GRADE_block := 1000 30
FLOW_GRADE := fast
export CLK_1X_PERIOD := $(word 1,$(GRADE_$(FLOW_GRADE)))
export CLK_1X_SETUP_UNCERTAINTY := $(word 2,$(GRADE_$(FLOW_GRADE)))
# the environment of a check under grade $(1)
grade_env = CLK_1X_PERIOD=$(word 1,$(GRADE_$(1))) CLK_1X_SETUP_UNCERTAINTY=$(word 2,$(GRADE_$(1)))
# the block's files and sign-off configuration keep their plain names, and those of every
# other grade take its name after the base name (zanzibar_prml_fast_func_SS.sdc)
grade_tag = $(if $(filter block,$(1)),,_$(1))
# checks and sign-off runs take the block's grade first
CHECK_GRADES := block $(filter-out block,$(GRADES))
SIGNOFF_CONFIGS := $(foreach grade,$(CHECK_GRADES),signoff/$(NAME)$(call grade_tag,$(grade)).toml)

# the names that the scripts take their files by under grade $(1): the outline's base name
# and the grade's tag, which only the constraints and the crossing tables carry
names_env = VIEWS_NAME=$(NAME) GRADE_TAG=$(call grade_tag,$(1))

.PHONY: all outline synth floorplan place cts groute route finish check-floorplan early image image-final equiv function unit ci \
  signoff signoff-outline outline-swap soc-port vt-share clean

# every outline, each built to its end whatever the other gave
all:
	@failed=; for outline in $(OUTLINES); do \
	  $(MAKE) --no-print-directory OUTLINE=$$outline outline || failed="$$failed $$outline"; \
	done; \
	[ -z "$$failed" ] || { echo "all: failed on$$failed"; exit 1; }

# the layout, hand-off and floorplan check of OUTLINE
outline: gds views check-floorplan

synth: $(NETLIST)
floorplan: $(SCAN_DB)
place: $(PLACE_DB)

cts: $(CTS_HOLD_DB)
groute: $(GROUTE_HOLD_DB)

ROUTE_DB := $(BUILD)/6_1_route.odb
ROUTE_HOLD_DB := $(BUILD)/6_2_route_hold.odb
FINAL_DB := $(BUILD)/6_final.odb
FINAL_GDS := $(BUILD)/6_final.gds

.PHONY: gds

route: $(ROUTE_HOLD_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS)

VIEWS_DB ?= $(FINAL_DB)
VIEWS_DIR := $(BUILD)/views
# the files of an outline take its name, and the cell in them keeps the top's, since an SoC
# takes one outline
VIEWS := $(VIEWS_DIR)/$(NAME).lef $(VIEWS_DIR)/$(NAME).v \
  $(foreach corner,SS FF,$(addprefix $(VIEWS_DIR)/$(NAME)_$(corner),.lib .spef)) \
  $(foreach grade,$(CHECK_GRADES),$(foreach corner,SS FF,$(foreach mode,func shift,\
    $(VIEWS_DIR)/$(NAME)$(call grade_tag,$(grade))_$(mode)_$(corner).sdc)))
CROSSING_NAME := crossing_table$(OUTLINE_TAG)
CROSSING_TABLES := $(foreach grade,$(CHECK_GRADES),$(foreach corner,SS FF,\
  $(BUILD)/reports/$(CROSSING_NAME)$(call grade_tag,$(grade))_$(corner).rst))

# the hand-off: views, crossing tables and, for the final database, the layout
VIEWS_LAYOUT := $(if $(filter $(FINAL_DB),$(VIEWS_DB)),1,0)
HANDOFF := $(VIEWS) $(addprefix $(VIEWS_DIR)/,$(notdir $(CROSSING_TABLES))) \
  $(if $(filter 1,$(VIEWS_LAYOUT)),$(VIEWS_DIR)/$(NAME).gds)

.PHONY: views check-views crossing-table

# each corner under each grade, every one checked before the verdict
check_views = failed=0; $(foreach grade,$(CHECK_GRADES),for corner in SS FF; do \
	  log=$(VIEWS_DIR)/logs/check_views$(call grade_tag,$(grade))_$$corner.log; \
	  $(call grade_env,$(grade)) GRADE=$(grade) $(call names_env,$(grade)) CROSSING_NAME=$(CROSSING_NAME) \
	    VIEWS_FILES="$(notdir $(HANDOFF))" VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_LAYOUT=$(VIEWS_LAYOUT) \
	    CORNER=$$corner openroad -exit -no_splash scripts/check_views.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^check_views" $$log; \
	  [ $$status -eq 0 ] || { echo "views $(grade) $$corner: FAIL ($$log)"; failed=1; }; \
	done;) exit $$failed

views: $(HANDOFF)
	@$(check_views)

# the same check on the folder as it stands, with nothing rebuilt
check-views:
	@mkdir -p $(VIEWS_DIR)/logs
	@$(check_views)

crossing-table: $(CROSSING_TABLES) $(addprefix $(VIEWS_DIR)/,$(notdir $(CROSSING_TABLES)))
	@cat $(CROSSING_TABLES)

# copies keep the time of their source, which the views check compares with the database
$(VIEWS_DIR)/crossing_table_%.rst: $(BUILD)/reports/crossing_table_%.rst
	cp -p $< $@

$(VIEWS_DIR)/$(NAME).gds: $(FINAL_GDS)
	cp -p $< $@

# worst setup path of each path group at SS and worst hold path at FF, on the routed
# netlist and the views' parasitics, one session a mode and corner
.PHONY: worst-paths

WORST_PATHS_RUNS := func_SS shift_SS func_FF shift_FF
WORST_PATHS_SEQ := $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT,$(BUILD)/libs/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
# the flow's shift-mode sessions read the same copies
SHIFT_SEQ_LIBS := $(WORST_PATHS_SEQ)

worst-paths: $(BUILD)/6_final.v $(foreach corner,SS FF,$(VIEWS_DIR)/$(NAME)_$(corner).spef) \
  $(WORST_PATHS_SEQ) scripts/worst_paths.tcl scripts/rst_table.tcl tests/corner_libs.tcl $(SDC_ALL) flow/settings.tcl
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@rm -f $(BUILD)/reports/worst_paths*
	@$(foreach grade,$(CHECK_GRADES),$(call worst_paths_grade,$(grade),$(call grade_tag,$(grade)),$(call grade_env,$(grade))))

# the four sessions and the table of grade $(1), whose files take the tag $(2)
define worst_paths_grade
for run in $(WORST_PATHS_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; log=$(BUILD)/logs/worst_paths$(2)_$$run.log; \
	  $(3) GRADE=$(1) $(call names_env,$(1)) SDC_FILE=constraints/$$mode.sdc CORNER=$$corner NETLIST=$(BUILD)/6_final.v \
	    SPEF=$(VIEWS_DIR)/$(NAME)_$$corner.spef sta -no_splash -threads $(THREADS) -exit scripts/worst_paths.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(worst_paths|Error)" $$log; \
	  [ $$status -eq 0 ] && grep -q "^worst_paths $(1) $$mode $$corner:" $$log \
	    || { echo "worst-paths $(1) $$run: FAIL ($$log)"; exit 1; }; \
	done; \
	$(3) GRADE=$(1) $(call names_env,$(1)) TABLE=$(BUILD)/reports/worst_paths$(2).rst NETLIST=$(BUILD)/6_final.v \
	  SPEF_SS=$(VIEWS_DIR)/$(NAME)_SS.spef SPEF_FF=$(VIEWS_DIR)/$(NAME)_FF.spef \
	  sta -no_splash -exit scripts/worst_paths.tcl > $(BUILD)/logs/worst_paths$(2)_table.log 2>&1 \
	  || { cat $(BUILD)/logs/worst_paths$(2)_table.log; echo "worst-paths $(1): FAIL, no table"; exit 1; }; \
	cat $(BUILD)/reports/worst_paths$(2).rst;
endef

# the worst hold path of one mode and corner, cell by cell, with the clock arrival at its
# launch and capture ends; HOLD_FROM and HOLD_TO narrow it to a port, pin or instance.
# Their values are taken unexpanded, because register names hold a dollar sign.
HOLD_MODE ?= shift
HOLD_CORNER ?= FF
HOLD_GRADE ?= block
HOLD_NETLIST ?= $(BUILD)/6_final.v
HOLD_SPEF ?= $(VIEWS_DIR)/$(TOP)_$(HOLD_CORNER).spef

.PHONY: hold-path
hold-path: $(HOLD_NETLIST) $(HOLD_SPEF) $(foreach vt,LVT RVT SLVT,$(BUILD)/libs/asap7sc7p5t_SEQ_$(vt)_$(HOLD_CORNER)_nldm_220123.lib) \
  scripts/hold_path.tcl tests/corner_libs.tcl $(SDC_ALL) flow/settings.tcl
	@mkdir -p $(BUILD)/logs
	@log=$(BUILD)/logs/hold_path_$(HOLD_MODE)_$(HOLD_CORNER).log; \
	$(call grade_env,$(HOLD_GRADE)) SDC_FILE=constraints/$(HOLD_MODE).sdc CORNER=$(HOLD_CORNER) NETLIST=$(HOLD_NETLIST) \
	  SPEF=$(HOLD_SPEF) HOLD_FROM='$(value HOLD_FROM)' HOLD_TO='$(value HOLD_TO)' \
	  sta -no_splash -threads $(THREADS) -exit scripts/hold_path.tcl > $$log 2>&1; status=$$?; \
	grep -E "^(hold_path|Error)" $$log; \
	[ $$status -eq 0 ] && grep -q "^hold_path $(HOLD_MODE) $(HOLD_CORNER):" $$log || { echo "hold-path: FAIL ($$log)"; exit 1; }

# setup endpoints that fail in sign-off's timing table ENDPOINTS_BEFORE, by unit, with their
# slack in ENDPOINTS_AFTER (func mode at SS of each run)
ENDPOINTS_AFTER ?= build/signoff/$(NAME)_fast/timing/func/SS/sta.tsv

.PHONY: endpoint-table
endpoint-table: scripts/endpoint_table.py
	@[ -n "$(ENDPOINTS_BEFORE)" ] || { echo "endpoint-table: no ENDPOINTS_BEFORE given"; exit 1; }
	@python3 scripts/endpoint_table.py $(ENDPOINTS_BEFORE) $(ENDPOINTS_AFTER)

# SEQ libraries whose clock gates pass the clock with SE at 1, written from the kit's files
$(BUILD)/libs/asap7sc7p5t_SEQ_%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%.lib scripts/icg_liberty.py
	@mkdir -p $(@D)
	@python3 scripts/icg_liberty.py $< $@

include tools/tools.mk
include tools/rf_clocks.mk
include tools/power_window.mk

check-floorplan: $(PLACE_DB)
	@mkdir -p $(BUILD)/reports
	DEF=$(BUILD)/3_3_place.def SETTINGS=flow/settings.tcl \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/reports/check_floorplan.txt 2>&1 \
	  || { grep -E "^FAIL|Error" $(BUILD)/reports/check_floorplan.txt; exit 1; }
	grep -E "^(pass|check_floorplan)" $(BUILD)/reports/check_floorplan.txt

# span of the main buses on the placed design
BUS_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) \
  $(foreach ram,32x46 64x64 128x64,$(PLATFORM_DIR)/lef/fakeregfile_$(ram).lef)

.PHONY: bus-lengths
bus-lengths: $(PLACE_DB) scripts/bus_lengths.py
	@mkdir -p $(BUILD)/reports
	python3 scripts/bus_lengths.py $(BUILD)/3_3_place.def --lef $(BUS_LEFS) > $(BUILD)/reports/bus_lengths.txt.tmp \
	  || { rm -f $(BUILD)/reports/bus_lengths.txt.tmp; exit 1; }
	@mv $(BUILD)/reports/bus_lengths.txt.tmp $(BUILD)/reports/bus_lengths.txt
	@cat $(BUILD)/reports/bus_lengths.txt

image: $(PLACE_DB)
	DEF=$(BUILD)/3_3_place.def IMAGE=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/save_image.tcl > $(BUILD)/logs/image.log 2>&1

# the routed block, and its supply grid with the macros
image-final: $(FINAL_DB)
	DEF=$(BUILD)/6_final.def IMAGE=$(BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/save_image.tcl > $(BUILD)/logs/image_final.log 2>&1
	DEF=$(BUILD)/6_final.def IMAGE=$(BUILD)/supply.png VIEW=supply QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/save_image.tcl > $(BUILD)/logs/image_supply.log 2>&1

# cell count and area by unit, kind and origin of the synthesized, placed and final netlists
BREAKDOWN_LIBS := $(wildcard $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/fakeregfile_*.lib)
BREAKDOWN_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)
BREAKDOWNS := $(foreach stage,synth place final,$(BUILD)/reports/breakdown_$(stage).rst)

.PHONY: breakdown

breakdown: $(BREAKDOWNS)

# the placed and final netlists are written with their databases (make place, make finish)
$(BUILD)/reports/breakdown_synth.rst: $(NETLIST)
$(BUILD)/reports/breakdown_place.rst: $(BUILD)/3_3_place.v
$(BUILD)/reports/breakdown_final.rst: $(BUILD)/6_final.v
$(BREAKDOWNS): scripts/breakdown.py
	@mkdir -p $(@D)
	python3 scripts/breakdown.py $(filter %.v,$^) --liberty $(BREAKDOWN_LIBS) --lef $(BREAKDOWN_LEFS) > $@.tmp \
	  || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "^(instances|placed instances|standard cells) " $@ | sed "s|^|$(notdir $@): |"

# power of one sign-off run split into standard cells by group and unit, register files'
# Liberty power by instance and the stated figures, reconciled with its report
SPLIT_RUN ?= build/signoff/$(NAME)
SPLIT_REPORT = $(BUILD)/reports/power_split_$(notdir $(SPLIT_RUN)).rst

.PHONY: power-split

power-split: scripts/power_split.py scripts/breakdown.py
	@test -f $(SPLIT_RUN)/report.json || { echo "power-split: no sign-off run at SPLIT_RUN=$(SPLIT_RUN)"; exit 1; }
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_split.py $(SPLIT_RUN) --netlist $(BUILD)/6_final.v --liberty $(BREAKDOWN_LIBS) \
	  --lef $(BREAKDOWN_LEFS) --limits signoff/$(notdir $(SPLIT_RUN)).limits.toml > $(SPLIT_REPORT).tmp \
	  || { rm -f $(SPLIT_REPORT).tmp; exit 1; }
	mv $(SPLIT_REPORT).tmp $(SPLIT_REPORT)

# every grade's configuration, each run to its verdict
early: $(PLACE_DB)
	@failed=0; for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff run $$config --early $(BUILD)/3_3_place.def"; \
	  signoff run $$config --early $(BUILD)/3_3_place.def || failed=1; \
	done; exit $$failed

# bench, coverage and mutants on the RTL
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(PLACE_THREADS) --out build/signoff/function

# the RTL's checks once, then each outline placed, with its floorplan check, its placed netlist
# against the synthesized one and the early checks under both grades;
# -k lets the other checks of an outline run past a failed one
ci:
	@failed=; \
	$(MAKE) --no-print-directory -k function unit random-init equiv-rtl || failed=" rtl"; \
	for outline in $(OUTLINES); do \
	  $(MAKE) --no-print-directory -k OUTLINE=$$outline place check-floorplan equiv-layout early || failed="$$failed $$outline"; \
	done; \
	[ -z "$$failed" ] || { echo "ci: failed on$$failed"; exit 1; }

# every outline through the sign-off command and the project's checks, each to its end
# whatever the other gave, then the checks of the RTL alone
signoff:
	@failed=; for outline in $(OUTLINES); do \
	  $(MAKE) --no-print-directory OUTLINE=$$outline signoff-outline || failed="$$failed $$outline"; \
	done; \
	for check in four-state random-init; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "signoff: failed on$$failed"; exit 1; }; \
	echo "signoff: every outline and check passed"

# the routed layout of OUTLINE under each grade's configuration, one run at a time, then
# the checks that sign-off does not make; every step runs, and the failed ones are named.
# SIGNOFF_ARGS=--release makes each run a release run
SIGNOFF_ARGS ?=
signoff-outline: gds
	@failed=; \
	for step in views crossing-table check-floorplan; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff run $$config -j $(PLACE_THREADS) $(SIGNOFF_ARGS)"; \
	  signoff run $$config -j $(PLACE_THREADS) $(SIGNOFF_ARGS) || failed="$$failed $$config"; \
	done; \
	for corner in SS FF; do \
	  $(MAKE) --no-print-directory clock-report REPORT_DB=$(FINAL_DB) REPORT_SPEF=$(BUILD)/6_final.spef REPORT_CORNER=$$corner \
	    || failed="$$failed clock-report-$$corner"; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/6_final.v || failed="$$failed scan-shift"; \
	for check in div-sync soc-port worst-paths vt-share; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "signoff $(NAME): failed on$$failed"; exit 1; }; \
	echo "signoff $(NAME): every step passed"

# SLVT share of the final layout against the 35% target, fill and taps aside; the
# final stage fails past it too, and this reads the DEF that is handed off
vt-share:
	python3 scripts/vt_share.py $(BUILD)/6_final.def

# review H1: every configuration on each outline's placed layout, sign-off's placement and
# goal checks only; the outlines have the same area, so only die_width_um and die_height_um
# tell them apart. The runs are shown as sign-off judges them, and a run that could not be
# read (exit 2) stops the target
swap_case = $(TOP)$(call outline_tag,$(1))$(call grade_tag,$(2)):build/flow$(call outline_tag,$(3))/3_3_place.def
SWAP_CASES := $(foreach config,$(OUTLINES),$(foreach grade,$(CHECK_GRADES),$(foreach layout,$(OUTLINES),\
  $(call swap_case,$(config),$(grade),$(layout)))))
SWAP_DIR := build/outline_swap

outline-swap:
	@for outline in $(OUTLINES); do $(MAKE) --no-print-directory OUTLINE=$$outline place || exit 1; done
	@mkdir -p $(SWAP_DIR)
	@for case in $(SWAP_CASES); do \
	  config=$${case%%:*}; def=$${case#*:}; \
	  out=$(SWAP_DIR)/$${config}_on_$$(basename $$(dirname $$def)); \
	  echo "signoff run signoff/$$config.toml -D layout_def=$$def --only placement,goals -v"; \
	  signoff run signoff/$$config.toml -D layout_def=$$def --only placement,goals -v --out $$out > $$out.log 2>&1; \
	  status=$$?; \
	  grep -E "die_(width|height|area)|^SIGNOFF" $$out.log; \
	  [ $$status -le 1 ] || { echo "outline-swap: $$config on $$def could not run ($$out.log)"; exit 1; }; \
	done

# the windows of the outline that its default sign-off run and its seeded DRC draws
# (--seed N --out build/signoff/drc$(OUTLINE_TAG)_seedN) checked
DRC_DRAWS = build/signoff/$(NAME) $(shell ls -dv build/signoff/drc$(OUTLINE_TAG)_seed* 2>/dev/null)
DRC_WINDOWS := build/signoff/drc_windows$(OUTLINE_TAG).rst
DRC_REST := build/signoff/drc_rest$(OUTLINE_TAG)

.PHONY: drc-windows
drc-windows:
	@mkdir -p build/signoff
	@python3 scripts/drc_windows.py -j $(THREADS) $(DRC_DRAWS) > $(DRC_WINDOWS); status=$$?; \
	  cat $(DRC_WINDOWS); exit $$status

# the kit deck on the windows that no draw checked; stock rules come from the passing draws and DRC_LEARN
PYTHON_EXE ?= python3
DRC_LEARN ?=

.PHONY: drc-rest
drc-rest:
	@mkdir -p build/signoff
	@python3 scripts/drc_windows.py -j $(THREADS) $(DRC_DRAWS) > $(DRC_WINDOWS); covered=$$?; \
	  if [ $$covered -gt 1 ]; then exit $$covered; fi; \
	  $(PYTHON_EXE) scripts/drc_rest.py -j $(THREADS) --gds $(FINAL_GDS) --def $(BUILD)/6_final.def \
	    --coverage $(DRC_WINDOWS) --work $(DRC_REST) $(DRC_DRAWS) $(DRC_LEARN) \
	    > $(DRC_REST).rst; status=$$?; \
	  cat $(DRC_REST).rst; \
	  if [ $$status -eq 0 ] && [ $$covered -ne 0 ]; then status=$$covered; fi; exit $$status

# the formatter port's constraints at a test top on the SS and FF models, with the flat block's own port slacks
SOC_PORT_DIR ?= build/soc_port$(OUTLINE_TAG)
SOC_PORT_LINES ?= tests/soc/formatter_port.sdc
SOC_PORT_FILES := $(wildcard tests/soc/*) tests/corner_libs.tcl

soc-port: $(foreach corner,SS FF,$(VIEWS_DIR)/$(NAME)_$(corner).lib \
    $(foreach grade,$(CHECK_GRADES),$(VIEWS_DIR)/$(NAME)$(call grade_tag,$(grade))_func_$(corner).sdc)) $(SOC_PORT_FILES)
	@mkdir -p $(SOC_PORT_DIR)
	@failed=0; $(foreach grade,$(CHECK_GRADES),$(call soc_port_grade,$(grade),$(call grade_tag,$(grade)),$(call grade_env,$(grade)))) exit $$failed

# both test tops and the flat block at each corner under grade $(1), whose files take the tag $(2);
# the pass line names the period that the test top's clk_1x was read with
define soc_port_grade
for corner in SS FF; do \
	  for top in soc_port_top soc_port_budget; do \
	    log=$(SOC_PORT_DIR)/$${top}$(2)_$$corner.log; \
	    $(3) $(call names_env,$(1)) CORNER=$$corner TOP=$$top VIEWS_DIR=$(VIEWS_DIR) LINES=$(SOC_PORT_LINES) sta -no_splash -exit tests/soc/soc_port.tcl \
	      > $$log 2>&1; status=$$?; \
	    grep -E "^soc_port" $$log; \
	    [ $$status -eq 0 ] && grep -q "^soc_port $$corner $$top, clk_1x $(word 1,$(GRADE_$(1))) ps: pass" $$log \
	      || { echo "soc-port $(1) $$corner $$top: FAIL ($$log)"; failed=1; }; \
	  done; \
	  log=$(SOC_PORT_DIR)/block_ports$(2)_$$corner.log; \
	  $(3) GRADE=$(1) $(call names_env,$(1)) CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) NETLIST=$(BUILD)/6_final.v SPEF=$(BUILD)/6_final.spef \
	    sta -no_splash -threads $(THREADS) -exit tests/soc/block_ports.tcl > $$log 2>&1 \
	    || { echo "soc-port $(1) $$corner block: FAIL ($$log)"; failed=1; }; \
	  [ $$(grep -c "^block_ports" $$log) -eq 3 ] || { echo "soc-port $(1) $$corner block: no slacks"; failed=1; }; \
	  grep -E "^block_ports" $$log; \
	done;
endef

clean:
	rm -rf $(BUILD)
