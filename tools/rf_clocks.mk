# register-file clock edges against their ports' enables, on the RTL and the routed netlist at zero
# delay under the bench's workload, each run ends on RF_CLOCKS PASS
RF_CLOCKS_DIR ?= build/rf_clocks$(OUTLINE_TAG)
RF_CLOCKS_RUNS ?= rtl netlist
RF_CLOCKS_RTL ?= rtl
RF_CLOCKS_NETLIST ?= $(BUILD)/6_final.v
RF_CLOCKS_TEST ?= workload
# microseconds after which the monitor ends a run; empty runs the test whole
RF_CLOCKS_US ?=
RF_CLOCKS_RAMS := $(sort $(wildcard tb/models/fakeregfile_*.v))
RF_CLOCKS_FILES := tests/rf_clocks/rf_clocks_monitor.sv tests/rf_clocks/rf_pins.py tb/zanzibar_prml_tb.sv

.PHONY: rf-clocks

$(RF_CLOCKS_DIR)/cells/asap7_sl_cells.v: scripts/sim_cells.sh $(RTL)
	sh scripts/sim_cells.sh $(@D) > /dev/null

$(RF_CLOCKS_DIR)/netlist/cells.v: $(RF_CLOCKS_NETLIST) tests/div_sync/netlist_cells.py scripts/scan_shift.py
	python3 tests/div_sync/netlist_cells.py $(RF_CLOCKS_NETLIST) $@

rf-clocks: $(if $(filter rtl,$(RF_CLOCKS_RUNS)),$(RF_CLOCKS_DIR)/cells/asap7_sl_cells.v) \
  $(if $(filter netlist,$(RF_CLOCKS_RUNS)),$(RF_CLOCKS_DIR)/netlist/cells.v) $(RF_CLOCKS_FILES)
	@failed=0; for run in $(RF_CLOCKS_RUNS); do \
	  case $$run in \
	    rtl) sources="$(patsubst rtl/%,$(RF_CLOCKS_RTL)/%,$(RTL))"; \
	      design="$$sources $(RF_CLOCKS_RAMS) $(RF_CLOCKS_DIR)/cells/asap7_sl_cells.v"; \
	      options="+design=rtl:$(RF_CLOCKS_RTL)";; \
	    netlist) sources="$(RF_CLOCKS_NETLIST)"; \
	      design="$(RF_CLOCKS_DIR)/netlist/cells.v $(RF_CLOCKS_RAMS) $(RF_CLOCKS_NETLIST)"; \
	      options="+define+NETLIST -nospecify +design=netlist:$(RF_CLOCKS_NETLIST)";; \
	    *) echo "rf-clocks: no run $$run"; exit 1;; \
	  esac; \
	  mkdir -p $(RF_CLOCKS_DIR)/$$run; \
	  log=$(RF_CLOCKS_DIR)/$$run.log; \
	  python3 tests/rf_clocks/rf_pins.py $(RF_CLOCKS_DIR)/$$run/rf_pins.svh $$run $$sources || exit 1; \
	  start=$$(date +%s); \
	  $(SIM) sim $$design tb/zanzibar_prml_tb.sv tests/rf_clocks/rf_clocks_monitor.sv +incdir+$(RF_CLOCKS_DIR)/$$run \
	    --top zanzibar_prml_tb --top rf_clocks_monitor --seed 1 --threads $(THREADS) --cache $(RF_CLOCKS_DIR)/cache \
	    $$options +test=$(RF_CLOCKS_TEST) $(if $(RF_CLOCKS_US),+rf_clocks_us=$(RF_CLOCKS_US)) > $$log 2>&1; status=$$?; \
	  grep -E "^(rf_clocks|RF_CLOCKS)" $$log; grep -E "^BENCH" $$log | tail -n 1; \
	  grep -q "^RF_CLOCKS PASS" $$log && [ $$status -eq 0 ] \
	    && echo "rf-clocks $$run: pass in $$(($$(date +%s) - start)) s" \
	    || { grep -E "^ERROR|error:" $$log | head -n 4; echo "rf-clocks $$run: FAIL ($$log)"; failed=1; }; \
	done; exit $$failed
