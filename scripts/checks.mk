CHECK_OPENROAD := openroad -no_init -no_splash -exit
CHECK_WORK := build/checks
CHECK_RESULTS_A := build/flow/A/results/asap7/mau/base
CHECK_RESULTS_B := build/flow/B/results/asap7/mau/base
CHECK_STAGE ?= 3_place
CHECK_FINAL ?= 6_final
CHECK_CTS ?= 4_cts
CHECK_REVISION ?= A
CHECK_REVISIONS ?= A B
CHECK_RESULTS = build/flow/$(CHECK_REVISION)/results/asap7/mau/base
SCAN_ODB ?=
SCAN_NETLIST ?= $(CHECK_RESULTS)/$(CHECK_FINAL).v
SCAN_WORK ?= $(CHECK_WORK)/scan/$(CHECK_REVISION)
scan_netlist = $(if $(SCAN_ODB),$(SCAN_WORK)/mau.v,$(SCAN_NETLIST))
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS := model/fakeram_256x64.sv model/fakeram7_64x256.sv

.PHONY: check-floorplan check-floorplan-bad check-utilization check-pins check-skew check-vt check-xprop check-scan \
	check-scan-bad check-cells check-cells-bad check-spares check-spares-bad

check-floorplan:
	ODB=$(CHECK_RESULTS)/2_floorplan.odb REVISION=$(CHECK_REVISION) $(CHECK_OPENROAD) scripts/utilization.tcl
	ODB=$(CHECK_RESULTS)/$(CHECK_STAGE).odb REVISION=$(CHECK_REVISION) $(CHECK_OPENROAD) scripts/floorplan_check.tcl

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
	@set -e; for revision in $(CHECK_REVISIONS); do \
	  ODB=build/flow/$$revision/results/asap7/mau/base/$(CHECK_STAGE).odb REVISION=$$revision \
	    $(CHECK_OPENROAD) scripts/utilization.tcl; \
	done

check-pins:
	ODB_A=$(CHECK_RESULTS_A)/$(CHECK_STAGE).odb ODB_B=$(CHECK_RESULTS_B)/$(CHECK_STAGE).odb \
	  $(CHECK_OPENROAD) scripts/pin_compare.tcl

check-skew:
	ODB=$(CHECK_RESULTS)/$(CHECK_CTS).odb SPEF=$(CHECK_RESULTS)/$(CHECK_FINAL).spef \
	  $(CHECK_OPENROAD) scripts/clock_skew.tcl

check-vt:
	ODB=$(CHECK_RESULTS)/$(CHECK_FINAL).odb $(CHECK_OPENROAD) scripts/vt_share.tcl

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

# The scan netlist is simulated as written, with each cell built by Yosys from its Liberty
# function, because Icarus cannot compile the kit's Verilog models. SCAN_ODB takes the
# netlist from a database instead.
check-scan:
	@mkdir -p $(SCAN_WORK)
	$(if $(SCAN_ODB),ODB=$(SCAN_ODB) NETLIST=$(SCAN_WORK)/mau.v $(CHECK_OPENROAD) tests/scan/netlist.tcl)
	NETLIST=$(scan_netlist) CHAINS=$(SCAN_WORK)/chains.txt $(CHECK_OPENROAD) tests/scan/chains.tcl
	libraries="$$($(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-SLOW_LIB_FILES \
	  | sed 's/^SLOW_LIB_FILES: //' | tr ' ' '\n' | grep -v fakeram)"; \
	  [ -n "$$libraries" ] || { echo "check-scan: the flow names no Liberty files"; exit 1; }; \
	  yosys -q -p "$$(for library in $$libraries; do echo "read_liberty -ignore_miss_func $$library;"; done) \
	    write_verilog -noattr $(SCAN_WORK)/cells.v"
	iverilog -g2012 -o $(SCAN_WORK)/scan.vvp -s scan_tb $(scan_netlist) $(SCAN_WORK)/cells.v \
	  tests/xcheck/ICGx1_ASAP7_75t_R.v tests/xcheck/ICGx4_ASAP7_75t_R.v $(SRAM_MODELS) tests/scan/scan_tb.sv
	cd $(SCAN_WORK) && vvp -n scan.vvp | tee scan.log
	grep -q "^scan: PASS" $(SCAN_WORK)/scan.log

