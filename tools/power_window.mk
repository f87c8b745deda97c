# power of the routed netlist at TT over a window of the workload and over the whole workload,
# from the netlist's own switching activity in the bench's test=workload run
# the window runs from the bench's settled point after tracking and LMS are turned on at sample
# 5,900 (its stream check counts from symbol 4,000, sample 8,000) to the end of the stimulus
POWER_NETLIST ?= $(BUILD)/6_final.v
POWER_SPEF ?= $(BUILD)/6_final.spef
POWER_GRADE ?= block
POWER_WINDOW_START ?= 8000
POWER_WINDOW_END ?= 40000
POWER_MAX_UNANNOTATED_PCT ?= 1
# a sign-off run folder of the same grade, whose report.json the whole workload is set beside
POWER_SIGNOFF_RUN ?=
POWER_DIR ?= build/power_window$(OUTLINE_TAG)

power_tag := $(call grade_tag,$(POWER_GRADE))
POWER_PERIOD := $(word 1,$(GRADE_$(POWER_GRADE)))
POWER_RUN := $(POWER_DIR)/run$(power_tag)
POWER_REPORT := $(BUILD)/reports/power_window$(power_tag).rst
POWER_BENCH := tb/zanzibar_prml_tb.sv tests/power_window/window_marks.sv tests/power_window/saif_harness.cpp
POWER_RAMS := $(sort $(wildcard tb/models/fakeregfile_*.v))
POWER_SIM_BIN := $(POWER_DIR)/obj/power_window
POWER_SAIF_MARKS := $(POWER_WINDOW_START),$(POWER_WINDOW_END)

.PHONY: power-window

$(POWER_DIR)/netlist/cells.v: $(POWER_NETLIST) tests/div_sync/netlist_cells.py scripts/scan_shift.py
	python3 tests/div_sync/netlist_cells.py $(POWER_NETLIST) $@

# the netlist takes random register values from X, as sign-off's activity run does
$(POWER_SIM_BIN): $(POWER_DIR)/netlist/cells.v $(POWER_RAMS) $(POWER_NETLIST) $(POWER_BENCH)
	rm -rf $(POWER_DIR)/obj
	$(SIM) verilate --cc --exe --build -j $(THREADS) --threads 1 --timing --trace-saif --trace-underscore \
	  --x-initial unique --x-assign unique -Wno-fatal --top-module zanzibar_prml_tb --Mdir $(POWER_DIR)/obj -o power_window \
	  $(POWER_DIR)/netlist/cells.v $(POWER_RAMS) $(POWER_NETLIST) $(POWER_BENCH) > $(POWER_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/build.log; exit 1; }

# the runs to each window mark and the whole run go side by side, one thread each
power-window: $(POWER_SIM_BIN) $(POWER_SPEF) scripts/power_window.tcl scripts/power_window_saif.py scripts/rst_table.tcl \
  tests/corner_libs.tcl signoff/$(NAME)$(power_tag).limits.toml
	@[ -n "$(POWER_PERIOD)" ] || { echo "power-window: no grade $(POWER_GRADE)"; exit 1; }
	@[ $(POWER_WINDOW_START) -lt $(POWER_WINDOW_END) ] || { echo "power-window: the window ends before it starts"; exit 1; }
	rm -rf $(POWER_RUN)
	mkdir -p $(POWER_RUN) $(BUILD)/reports
	@period_ns=$$(awk 'BEGIN { printf "%.3f", $(POWER_PERIOD) / 1000 }'); pids=; \
	for part in mark_$(POWER_WINDOW_START) mark_$(POWER_WINDOW_END) whole; do \
	  case $$part in mark_*) until=+saif_until=$${part#mark_};; *) until=;; esac; \
	  $(POWER_SIM_BIN) +test=workload +period_ns=$$period_ns +verilator+seed+1 +verilator+rand+reset+2 \
	    +saif_file=$(POWER_RUN)/$$part.saif +saif_scope=TOP.zanzibar_prml_tb.dut +window_marks=$(POWER_SAIF_MARKS) $$until \
	    > $(POWER_RUN)/$$part.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -hE "^(saif_harness|BENCH|%Error)" $(POWER_RUN)/*.log; \
	[ $$failed -eq 0 ] || { echo "power-window: a simulator run failed ($(POWER_RUN))"; exit 1; }; \
	grep -q "^BENCH PASS" $(POWER_RUN)/whole.log && ! grep -q "BENCH FAIL" $(POWER_RUN)/*.log \
	  || { echo "power-window: the bench failed ($(POWER_RUN)/whole.log)"; exit 1; }; \
	for part in mark_$(POWER_WINDOW_START) mark_$(POWER_WINDOW_END); do \
	  grep -E "^power window: sample $${part#mark_} " $(POWER_RUN)/$$part.log | grep -qxFf - $(POWER_RUN)/whole.log \
	    || { echo "power-window: $$part did not stop where the whole run passed it"; exit 1; }; \
	done
	python3 scripts/power_window_saif.py $(POWER_RUN)/mark_$(POWER_WINDOW_START).saif \
	  $(POWER_RUN)/mark_$(POWER_WINDOW_END).saif $(POWER_RUN)/window.saif
	rm -f $(POWER_REPORT)
	CORNER=TT $(call grade_env,$(POWER_GRADE)) GRADE=$(POWER_GRADE) NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) \
	  LIMITS=signoff/$(NAME)$(power_tag).limits.toml SAIF_SCOPE=TOP/zanzibar_prml_tb/dut \
	  WINDOW_SAIF=$(POWER_RUN)/window.saif WHOLE_SAIF=$(POWER_RUN)/whole.saif \
	  WINDOW_TEXT="samples $(POWER_WINDOW_START) to $(POWER_WINDOW_END) of the workload" \
	  MAX_UNANNOTATED_PCT=$(POWER_MAX_UNANNOTATED_PCT) REPORT=$(POWER_REPORT) \
	  SIGNOFF_REPORT=$(if $(POWER_SIGNOFF_RUN),$(POWER_SIGNOFF_RUN)/report.json) \
	  openroad -threads $(THREADS) -no_splash -exit scripts/power_window.tcl > $(POWER_RUN)/power.log 2>&1; status=$$?; \
	  grep -E "^power_window" $(POWER_RUN)/power.log; \
	  [ $$status -eq 0 ] && [ -f $(POWER_REPORT) ] || { tail -n 5 $(POWER_RUN)/power.log; echo "power-window: FAIL ($(POWER_RUN)/power.log)"; exit 1; }
