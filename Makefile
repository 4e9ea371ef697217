# Gacrux-ME build

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
ROOT := $(CURDIR)
FLOW_WORK ?= $(ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8

# The platform resets DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 is barred because it has no scan twin. The clock gates and reset
# flops that me_icg and me_rstsync instantiate stay barred too, so repair can
# never swap them for another size or Vt.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQN*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	PROJECT_ROOT=$(ROOT) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	GACRUX_FUNC_SDC=$(ROOT)/constraints/func.sdc \
	GACRUX_SHIFT_SDC=$(ROOT)/constraints/shift.sdc \
	'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
	$(FLOW_ARGS)

RESULTS = $(FLOW_WORK)/results/asap7/gacrux_me/$(FLOW_VARIANT)
LOGS = $(FLOW_WORK)/logs/asap7/gacrux_me/$(FLOW_VARIANT)
REPORTS = $(FLOW_WORK)/reports/asap7/gacrux_me/$(FLOW_VARIANT)

# The project's own steps run through ORFS's plain run target, which keeps no
# time line, so each records its run time and peak memory beside its log.
stage_time = mkdir -p $(LOGS) && env time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' -a -o $(LOGS)/$(1).time

.PHONY: synth floorplan place cts route eco finish ci-flow ci-checks check-floorplan place-report picture clean-flow

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# The project's own clock tree stage stands in for the stock one.
CTS_SCRIPTS = $(ROOT)/flow/clock_tree.tcl $(ROOT)/flow/icg_split.tcl $(ROOT)/flow/tree_report.tcl

cts:
	$(ORFS) place
	$(MAKE) --no-print-directory $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(call stage_time,4_1_cts) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	mkdir -p $(REPORTS)
	$(call stage_time,4_2_tree_report) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/tree_report.tcl RUN_LOG_NAME_STEM=4_2_tree_report \
		GACRUX_ODB=$(RESULTS)/4_1_cts.odb > $(REPORTS)/tree_report.log 2>&1
	grep '^tree_report:' $(REPORTS)/tree_report.log
	cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb

# The project's own global route stage stands in for the stock one, which
# stops on any overflow left after its incremental route.
GRT_SCRIPTS = $(ROOT)/flow/global_route.tcl $(ROOT)/flow/grt_pre.tcl $(ROOT)/flow/fastroute.tcl $(ROOT)/flow/clock_route.tcl

route: cts
	$(MAKE) --no-print-directory $(RESULTS)/5_1_grt.odb
	$(ORFS) route

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(GRT_SCRIPTS)
	$(call stage_time,5_1_grt) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# The ECO stage swaps threshold-voltage twins on the routed database, which
# keeps every wire, and stands in for the stock 5_route.odb.
eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_extract.tcl
	mkdir -p $(REPORTS)
	$(call stage_time,5_4_eco_extract) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract > $(REPORTS)/eco_extract.log 2>&1 || { tail -20 $(REPORTS)/eco_extract.log; exit 1; }
	$(call stage_time,5_4_eco) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(REPORTS)/eco.log 2>&1 || { tail -20 $(REPORTS)/eco.log; exit 1; }
	grep '^eco:' $(REPORTS)/eco.log
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

# The stock final report stops on the system obstructions (ODB-1111), so the
# final database, DEF and netlist are written by the project's own script.
finish: eco
	$(MAKE) --no-print-directory $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_4_eco.odb $(ROOT)/flow/final_write.tcl $(ROOT)/flow/final_pre.tcl
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(call stage_time,6_final_write) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/final_write.tcl RUN_LOG_NAME_STEM=6_final_write
	$(ORFS) do-gds

# Checks through global placement
MODES = func shift
PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb

ci-flow:
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory ci-checks check-floorplan

ci-checks:
	mkdir -p $(REPORTS)
	@for mode in $(MODES); do \
		echo "ci_checks: $$mode"; $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode \
			GACRUX_ODB=$(PLACED_ODB) GACRUX_SDC=$(ROOT)/constraints/$$mode.sdc \
			> $(REPORTS)/ci_checks_$$mode.log 2>&1; \
		grep '^ci_checks:' $(REPORTS)/ci_checks_$$mode.log; \
		grep -q '^ci_checks: pass' $(REPORTS)/ci_checks_$$mode.log || exit 1; \
	done

FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb

check-floorplan:
	mkdir -p $(REPORTS)
	@$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		GACRUX_FLOORPLAN_ODB=$(FLOORPLAN_ODB) GACRUX_PLACED_ODB=$(PLACED_ODB) \
		> $(REPORTS)/check_floorplan.log 2>&1; \
	grep '^check_floorplan:' $(REPORTS)/check_floorplan.log; \
	grep -q '^check_floorplan: pass' $(REPORTS)/check_floorplan.log

# Bump feed points for the IR check, from the floorplan's power grid
POWER_SOURCES_ODB ?= $(RESULTS)/2_floorplan.odb

.PHONY: power-sources

power-sources:
	mkdir -p $(REPORTS)
	@$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
		GACRUX_ODB=$(POWER_SOURCES_ODB) GACRUX_SOURCES=$(ROOT)/signoff/gacrux_me.sources.toml \
		> $(REPORTS)/power_sources.log 2>&1 || { tail -20 $(REPORTS)/power_sources.log; exit 1; }
	@grep '^power_sources:' $(REPORTS)/power_sources.log

# Hand-off views
# Each SPEF, each mode's SDC and each Liberty corner is written in a session
# of its own, and each model is checked against the block in another. Each
# corner has a late model for max analysis and an early one for min analysis,
# whose clock-to-output tables carry the block's earliest arrivals.
# VIEWS_PARASITICS=placement makes views-lib estimate the parasitics of a
# placed database instead of reading the SPEF, to try the models out before
# routing. Such models are no hand-off views.
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS ?= $(ROOT)/build/views
VIEWS_SDC_DIR ?= $(ROOT)/constraints
VIEWS_PARASITICS ?= extracted
VIEWS_RUN = $(ORFS) run GACRUX_ODB=$(VIEWS_ODB) GACRUX_VIEWS=$(VIEWS) GACRUX_SDC_DIR=$(VIEWS_SDC_DIR) \
	GACRUX_LEF=$(VIEWS)/gacrux_me.lef GACRUX_PARASITICS=$(VIEWS_PARASITICS)
VIEWS_LINES = '^(views_[a-z_]+|check_lef_tracks|check_lib_model): '
view_step = echo "views: $(2)"; $(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/scripts/$(1) RUN_LOG_NAME_STEM=$(2) $(3) \
	> $(VIEWS)/work/$(2).log 2>&1 || { grep -h -E $(VIEWS_LINES) $(VIEWS)/work/$(2).log; tail -4 $(VIEWS)/work/$(2).log; exit 1; }; \
	grep -h -E $(VIEWS_LINES) $(VIEWS)/work/$(2).log

.PHONY: views views-lib check-lib-model-selftest

views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	cp $(VIEWS_GDS) $(VIEWS)/gacrux_me.gds
	@$(call view_step,views_lef.tcl,views_lef)
	@$(call view_step,check_lef_tracks.py,check_lef_tracks)
	@$(call view_step,views_misc.tcl,views_netlist)
	@for corner in slow fast; do $(call view_step,views_misc.tcl,views_spef_$$corner,GACRUX_CORNER=$$corner); done
	@for mode in $(MODES); do $(call view_step,views_misc.tcl,views_sdc_$$mode,GACRUX_MODE=$$mode GACRUX_SPEF=$(VIEWS)/gacrux_me_slow.spef); done
	@$(MAKE) --no-print-directory views-lib
	@ls -l $(VIEWS)

# A failed model check still lets the other corner be written and checked,
# and the target fails at the end.
views-lib:
	mkdir -p $(VIEWS)/work
	@status=0; \
	for corner in slow fast; do \
		models="GACRUX_MODEL=$(VIEWS)/gacrux_me_$$corner.lib GACRUX_EARLY_MODEL=$(VIEWS)/gacrux_me_$${corner}_early.lib"; \
		$(call view_step,views_lib.tcl,views_lib_$$corner,GACRUX_CORNER=$$corner GACRUX_SPEF=$(VIEWS)/gacrux_me_$$corner.spef); \
		$(call view_step,views_lib_early.tcl,views_lib_early_$$corner,GACRUX_CORNER=$$corner GACRUX_SPEF=$(VIEWS)/gacrux_me_$$corner.spef $$models); \
		echo "views: check_lib_model_$$corner"; \
		$(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_lib_model.tcl RUN_LOG_NAME_STEM=check_lib_model_$$corner \
			GACRUX_CORNER=$$corner GACRUX_SPEF=$(VIEWS)/gacrux_me_$$corner.spef $$models \
			> $(VIEWS)/work/check_lib_model_$$corner.log 2>&1 || status=1; \
		grep -h '^check_lib_model: ' $(VIEWS)/work/check_lib_model_$$corner.log || tail -4 $(VIEWS)/work/check_lib_model_$$corner.log; \
	done; \
	exit $$status

# Check copies of the slow models with one figure each 50 ps larger
# The late copy has its first setup value raised and the early copy its first
# rising clock-to-output table. The check must fail on them and name both
# pins. It must also fail at once when the early model is missing.
SELFTEST = $(VIEWS)/work/selftest

check-lib-model-selftest:
	mkdir -p $(SELFTEST)
	@awk -v named=$(SELFTEST)/altered_pin '/^ *pin\("/ { split($$0, words, "\""); pin = words[2] } \
		/timing_type : setup_rising;/ && !done { armed = 1 } \
		armed && /values\("/ { split($$0, words, "\""); altered = sprintf("%.5f", words[2] + 50); \
			sub(/"[^"]*"/, "\"" altered "\""); armed = 0; done = 1; print pin > named; \
			printf "check_lib_model_selftest: %s setup %s ps made %s ps\n", pin, words[2], altered > "/dev/stderr" } \
		{ print } END { exit !done }' $(VIEWS)/gacrux_me_slow.lib > $(SELFTEST)/gacrux_me_slow.lib
	@awk -v named=$(SELFTEST)/altered_output '/^ *pin\("/ { split($$0, words, "\""); pin = words[2] } \
		/timing_type : rising_edge;/ && !done { armed = 1 } \
		armed && /^ *cell_rise/ { table = 1 } \
		table && /values\("/ { split($$0, words, "\""); count = split(words[2], values, ","); altered = ""; \
			for (i = 1; i <= count; i++) altered = altered (i > 1 ? "," : "") sprintf("%.5f", values[i] + 50); \
			sub(/"[^"]*"/, "\"" altered "\""); armed = 0; table = 0; done = 1; print pin > named; \
			printf "check_lib_model_selftest: %s early cell_rise raised by 50 ps\n", pin > "/dev/stderr" } \
		{ print } END { exit !done }' $(VIEWS)/gacrux_me_slow_early.lib > $(SELFTEST)/gacrux_me_slow_early.lib
	@echo "views: check_lib_model_selftest without an early model"; \
	if $(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_lib_model.tcl RUN_LOG_NAME_STEM=check_lib_model_selftest_missing \
		GACRUX_CORNER=slow GACRUX_SPEF=$(VIEWS)/gacrux_me_slow.spef GACRUX_MODEL=$(VIEWS)/gacrux_me_slow.lib \
		GACRUX_EARLY_MODEL=$(SELFTEST)/absent_early.lib > $(SELFTEST)/check_lib_model_missing.log 2>&1; then \
		echo "check_lib_model_selftest: FAIL the check passed without an early model"; exit 1; \
	fi; \
	grep -h '^check_lib_model: ' $(SELFTEST)/check_lib_model_missing.log; \
	grep -q -F "check_lib_model: fail (no $(SELFTEST)/absent_early.lib)" $(SELFTEST)/check_lib_model_missing.log || \
		{ echo "check_lib_model_selftest: FAIL the missing early model is not named"; exit 1; }
	@echo "views: check_lib_model_selftest"; \
	if $(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_lib_model.tcl RUN_LOG_NAME_STEM=check_lib_model_selftest \
		GACRUX_CORNER=slow GACRUX_SPEF=$(VIEWS)/gacrux_me_slow.spef GACRUX_MODEL=$(SELFTEST)/gacrux_me_slow.lib \
		GACRUX_EARLY_MODEL=$(SELFTEST)/gacrux_me_slow_early.lib > $(SELFTEST)/check_lib_model.log 2>&1; then \
		grep -h '^check_lib_model: ' $(SELFTEST)/check_lib_model.log; \
		echo "check_lib_model_selftest: FAIL the altered models passed"; exit 1; \
	fi; \
	grep -h '^check_lib_model: ' $(SELFTEST)/check_lib_model.log; \
	grep -q -F "check_lib_model: setup $$(cat $(SELFTEST)/altered_pin) " $(SELFTEST)/check_lib_model.log || \
		{ echo "check_lib_model_selftest: FAIL the altered setup pin is not among the faults"; exit 1; }; \
	grep -q -F "check_lib_model: early clock-to-output $$(cat $(SELFTEST)/altered_output) " $(SELFTEST)/check_lib_model.log || \
		{ echo "check_lib_model_selftest: FAIL the altered output is not among the faults"; exit 1; }; \
	echo "check_lib_model_selftest: pass"

# Run time and peak memory of each step
.PHONY: stage-times

stage-times:
	@$(PYTHON_EXE) $(ROOT)/scripts/stage_times.py $(LOGS)

# Placed timing, congestion and layout picture
REPORT_ODB ?= $(RESULTS)/3_place.odb

place-report:
	mkdir -p $(REPORTS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report \
		GACRUX_ODB=$(REPORT_ODB) GACRUX_CONGESTION_REPORT=$(REPORTS)/place_congestion.rpt \
		> $(REPORTS)/place_report.log 2>&1
	grep -E '^place_report:|GRT-0096|Total.*Overflow|^M[0-9] ' $(REPORTS)/place_report.log || true

PICTURE ?= $(FLOW_WORK)/$(FLOW_VARIANT)_place.png

picture:
	mkdir -p $(REPORTS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/layout_dump.tcl RUN_LOG_NAME_STEM=layout_dump \
		GACRUX_ODB=$(REPORT_ODB) GACRUX_BOXES=$(REPORTS)/layout_boxes.txt > $(REPORTS)/layout_dump.log 2>&1
	$(PYTHON_EXE) $(ROOT)/flow/layout_picture.py $(REPORTS)/layout_boxes.txt $(PICTURE)

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(FLOW_WORK)/objects/asap7/gacrux_me/$(FLOW_VARIANT)

# Model, cases and bench
SIGNOFF_CONFIG = signoff/gacrux_me.toml
CASES_CHECK = build/cases-check

.PHONY: test ci model-test cases cases-check bench-signoff early

model-test:
	python3 -m pytest -q model/test_model.py

cases:
	python3 model/gen_cases.py tests/cases

# The committed cases must be exactly what the generator writes today
cases-check:
	rm -rf $(CASES_CHECK)
	python3 model/gen_cases.py $(CASES_CHECK)
	diff -r $(CASES_CHECK) tests/cases

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-test

# Constraints and taps of the placed database, in every mode and corner
early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff-early

test: model-test cases-check bench-signoff

CI_STEPS = model-test cases-check check-enclosure-selftest check-spacing-selftest bench-signoff eco-test ci-flow early check-vt xreset

# Make stops at the first step that fails, so reaching the recipe means all passed
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# SLVT share of the placed or final database
VT_ODB ?= $(PLACED_ODB)

check-vt:
	mkdir -p $(REPORTS)
	@$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_vt.tcl RUN_LOG_NAME_STEM=check_vt \
		GACRUX_ODB=$(VT_ODB) > $(REPORTS)/check_vt.log 2>&1; \
	grep '^check_vt:' $(REPORTS)/check_vt.log; \
	grep -q '^check_vt: pass' $(REPORTS)/check_vt.log

# Four-state reset simulation of the synthesized netlist (Icarus)
# The kit ships Verilog models of the RVT cells only. The other flavours have
# the same functions and pins, so a copy of the netlist is mapped onto them.
XRESET = build/xreset
XRESET_NETLIST ?= $(RESULTS)/1_2_yosys.v
STDCELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

xreset:
	mkdir -p $(XRESET)
	sed -e 's/_ASAP7_75t_SL /_ASAP7_75t_R /g' -e 's/_ASAP7_75t_L /_ASAP7_75t_R /g' $(XRESET_NETLIST) > $(XRESET)/netlist.v
	python3 scripts/icarus_models.py $(XRESET)/models.v $(STDCELL_MODELS) $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	iverilog -g2012 -o $(XRESET)/xreset.vvp -s gacrux_me_xreset_tb tb/gacrux_me_xreset_tb.sv $(XRESET)/netlist.v $(XRESET)/models.v
	vvp -n $(XRESET)/xreset.vvp $(XRESET_ARGS) | tee $(XRESET)/xreset.log
	grep -q '^xreset: pass' $(XRESET)/xreset.log

# Product rules and clock tree of the routed database
RULES_ODB ?= $(RESULTS)/6_final.odb
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_PARASITICS ?= extracted

# Upper clock routing on a routed database, as a trial outside the flow
# (runs/clock-route-r13.rst)
CLOCK_ROUTE_ODB ?= $(RESULTS)/5_2_route.odb
CLOCK_ROUTE_ITER ?= 10

# The clock drawing alone on the tree database, judged by the router's own
# checker before any run is routed with it
CLOCK_DRAW_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_ROUTE_SCRIPT ?= $(ROOT)/flow/clock_route.tcl

.PHONY: clock-draw-check
clock-draw-check:
	mkdir -p $(REPORTS)/clock_draw
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/clock_draw_check.tcl RUN_LOG_NAME_STEM=clock_draw_check \
		GACRUX_DIAG_ODB=$(CLOCK_DRAW_ODB) GACRUX_CLOCK_ROUTE_SCRIPT=$(CLOCK_ROUTE_SCRIPT) GACRUX_WORK=$(REPORTS)/clock_draw \
		> $(REPORTS)/clock_draw/clock_draw_check.log 2>&1 || { grep '^clock_draw_check:\|^clock_route:.*planned\|ERROR' $(REPORTS)/clock_draw/clock_draw_check.log | tail -30; exit 1; }
	grep '^clock_draw_check:\|^clock_route:.*planned\|^clock_route:.*cells moved' $(REPORTS)/clock_draw/clock_draw_check.log

.PHONY: clock-route-trial
clock-route-trial:
	mkdir -p $(REPORTS)/clock_route
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/clock_route.tcl RUN_LOG_NAME_STEM=clock_route_trial \
		GACRUX_ODB=$(CLOCK_ROUTE_ODB) GACRUX_WORK=$(REPORTS)/clock_route GACRUX_CLOCK_ROUTE_ITER=$(CLOCK_ROUTE_ITER) \
		> $(REPORTS)/clock_route/clock_route.log 2>&1 || { grep '^clock_route:\|ERROR' $(REPORTS)/clock_route/clock_route.log | tail -20; exit 1; }
	grep '^clock_route:' $(REPORTS)/clock_route/clock_route.log

.PHONY: check-rules check-clock

check-rules:
	mkdir -p $(REPORTS)
	@$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_rules.tcl RUN_LOG_NAME_STEM=check_rules \
		GACRUX_ODB=$(RULES_ODB) GACRUX_SDC=$(ROOT)/constraints/func.sdc > $(REPORTS)/check_rules.log 2>&1; \
	grep '^check_rules:' $(REPORTS)/check_rules.log | tail -n 4; \
	grep -q '^check_rules: pass' $(REPORTS)/check_rules.log

check-clock:
	mkdir -p $(REPORTS)
	@$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=check_clock \
		GACRUX_ODB=$(CLOCK_ODB) GACRUX_SDC=$(ROOT)/constraints/func.sdc GACRUX_PARASITICS=$(CLOCK_PARASITICS) \
		> $(REPORTS)/check_clock.log 2>&1; \
	grep '^check_clock:' $(REPORTS)/check_clock.log; \
	grep -q '^check_clock: pass' $(REPORTS)/check_clock.log

# Via enclosure and short-edge spacing over the whole final GDS
# The sign-off command's DRC runs the flow's deck on some windows of a large
# die. check-enclosure measures every cut of V2 to V9 against its metal's
# enclosure rule on every side (scripts/check_enclosure.py). check-spacing
# measures the M1 to M3 spacing rules S.2 (tip to side) and S.5 (tip to
# tip, mixed widths), which the deck does not report at all
# (scripts/check_spacing.py).
ENCLOSURE_GDS ?= $(RESULTS)/6_final.gds
ENCLOSURE_SELFTEST = build/check-enclosure-selftest
SPACING_SELFTEST = build/check-spacing-selftest

.PHONY: check-enclosure check-enclosure-selftest check-spacing check-spacing-selftest

check-enclosure:
	mkdir -p $(REPORTS)
	@$(PYTHON_EXE) scripts/check_enclosure.py $(ENCLOSURE_GDS) > $(REPORTS)/check_enclosure.log 2>&1; status=$$?; \
	grep '^check_enclosure:' $(REPORTS)/check_enclosure.log | head -n 120; \
	grep -q '^check_enclosure: pass' $(REPORTS)/check_enclosure.log && [ $$status -eq 0 ]

check-enclosure-selftest:
	$(PYTHON_EXE) scripts/check_enclosure_selftest.py $(ENCLOSURE_SELFTEST)

check-spacing:
	mkdir -p $(REPORTS)
	@$(PYTHON_EXE) scripts/check_spacing.py $(ENCLOSURE_GDS) > $(REPORTS)/check_spacing.log 2>&1; status=$$?; \
	grep '^check_spacing:' $(REPORTS)/check_spacing.log | head -n 120; \
	grep -q '^check_spacing: pass' $(REPORTS)/check_spacing.log && [ $$status -eq 0 ]

check-spacing-selftest:
	$(PYTHON_EXE) scripts/check_spacing_selftest.py $(SPACING_SELFTEST)

# Scan shift simulation of the final netlist (Icarus)
SCAN_SHIFT = build/scan-shift
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.rpt

.PHONY: scan-shift

scan-shift:
	python3 scripts/scan_shift.py --work $(SCAN_SHIFT) --flow-home $(FLOW_HOME) $(SCAN_NETLIST) $(SCAN_CHAINS)

# Lockstep simulation of the RTL against the final netlist (Verilator)
# It stands in for the sign-off command's register comparison, which cannot
# pair the RTL registers that synthesis replaced by constants.
LOCKSTEP = build/lockstep
LOCKSTEP_NETLIST ?= $(RESULTS)/6_final.v

.PHONY: lockstep

LOCKSTEP_DESIGN ?= design.json

lockstep:
	python3 scripts/lockstep.py --work $(LOCKSTEP) --flow-home $(FLOW_HOME) --design $(LOCKSTEP_DESIGN) $(LOCKSTEP_NETLIST)

# Full build and sign-off
# Every stage is rebuilt from the checkout to GDS, then the sign-off command
# runs on the final database with the project's own checks beside it (their
# log is printed when both are done). The target fails if the command or
# any check failed.
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_CHECKS = check-floorplan check-vt check-rules check-clock check-enclosure check-spacing scan-shift xreset lockstep
SIGNOFF_OUT ?= build/signoff
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(NUM_CORES)

.PHONY: full signoff final-checks

full: finish

final-checks:
	@status=0; \
	for check in $(FINAL_CHECKS); do \
		echo "final-checks: $$check"; \
		$(MAKE) --no-print-directory $$check PLACED_ODB=$(FINAL_ODB) VT_ODB=$(FINAL_ODB) \
			XRESET_NETLIST=$(RESULTS)/6_final.v || status=1; \
	done; \
	exit $$status

# Release 1.0's sign-off runs while the ECO builds release 1.1 on its final
# database. Release 1.1's sign-off starts once release 1.0's has ended,
# since both write the record.
signoff: full
	@mkdir -p $(LOGS) $(ECO_LOGS); \
	status=0; \
	$(MAKE) --no-print-directory final-checks > $(LOGS)/final_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		> $(LOGS)/signoff.log 2>&1 & release=$$!; \
	echo "signoff: building release 1.1 while release 1.0 is judged"; \
	$(MAKE) --no-print-directory eco-src eco-flow NUM_CORES=$(ECO_CORES) > $(ECO_LOGS)/eco_flow.log 2>&1 || { status=1; tail -30 $(ECO_LOGS)/eco_flow.log; }; \
	wait $$release || status=1; \
	tail -40 $(LOGS)/signoff.log; \
	if [ -f $(ECO_RESULTS)/6_final.gds ]; then \
		$(MAKE) --no-print-directory eco-final-checks > $(ECO_LOGS)/final_checks.log 2>&1 & eco_checks=$$!; \
		signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
		wait $$eco_checks || status=1; \
	else \
		echo "signoff: release 1.1 was not built"; status=1; \
	fi; \
	wait $$checks || status=1; \
	echo "signoff: release 1.0 final checks"; cat $(LOGS)/final_checks.log; \
	if [ -f $(ECO_LOGS)/final_checks.log ]; then echo "signoff: release 1.1 final checks"; cat $(ECO_LOGS)/final_checks.log; fi; \
	exit $$status

include eco/test.mk

# Release 1.1
# The count field is an ECO on release 1.0's final database. The patched
# RTL is synthesized alone, eco/eco_patch.py cuts the new registers and
# their cones out of its netlist, and the ECO stages add them to a copy of
# the routed database in a flow variant of its own, so that both releases'
# results stay side by side. The ECO's last stages are the flow's own.
ECO_VARIANT = eco1
ECO_CORES ?= 8
ECO_START = $(FLOW_WORK)/results/asap7/gacrux_me/base
ECO_START_REPORTS = $(FLOW_WORK)/reports/asap7/gacrux_me/base
ECO_RESULTS = $(FLOW_WORK)/results/asap7/gacrux_me/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/gacrux_me/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/gacrux_me/$(ECO_VARIANT)
ECO_SIGNOFF_CONFIG = signoff/gacrux_me_eco1.toml
ECO_SIGNOFF_OUT ?= build/signoff-eco1
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
ECO_SCAN_HOLD ?= 0
# Hold margin (ps) of the endpoints that the ECO leaves alone; the ECO's
# own capture flops are repaired to GACRUX_ECO_HOLD_MARGIN (eco/eco_edit.tcl)
ECO_OLD_HOLD_MARGIN ?= 0
# Reach (um) within which a new register joins the scan run of another
ECO_SCAN_REACH ?= 20
ECO_LEAF_REACH ?= 20
ECO_STAGE_VARS = GACRUX_ECO_SCAN_HOLD=$(ECO_SCAN_HOLD) GACRUX_ECO_OLD_HOLD_MARGIN=$(ECO_OLD_HOLD_MARGIN) GACRUX_ECO_SCAN_REACH=$(ECO_SCAN_REACH) GACRUX_ECO_LEAF_REACH=$(ECO_LEAF_REACH) GACRUX_START_ODB=$(ECO_START)/6_final.odb GACRUX_START_SDC=$(ECO_START)/6_final.sdc \
	GACRUX_START_SPEF=$(ECO_START)/5_4_eco.spef GACRUX_START_CHAINS=$(ECO_START_REPORTS)/scan_chains.rpt \
	GACRUX_PATCH=$(ECO_RESULTS)/eco1.patch

.PHONY: eco-flow eco-final-checks

eco-flow:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) $(ECO_RESULTS)/6_final.gds

ifeq ($(FLOW_VARIANT),$(ECO_VARIANT))
$(RESULTS)/1_2_yosys.v: $(ECO_SRC)/rtl/gacrux_me.sv
	$(ORFS) synth VERILOG_FILES="$(sort $(wildcard $(ROOT)/$(ECO_SRC)/rtl/*.sv))"

$(RESULTS)/eco1.patch: $(RESULTS)/1_2_yosys.v $(ECO_START)/1_2_yosys.v $(ROOT)/eco/eco_patch.py
	mkdir -p $(LOGS)
	python3 eco/eco_patch.py $(ECO_START)/1_2_yosys.v $(RESULTS)/1_2_yosys.v $@ --lef $(ECO_LEFS) \
		> $(LOGS)/5_0_eco_patch.log 2>&1 || { cat $(LOGS)/5_0_eco_patch.log; exit 1; }
	grep -v 'clock of' $(LOGS)/5_0_eco_patch.log

$(RESULTS)/5_1_eco_edit.odb: $(RESULTS)/eco1.patch $(ECO_START)/6_final.odb $(ROOT)/eco/eco_edit.tcl
	mkdir -p $(REPORTS)
	$(call stage_time,5_1_eco_edit) $(ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco_edit.tcl RUN_LOG_NAME_STEM=5_1_eco_edit $(ECO_STAGE_VARS) \
		> $(REPORTS)/eco_edit.log 2>&1 || { tail -20 $(REPORTS)/eco_edit.log; exit 1; }
	grep '^eco_edit:' $(REPORTS)/eco_edit.log

# The route keeps release 1.0's wires and routes the changed nets on the
# access points of release 1.0's detailed route (eco/access_map.tcl writes
# their classes, eco/access.tcl sets the cells up). When the
# router stops with DRT-1231 on a pin without access, the pin is named and
# the route runs again with that cell's nets taken off too, up to
# ECO_ROUTE_TRIES runs; after that, or on a pin named before, every signal
# net is routed again on its guides. Each stopped run's log is kept.
ECO_ROUTE_TRIES ?= 6
# Hold the upper clock nets as they are during the ECO's routes (1) or draw
# them again as the flow does (0); eco/eco_route.tcl says why it is off
ECO_CLOCK_HOLD ?= 0
ECO_ACCESS_VARS = GACRUX_ACCESS_MAP=$(RESULTS)/eco1_access.map GACRUX_ACCESS_XMOD=36 GACRUX_ACCESS_YMOD=270 GACRUX_ECO_CLOCK_HOLD=$(ECO_CLOCK_HOLD)
$(RESULTS)/eco1_access.map: $(ECO_START)/5_2_route.odb $(ROOT)/eco/access_map.tcl
	@mkdir -p $(REPORTS)
	$(call stage_time,5_2_eco_access_map) $(ORFS) run RUN_SCRIPT=$(ROOT)/eco/access_map.tcl RUN_LOG_NAME_STEM=5_2_eco_access_map \
		GACRUX_ROUTED_ODB=$(ECO_START)/5_2_route.odb $(ECO_ACCESS_VARS) > $(REPORTS)/eco_access_map.log 2>&1 || { tail -20 $(REPORTS)/eco_access_map.log; exit 1; }
	grep '^access_map:' $(REPORTS)/eco_access_map.log

$(RESULTS)/5_2_eco_route.odb: $(RESULTS)/5_1_eco_edit.odb $(RESULTS)/eco1_access.map $(ROOT)/eco/eco_route.tcl $(ROOT)/eco/access.tcl $(ROOT)/eco/clock_hold.tcl
	@mkdir -p $(REPORTS); rm -f $(REPORTS)/eco_route_access.txt $(REPORTS)/eco_route_try*.log; touch $(REPORTS)/eco_route_access.txt; \
	mode=changed; try=1; \
	while :; do \
		echo "eco_route: run $$try routes the $$mode nets"; \
		if $(call stage_time,5_2_eco_route) $(ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route \
			GACRUX_ECO_ROUTE_MODE=$$mode GACRUX_ECO_ROUTE_PINS=$(REPORTS)/eco_route_access.txt $(ECO_ACCESS_VARS) > $(REPORTS)/eco_route.log 2>&1; then break; fi; \
		cp $(REPORTS)/eco_route.log $(REPORTS)/eco_route_try$$try.log; \
		pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(REPORTS)/eco_route.log | head -1); \
		if [ $$mode != changed ] || [ -z "$$pin" ]; then tail -20 $(REPORTS)/eco_route.log; exit 1; fi; \
		echo "eco_route: run $$try stopped with DRT-1231 on $$pin"; \
		if grep -qxF "$$pin" $(REPORTS)/eco_route_access.txt || [ $$try -ge $(ECO_ROUTE_TRIES) ]; then mode=all; \
		else echo "$$pin" >> $(REPORTS)/eco_route_access.txt; fi; \
		try=$$((try + 1)); \
	done; \
	grep '^eco_route:' $(REPORTS)/eco_route.log

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_2_eco_route.odb $(ROOT)/eco/eco_extract.tcl $(ROOT)/eco/eco_hold.tcl $(ROOT)/eco/access.tcl $(ROOT)/eco/clock_hold.tcl
	$(call stage_time,5_3_eco_extract) $(ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_extract \
		> $(REPORTS)/eco_hold_extract.log 2>&1 || { tail -20 $(REPORTS)/eco_hold_extract.log; exit 1; }
	$(call stage_time,5_3_eco_hold) $(ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco_hold.tcl RUN_LOG_NAME_STEM=5_3_eco_hold $(ECO_ACCESS_VARS) GACRUX_ECO_OLD_HOLD_MARGIN=$(ECO_OLD_HOLD_MARGIN) \
		> $(REPORTS)/eco_hold.log 2>&1 || { tail -20 $(REPORTS)/eco_hold.log; exit 1; }
	grep '^eco_hold:' $(REPORTS)/eco_hold.log
endif

# The release's own checks on the ECO's final database
# Each check works in a folder of its own, since release 1.0's checks may
# run at the same time.
eco-final-checks:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) final-checks \
		FLOORPLAN_ODB=$(ECO_START)/2_floorplan.odb LOCKSTEP_DESIGN=eco/design.json \
		XRESET=build/xreset-$(ECO_VARIANT) SCAN_SHIFT=build/scan-shift-$(ECO_VARIANT) LOCKSTEP=build/lockstep-$(ECO_VARIANT)

# Release 1.1's hand-off views from the ECO's final database, and the model
# check's self-test on them
.PHONY: eco-views
eco-views:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) VIEWS=$(ROOT)/build/views-$(ECO_VARIANT) views check-lib-model-selftest