# Each case leaves one pin of a scan flop open in a copy of the scan netlist. The chain
# tracer must find the cut chain, and the shift simulation the flop that no longer shifts,
# rather than either failing for some other reason.
check-scan-bad:
	@mkdir -p $(SCAN_WORK)
	$(if $(SCAN_ODB),ODB=$(SCAN_ODB) NETLIST=$(SCAN_WORK)/mau.v $(CHECK_OPENROAD) tests/scan/netlist.tcl)
	@set -e; for case in chain_cut:"scan chains: FAIL: chain [0-9]* does not reach" enable_open:"scan: FAIL: "; do \
	  name=$${case%%:*}; finding=$${case#*:}; work=$(SCAN_WORK)/$$name; \
	  NETLIST=$(scan_netlist) BAD_NETLIST=$$work/mau.v FAULT=$$name \
	    $(CHECK_OPENROAD) tests/scan/faulty_netlist.tcl > $(SCAN_WORK)/$$name.log 2>&1 \
	    || { echo "check-scan-bad: $$name could not be written"; tail -5 $(SCAN_WORK)/$$name.log; exit 1; }; \
	  if $(MAKE) --no-print-directory check-scan SCAN_ODB= SCAN_NETLIST=$$work/mau.v SCAN_WORK=$$work \
	       > $(SCAN_WORK)/$$name.check.log 2>&1; then \
	    echo "check-scan-bad: $$name passed the scan check"; exit 1; \
	  fi; \
	  if ! grep -q "^$$finding" $(SCAN_WORK)/$$name.check.log; then \
	    echo "check-scan-bad: $$name failed without '$$finding'"; tail -5 $(SCAN_WORK)/$$name.check.log; exit 1; \
	  fi; \
	  echo "check-scan-bad: $$name rejected ($$(tail -1 $(SCAN_WORK)/$$name.log)): $$(grep -m1 "^$$finding" $(SCAN_WORK)/$$name.check.log)"; \
	done

# cells not to use
# The list is the flow's own flow_dont_use, which every stage after synthesis is given.
check-cells:
	ODB=$(CHECK_RESULTS)/$(CHECK_FINAL).odb DONT_USE='$(flow_dont_use)' $(CHECK_OPENROAD) scripts/cell_check.tcl

check-spares:
	ODB=$(CHECK_RESULTS)/$(CHECK_FINAL).odb $(CHECK_OPENROAD) scripts/spare_check.tcl

# Each case writes a faulty copy of the final database, on which the check must fail with
# the named finding. The unchanged database is checked first, and a finding that it shows
# already proves nothing about the case, so the case then fails.
bad_cases_cells := buffer_swapped:"HB4xp67_ASAP7_75t_R .* FAIL: "
bad_cases_spares := group_removed:"FAIL  reach: " input_open:"FAIL  ties: spare_[0-9]*_nand/A is open"
bad_name_cells := cell_check
bad_name_spares := spare_check
bad_check_cells = DONT_USE='$(flow_dont_use)' $(CHECK_OPENROAD) scripts/cell_check.tcl
bad_check_spares = $(CHECK_OPENROAD) scripts/spare_check.tcl

check-cells-bad check-spares-bad: check-%-bad:
	@mkdir -p $(CHECK_WORK)
	@ODB=$(CHECK_RESULTS)/$(CHECK_FINAL).odb $(bad_check_$*) > $(CHECK_WORK)/$*_unchanged.check.log 2>&1 || true
	@grep -q "^$(bad_name_$*): \(PASS\|FAIL\)" $(CHECK_WORK)/$*_unchanged.check.log \
	  || { echo "check-$*-bad: the check did not run on $(CHECK_RESULTS)/$(CHECK_FINAL).odb"; tail -5 $(CHECK_WORK)/$*_unchanged.check.log; exit 1; }
	@set -e; for case in $(bad_cases_$*); do \
	  name=$${case%%:*}; finding=$${case#*:}; \
	  if grep -q "^$$finding" $(CHECK_WORK)/$*_unchanged.check.log; then \
	    echo "check-$*-bad: the unchanged database already shows '$$finding'"; exit 1; \
	  fi; \
	  ODB=$(CHECK_RESULTS)/$(CHECK_FINAL).odb BAD_ODB=$(CHECK_WORK)/$*_$$name.odb \
	    $(CHECK_OPENROAD) tests/cases/$*_$$name.tcl > $(CHECK_WORK)/$*_$$name.log 2>&1 \
	    || { echo "check-$*-bad: $$name could not be written"; tail -5 $(CHECK_WORK)/$*_$$name.log; exit 1; }; \
	  if ODB=$(CHECK_WORK)/$*_$$name.odb $(bad_check_$*) > $(CHECK_WORK)/$*_$$name.check.log 2>&1; then \
	    echo "check-$*-bad: $$name passed the check"; exit 1; \
	  fi; \
	  if ! grep -q "^$$finding" $(CHECK_WORK)/$*_$$name.check.log; then \
	    echo "check-$*-bad: $$name failed without '$$finding'"; tail -5 $(CHECK_WORK)/$*_$$name.check.log; exit 1; \
	  fi; \
	  echo "check-$*-bad: $$name rejected ($$(tail -1 $(CHECK_WORK)/$*_$$name.log)): $$(grep -m1 "^$$finding" $(CHECK_WORK)/$*_$$name.check.log)"; \
	done

# horizontal demand across the length, a report rather than a check
.PHONY: report-crossings
report-crossings:
	ODB=$(CHECK_RESULTS)/$(CHECK_STAGE).odb $(CHECK_OPENROAD) scripts/cut_crossings.tcl

# power source points
# signoff/power_A.toml and signoff/power_B.toml are generated from each revision's floorplan
# database. power-sources writes them; check-power-sources writes them again into the work
# folder and fails if the committed copies differ, so that sign-off never feeds a grid that
# the outline has moved away from.
.PHONY: power-sources check-power-sources
power-sources:
	@set -e; for revision in $(CHECK_REVISIONS); do \
	  ODB=build/flow/$$revision/results/asap7/mau/base/2_floorplan.odb OUT=signoff/power_$$revision.toml \
	    $(CHECK_OPENROAD) scripts/power_sources.tcl; \
	done

check-power-sources:
	@mkdir -p $(CHECK_WORK)/power
	ODB=$(CHECK_RESULTS)/2_floorplan.odb OUT=$(CHECK_WORK)/power/power_$(CHECK_REVISION).toml \
	  $(CHECK_OPENROAD) scripts/power_sources.tcl
	@if diff <(grep -v '^#' signoff/power_$(CHECK_REVISION).toml) <(grep -v '^#' $(CHECK_WORK)/power/power_$(CHECK_REVISION).toml) > $(CHECK_WORK)/power/power_$(CHECK_REVISION).diff; then \
	  echo "power sources: PASS (signoff/power_$(CHECK_REVISION).toml matches the floorplan database)"; \
	else \
	  echo "power sources: FAIL: signoff/power_$(CHECK_REVISION).toml differs from the floorplan database ($$(grep -c '^[<>]' $(CHECK_WORK)/power/power_$(CHECK_REVISION).diff) lines, $(CHECK_WORK)/power/power_$(CHECK_REVISION).diff)"; \
	  exit 1; \
	fi
