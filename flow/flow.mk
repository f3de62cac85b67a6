FLOW_REVISION ?= A
FLOW_THREADS ?= 7
# Both revisions run side by side, 7 threads each, on the 15 cores of the build machine.
# The detailed router's memory hardly follows its threads (20 GB at 14 threads and at 7,
# runs a18 and a19), so two routers side by side need about 44 GB and the machine's swap.
FLOW_ROUTE_THREADS ?= 7
flow_threads_route = $(FLOW_ROUTE_THREADS)
flow_threads_eco = $(FLOW_ROUTE_THREADS)
FLOW_HOME ?= /opt/orfs/flow

flow_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
flow_work := $(flow_root)/build/flow/$(FLOW_REVISION)
flow_stamps := $(flow_work)/stamps
flow_results := $(flow_work)/results/asap7/mau/base

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
# DFFHQx4 has no scan twin, and the flops must map to DFFHQN to be swapped for SDFH.
# Synthesis alone leaves out the scan flops, so that the repair steps can size them.
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
flow_dont_use_synth := $(flow_dont_use) SDF*

flow_orfs_base = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(flow_root)/flow/config.mk \
	WORK_HOME=$(flow_work) \
	MAU_REVISION=$(FLOW_REVISION) \
	NUM_CORES=$(FLOW_THREADS)
flow_orfs = $(flow_orfs_base) DONT_USE_CELLS='$(flow_dont_use)'

