CHECK_OPENROAD := openroad -no_init -no_splash -exit
CHECK_WORK := build/checks
CHECK_RESULTS_A := build/flow/A/results/asap7/mau/base
CHECK_RESULTS_B := build/flow/B/results/asap7/mau/base
CHECK_STAGE ?= 3_place
CHECK_FINAL ?= 6_final
CHECK_CTS ?= 4_cts
SCAN_NETLIST ?= $(CHECK_RESULTS_A)/1_synth.v
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS := model/fakeram_256x64.sv model/fakeram7_64x256.sv

.PHONY: check-floorplan check-floorplan-bad check-utilization check-pins check-skew check-vt check-xprop check-scan

check-floorplan:
	ODB=$(CHECK_RESULTS_A)/2_floorplan.odb REVISION=A $(CHECK_OPENROAD) scripts/utilization.tcl
	ODB=$(CHECK_RESULTS_A)/$(CHECK_STAGE).odb REVISION=A $(CHECK_OPENROAD) scripts/floorplan_check.tcl

# Each case writes a faulty copy of the placed database, and the check must fail on it with
# the named finding rather than for some other reason.
check-floorplan-bad:
	@mkdir -p $(CHECK_WORK)
	@set -e; for case in macro_moved:"FAIL  macro row" pin_moved:"FAIL  pin coordinates"; do \
	  name=$${case%%:*}; finding=$${case#*:}; \
	  ODB=$(CHECK_RESULTS_A)/$(CHECK_STAGE).odb BAD_ODB=$(CHECK_WORK)/floorplan_$$name.odb \
	    $(CHECK_OPENROAD) tests/cases/floorplan_$$name.tcl > $(CHECK_WORK)/floorplan_$$name.log 2>&1; \
	  if ODB=$(CHECK_WORK)/floorplan_$$name.odb REVISION=A $(CHECK_OPENROAD) scripts/floorplan_check.tcl \
	       > $(CHECK_WORK)/floorplan_$$name.check.log 2>&1; then \
	    echo "check-floorplan-bad: $$name passed the floorplan check"; exit 1; \
	  fi; \
	  if ! grep -q "^$$finding" $(CHECK_WORK)/floorplan_$$name.check.log; then \
	    echo "check-floorplan-bad: $$name failed without '$$finding'"; tail -5 $(CHECK_WORK)/floorplan_$$name.check.log; exit 1; \
	  fi; \
	  echo "check-floorplan-bad: $$name rejected: $$(grep -m1 "^$$finding" $(CHECK_WORK)/floorplan_$$name.check.log)"; \
	done

check-utilization:
	ODB=$(CHECK_RESULTS_A)/$(CHECK_STAGE).odb REVISION=A $(CHECK_OPENROAD) scripts/utilization.tcl
	ODB=$(CHECK_RESULTS_B)/$(CHECK_STAGE).odb REVISION=B $(CHECK_OPENROAD) scripts/utilization.tcl

check-pins:
	ODB_A=$(CHECK_RESULTS_A)/$(CHECK_STAGE).odb ODB_B=$(CHECK_RESULTS_B)/$(CHECK_STAGE).odb \
	  $(CHECK_OPENROAD) scripts/pin_compare.tcl

check-skew:
	ODB=$(CHECK_RESULTS_A)/$(CHECK_CTS).odb SPEF=$(CHECK_RESULTS_A)/$(CHECK_FINAL).spef \
	  $(CHECK_OPENROAD) scripts/clock_skew.tcl

check-vt:
	ODB=$(CHECK_RESULTS_A)/$(CHECK_FINAL).odb $(CHECK_OPENROAD) scripts/vt_share.tcl

# Icarus does not take every construct of the RTL (unpacked array parameters), so Yosys
# reads the RTL and writes it out as plain Verilog first. The clock gate stays a cell.
check-xprop:
	@mkdir -p $(CHECK_WORK)/xcheck
	yosys -q -p "read_verilog -lib tests/xcheck/ICGx1_ASAP7_75t_R.v; \
	  read_slang --top mau $(RTL_FILES) $(SRAM_MODELS); hierarchy -top mau; proc; opt_clean; \
	  write_verilog -noattr $(CHECK_WORK)/xcheck/mau_rtl.v"
	iverilog -g2012 -o $(CHECK_WORK)/xcheck/xcheck.vvp -s xcheck_tb $(CHECK_WORK)/xcheck/mau_rtl.v \
	  tests/xcheck/ICGx1_ASAP7_75t_R.v tests/xcheck/xcheck_tb.sv
	vvp -n $(CHECK_WORK)/xcheck/xcheck.vvp | tee $(CHECK_WORK)/xcheck/xcheck.log
	grep -q "^xcheck: PASS" $(CHECK_WORK)/xcheck/xcheck.log

# The cells of the scan netlist are built by Yosys from their Liberty functions, because
# Icarus cannot compile the kit's Verilog models.
check-scan:
	@mkdir -p $(CHECK_WORK)/scan
	NETLIST=$(SCAN_NETLIST) CHAINS=$(CHECK_WORK)/scan/chains.txt $(CHECK_OPENROAD) tests/scan/chains.tcl
	libraries="$$($(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-SLOW_LIB_FILES \
	  | sed 's/^SLOW_LIB_FILES: //' | tr ' ' '\n' | grep -v fakeram)"; \
	  yosys -q -p "$$(for library in $$libraries; do echo "read_liberty -ignore_miss_func $$library;"; done) \
	    read_verilog -lib tests/xcheck/ICGx1_ASAP7_75t_R.v; read_verilog $(SCAN_NETLIST); \
	    read_verilog -sv $(SRAM_MODELS); hierarchy -top mau; flatten; hierarchy -top mau; \
	    write_verilog -noattr $(CHECK_WORK)/scan/mau_scan.v"
	iverilog -g2012 -o $(CHECK_WORK)/scan/scan.vvp -s scan_tb $(CHECK_WORK)/scan/mau_scan.v \
	  tests/xcheck/ICGx1_ASAP7_75t_R.v tests/scan/scan_tb.sv
	cd $(CHECK_WORK)/scan && vvp -n scan.vvp | tee scan.log
	grep -q "^scan: PASS" $(CHECK_WORK)/scan/scan.log