# stage inputs
flow_inputs_synth := $(flow_root)/flow/config.mk $(flow_root)/constraints/mau.sdc $(flow_root)/flow/scan.tcl \
	$(wildcard $(flow_root)/rtl/*.sv)
flow_inputs_floorplan := $(flow_root)/flow/layout.mk $(flow_root)/flow/floorplan.tcl $(flow_root)/flow/pins.tcl \
	$(flow_root)/flow/taps.tcl $(flow_root)/flow/pdn.tcl
flow_inputs_place := $(flow_root)/flow/layout.mk $(flow_root)/flow/place_repair.tcl \
	$(flow_root)/flow/vector_columns.tcl $(flow_root)/flow/vector_release.tcl $(flow_root)/flow/spares.tcl
flow_inputs_cts := $(flow_root)/flow/layout.mk $(flow_root)/flow/cts_prepare.tcl $(flow_root)/flow/cts_repair.tcl \
	$(flow_root)/flow/parasitics.tcl \
	$(flow_root)/flow/clock_tree.tcl
flow_inputs_grt := $(flow_root)/flow/layout.mk $(flow_root)/flow/route.mk $(flow_root)/flow/route_layers.tcl \
	$(flow_root)/flow/parasitics.tcl
flow_inputs_route := $(flow_root)/flow/layout.mk $(flow_root)/flow/route.mk
flow_inputs_eco := $(flow_root)/flow/layout.mk $(flow_root)/flow/eco_procs.tcl $(flow_root)/flow/eco_extract.tcl \
	$(flow_root)/flow/eco_clock.tcl \
	$(flow_root)/flow/eco.tcl $(flow_root)/flow/eco_route.tcl $(flow_root)/flow/eco_report.tcl \
	$(flow_root)/flow/eco_swap.tcl $(flow_root)/flow/eco_swap_apply.tcl \
	$(flow_root)/flow/route_layers.tcl $(flow_root)/flow/parasitics.tcl \
	$(flow_root)/constraints/mau.sdc
flow_inputs_finish := $(flow_root)/flow/layout.mk $(flow_root)/flow/final_report.tcl

flow_stages := synth floorplan place cts grt route eco finish

.PHONY: $(flow_stages) flow-clean FORCE

# A stage's stamp is rewritten only when the content of its inputs or the settings change,
# so touching a file reruns nothing and a changed script reruns its stage and the later ones.
# Both revisions' flows read revision A's synthesis stamp, so each writes its own
# temporary file.
$(flow_stamps)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(flow_inputs_$*); echo "$(FLOW_THREADS)$(if $(flow_threads_$*), $(flow_threads_$*)) $(flow_dont_use_synth)"; } > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

ifeq ($(FLOW_REVISION),A)
$(flow_stamps)/synth.done: $(flow_stamps)/synth.inputs
	rm -f $(flow_results)/1_*
	$(flow_orfs_base) DONT_USE_CELLS='$(flow_dont_use_synth)' synth
	touch $@
else
# Later revisions lay out revision A's netlist unchanged.
flow_results_a := $(flow_root)/build/flow/A/results/asap7/mau/base

$(flow_stamps)/synth.done: FORCE
	$(MAKE) -f $(flow_root)/flow/flow.mk FLOW_REVISION=A synth
	@mkdir -p $(flow_results) $(@D)
	@if ! cmp -s $(flow_results_a)/1_synth.odb $(flow_results)/1_synth.odb; then \
	  cp -p $(flow_results_a)/1_* $(flow_results_a)/clock_period.txt $(flow_results)/; \
	  touch $@; \
	fi

endif

# The layout follows the netlist's content, so an RTL change that leaves the netlist as it
# was (an assertion or a comment) reruns synthesis and nothing after it. The written SDC's
# derates come out in either order from one synthesis to the next, so its lines are sorted.
$(flow_stamps)/netlist.done: $(flow_stamps)/synth.done
	@{ sha256sum < $(flow_results)/1_synth.v; sort $(flow_results)/1_synth.sdc | sha256sum; } > $@.new
	@if cmp -s $@.new $@.sum && [ -f $@ ]; then rm $@.new; else mv $@.new $@.sum; touch $@; fi

$(flow_stamps)/floorplan.done: $(flow_stamps)/floorplan.inputs $(flow_stamps)/netlist.done
	$(flow_orfs) do-floorplan
	touch $@

$(flow_stamps)/place.done: $(flow_stamps)/place.inputs $(flow_stamps)/floorplan.done
	$(flow_orfs) do-place
	touch $@

$(flow_stamps)/cts.done: $(flow_stamps)/cts.inputs $(flow_stamps)/place.done
	$(flow_orfs) do-cts
	touch $@

# The detailed router runs with jemalloc (package libjemalloc2), which returns each batch's
# memory. With the C library's allocator it still held 36 GB after a third of its first
# iteration, against 10 GB with jemalloc, on a machine of 48 GB.
flow_jemalloc := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

# Global and detailed routing have stamps of their own, so that a flow stopped in the
# detailed router starts again from the global routes.
$(flow_stamps)/grt.done: $(flow_stamps)/grt.inputs $(flow_stamps)/cts.done
	$(flow_orfs) do-5_1_grt
	touch $@

$(flow_stamps)/route.done: $(flow_stamps)/route.inputs $(flow_stamps)/grt.done
	@test -f $(flow_jemalloc) || { echo "route: $(flow_jemalloc) is missing (install libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(flow_jemalloc) $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(FLOW_ROUTE_THREADS),$(flow_orfs)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The ECO stage repairs timing on the extracted routed layout and routes again what the
# repairs changed and what the detailed router left, in seven sessions: extraction
# (flow/eco_extract.tcl), the choice of clock leaves to divide at TT (flow/eco_clock.tcl),
# repairs (flow/eco.tcl), routing (flow/eco_route.tcl), the
# extraction of the result (flow/eco_report.tcl), the choice of threshold-voltage swaps on
# that extraction, which need no routing (flow/eco_swap.tcl), and the swaps applied by the
# database alone (flow/eco_swap_apply.tcl). It reads the route stage's filled
# database (5_3_fillcell.odb) and writes 5_4_eco_swapped.odb, which then replaces
# 5_route.odb, the database that the finish stage reads.
# Only the routing session runs with jemalloc. The last session reads its database back
# without it, as the finish stage does.
flow_eco_orfs = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(FLOW_ROUTE_THREADS),$(flow_orfs))

$(flow_stamps)/eco.done: $(flow_stamps)/eco.inputs $(flow_stamps)/route.done
	rm -f $(flow_results)/5_4_eco*
	$(flow_eco_orfs) RUN_SCRIPT=$(flow_root)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(flow_eco_orfs) RUN_SCRIPT=$(flow_root)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock run
	$(flow_eco_orfs) RUN_SCRIPT=$(flow_root)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	LD_PRELOAD=$(flow_jemalloc) $(flow_eco_orfs) RUN_SCRIPT=$(flow_root)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route run
	$(flow_eco_orfs) RUN_SCRIPT=$(flow_root)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_report run
	$(flow_eco_orfs) RUN_SCRIPT=$(flow_root)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap run
	$(flow_eco_orfs) RUN_SCRIPT=$(flow_root)/flow/eco_swap_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_swap_apply run
	cp $(flow_results)/5_4_eco_swapped.odb $(flow_results)/5_route.odb
	touch $@

$(flow_stamps)/finish.done: $(flow_stamps)/finish.inputs $(flow_stamps)/eco.done
	$(flow_orfs) do-finish
	touch $@

$(flow_stages): %: $(flow_stamps)/%.done

flow-clean:
	rm -rf $(flow_work)

# CI placement
# CI places revision A from scratch in its own work folder, faster than the release flow.
# Global placement is neither routability- nor timing-driven, resizing is left out, and no
# stage writes timing reports. CI judges constraints, taps, macros, pins and chains on this
# database, never slack, slew or congestion.
flow_ci_work := $(flow_root)/build/flow/ci
flow_ci_results := $(flow_ci_work)/results/asap7/mau/base
flow_ci_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(flow_root)/flow/config.mk \
	WORK_HOME=$(flow_ci_work) \
	MAU_REVISION=A \
	NUM_CORES=$(FLOW_THREADS) \
	SKIP_REPORT_METRICS=1
flow_ci_place := GPL_ROUTABILITY_DRIVEN=0 GPL_TIMING_DRIVEN=0

.PHONY: ci-place

ci-place:
	rm -rf $(flow_ci_work)
	$(flow_ci_orfs) DONT_USE_CELLS='$(flow_dont_use_synth)' synth
	$(flow_ci_orfs) DONT_USE_CELLS='$(flow_dont_use)' do-floorplan
	$(flow_ci_orfs) DONT_USE_CELLS='$(flow_dont_use)' $(flow_ci_place) \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(flow_ci_results)/3_3_place_gp.odb $(flow_ci_results)/3_4_place_resized.odb
	$(flow_ci_orfs) DONT_USE_CELLS='$(flow_dont_use)' $(flow_ci_place) \
	  do-3_5_place_dp do-3_place do-3_place.sdc

FORCE:
