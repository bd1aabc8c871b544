# Datca-CIM from RTL to GDS. Tool commands are in tools/tools.mk.

THREADS ?= 8
.DEFAULT_GOAL = all
include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

# Release 3.0, the compact derivative, is built and signed off at 1.475 GHz.
CONFIG = signoff/datca_cim_compact.toml
FLOW = build/flow
STAMPS = $(FLOW)/stamps
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/icg_cell.sv
OUTLINE ?= compact
LAYOUT_SETTINGS = flow/settings.tcl flow/config.mk flow/outline/$(OUTLINE).mk $(wildcard flow/outline/$(OUTLINE)_pins.csv) constraints/func.sdc constraints/shift.sdc \
	constraints/flow_scan_en.sdc
export THREADS SOURCES OUTLINE

.PHONY: all model-test unit bench boundary-bench signoff-bench synth floorplan pdn place cts route spare-plan spare eco gds \
	handoff stitch repair hold-classes equivalence early slack-check floorplan-check scan-shift reset-check clock-report \
	vt-share physical-check spare-check power-check own-checks signoff ci clean \
	metal-patched metal-synth metal-plan metal-layout metal-gds metal-handoff metal-spare-check \
	metal-equivalence metal-slack-check metal-boundary-bench metal-scan-shift metal-reset-check metal-clock-report \
	metal-vt-share metal-floorplan-check metal-physical-check metal-own-checks metal-mask-diff \
	wide-place wide-floorplan-check

all: gds

# Stage runner: $(call stage,NAME,INPUTS,OUTPUT,COMMAND[,ROOT])
# A stage is skipped when the sha256 of its inputs matches its stamp and its
# output exists. Each stage lists the stamp of the one before among its
# inputs, so a change upstream runs everything after it again. Stamps and
# logs go under ROOT, which is $(FLOW) unless given.
define stage
	@mkdir -p $(or $(5),$(FLOW))/stamps $(or $(5),$(FLOW))/$(1)
	@sum=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -e $(3) ] && [ "$$sum" = "$$(cat $(or $(5),$(FLOW))/stamps/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(or $(5),$(FLOW))/stamps/$(1) $(3); \
	  echo "$(1): running, log in $(or $(5),$(FLOW))/$(1)/$(1).log"; \
	  $(4) > $(or $(5),$(FLOW))/$(1)/$(1).log 2>&1 || { tail -20 $(or $(5),$(FLOW))/$(1)/$(1).log; exit 1; }; \
	  test -e $(3) || { echo "$(1): $(3) was not written"; exit 1; }; \
	  echo "$$sum" > $(or $(5),$(FLOW))/stamps/$(1); \
	fi
endef

# model
model-test:
	python3 -m pytest -q model

# unit testbenches, one file list each, passing on a last line UNIT PASS
unit:
	@mkdir -p build/unit
	@failed=0; \
	for list in tb/unit/*.f; do \
	  unit=$$(basename $$list .f); \
	  $(call SIMULATE,$$list,$${unit}_tb,) > build/unit/$$unit.log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -n 1 build/unit/$$unit.log)" = "UNIT PASS" ]; then \
	    echo "unit $$unit: pass"; \
	  else \
	    echo "unit $$unit: FAIL (build/unit/$$unit.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# top-level testbench, two-state and four-state, over the runs in design.json
# A run passes on a last line BENCH PASS, not counting the simulator's own
# report lines, which begin with a dash.
bench:
	@mkdir -p build/bench
	verilator --binary --timing -Wno-fatal -j 4 --top-module datca_cim_tb \
	  -Mdir build/bench/two-state $(SOURCES) $(MODELS) tb/datca_cim_tb.sv > build/bench/verilator.log 2>&1
	@printf '%s\n' $(SOURCES) $(MODELS) tb/datca_cim_tb.sv > build/bench/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > build/bench/runs.txt
	@failed=0; \
	while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' /' ',_'); \
	  for simulator in two-state four-state; do \
	    log=build/bench/$$simulator-$$name.log; \
	    if [ $$simulator = two-state ]; then \
	      build/bench/two-state/Vdatca_cim_tb $$run +period_ns=0.6779 > $$log 2>&1; \
	    else \
	      $(call SIMULATE,build/bench/files.f,datca_cim_tb,$$run +period_ns=0.6779) > $$log 2>&1; \
	    fi; \
	    if [ $$? -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	      echo "bench $$name $$simulator: pass"; \
	    else \
	      echo "bench $$name $$simulator: FAIL ($$log)"; failed=1; \
	    fi; \
	  done; \
	done < build/bench/runs.txt; \
	exit $$failed

# Mutants run on every landing since the bench first passed, and coverage
# since RTL freeze.
signoff-bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage

# synthesis
# Synthesis reads the file list, not the rest of design.json, so a change of
# the bench alone leaves the layout as it is.
synth_inputs = <(echo $(SOURCES)) $(SOURCES) constraints/func.sdc tools/synth.tcl tools/tools.mk
synth_command = SYNTH_OUT=$(FLOW)/synth SYNTH_THREADS=$(THREADS) SYNTH_SOURCES="$(SOURCES)" \
	SYNTH_SDC=constraints/func.sdc $(SYNTHESIZE)

synth:
	$(call stage,synth,$(synth_inputs),$(FLOW)/synth/datca_cim.v,$(synth_command))
	@cat $(FLOW)/synth/vt_share.txt

# layout, one script in flow/ a stage
layout = NUM_CORES=$(THREADS) RESULTS=$(FLOW) NETLIST=$(FLOW)/synth/datca_cim.v $(LAYOUT) flow/$(1).tcl

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth flow/floorplan.tcl $(LAYOUT_SETTINGS),$(FLOW)/floorplan/floorplan.def,$(call layout,floorplan))

pdn: floorplan
	$(call stage,pdn,$(STAMPS)/floorplan flow/pdn.tcl $(LAYOUT_SETTINGS),$(FLOW)/pdn/pdn.def,$(call layout,pdn))

place_inputs = $(STAMPS)/pdn flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(LAYOUT_SETTINGS)

place: pdn
	$(call stage,place,$(place_inputs),$(FLOW)/place/place.def,$(call layout,place))

cts: place
	$(call stage,cts,$(STAMPS)/place flow/cts.tcl $(LAYOUT_SETTINGS),$(FLOW)/cts/cts.def,$(call layout,cts))

stitch: cts
	$(call stage,stitch,$(STAMPS)/cts flow/stitch.tcl $(LAYOUT_SETTINGS),$(FLOW)/stitch/stitch.def,$(call layout,stitch))

repair: stitch
	$(call stage,repair,$(STAMPS)/stitch flow/repair.tcl $(LAYOUT_SETTINGS),$(FLOW)/repair/repair.def,$(call layout,repair))

route: repair
	$(call stage,route,$(STAMPS)/repair flow/route.tcl $(LAYOUT_SETTINGS),$(FLOW)/route/datca_cim.def,$(call layout,route))

# Spare groups go into the routed layout ahead of the last timing repair,
# which then sees them. Their centers are chosen from the routed DEF.
CELL_LEF = $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef
spare_plan_command = python3 scripts/spare_plan.py --def $(FLOW)/route/datca_cim.def --lef $(CELL_LEF) \
	--out $(FLOW)/spare-plan/groups.tcl --summary $(FLOW)/spare-plan/summary.json

spare-plan: route
	$(call stage,spare-plan,$(STAMPS)/route scripts/spare_plan.py scripts/layout_db.py flow/spare.mk,$(FLOW)/spare-plan/groups.tcl,$(spare_plan_command))

spare: spare-plan
	$(call stage,spare,$(STAMPS)/spare-plan flow/spare.tcl flow/eco_common.tcl flow/spare.mk $(LAYOUT_SETTINGS),$(FLOW)/spare/datca_cim.def,SPARE_PLAN=$(FLOW)/spare-plan/groups.tcl $(call layout,spare))

eco: spare
	$(call stage,eco,$(STAMPS)/spare flow/eco.tcl flow/eco_common.tcl $(LAYOUT_SETTINGS),$(FLOW)/eco/datca_cim.def,$(call layout,eco))

gds: eco
	$(call stage,gds,$(STAMPS)/eco scripts/stream_gds.py,$(FLOW)/eco/datca_cim.gds,python3 scripts/stream_gds.py --def $(FLOW)/eco/datca_cim.def --out $(FLOW)/eco/datca_cim.gds)

# Hand-off views: one session for each corner's Liberty view and each mode's
# constraints, the LEF abstract with the netlists, SPEF and GDS, and the clock
# report. The views are then read back in fresh timer sessions.
handoff_inputs = $(STAMPS)/gds flow/handoff.tcl scripts/clock_report.tcl scripts/check_handoff.py \
	scripts/read_back_sdc.tcl $(LAYOUT_SETTINGS)
handoff_command = ( for view in ss ff func shift abstract; do HANDOFF_VIEW=$$view $(call layout,handoff) || exit 1; done \
	&& CLOCK_DEF=$(FLOW)/eco/datca_cim.def CLOCK_REPORT=$(FLOW)/handoff/clock_report.txt $(clock_report_command) \
	&& python3 scripts/check_handoff.py $(FLOW)/handoff )

handoff: gds
	$(call stage,handoff,$(handoff_inputs),$(FLOW)/handoff/datca_cim.lef,$(handoff_command))

# The boundary run loads ERRORS and ERASED just below the top by forcing the
# counters from a second top, which the sign-off bench may not do, so it runs
# here, in both simulators.
BOUNDARY_BENCH = $(SOURCES) $(MODELS) tb/datca_cim_tb.sv tb/datca_cim_boundary_tb.sv

# $(call boundary_run,FOLDER,FILES,CASES): the boundary run in both simulators
define boundary_run
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -j 4 --top-module datca_cim_boundary_tb \
	  -Mdir $(1)/two-state $(2) > $(1)/verilator.log 2>&1
	@printf '%s\n' $(2) > $(1)/files.f
	@failed=0; \
	for simulator in two-state four-state; do \
	  log=$(1)/$$simulator-boundary.log; \
	  if [ $$simulator = two-state ]; then \
	    $(1)/two-state/Vdatca_cim_boundary_tb +test=boundary +cases=$(3) +period_ns=0.6779 > $$log 2>&1; \
	  else \
	    $(call SIMULATE,$(1)/files.f,datca_cim_boundary_tb,+test=boundary +cases=$(3) +period_ns=0.6779) > $$log 2>&1; \
	  fi; \
	  if [ $$? -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "bench boundary $$simulator: pass"; \
	  else \
	    echo "bench boundary $$simulator: FAIL ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

boundary-bench:
	$(call boundary_run,build/boundary-bench,$(BOUNDARY_BENCH),tests/cases)

# A metal-only change after tape-out: patches in eco/metal/ apply to a copy
# of the RTL, testbench, model and cases under build/metal, and the change is
# mapped onto the spare cells of the final layout. The change's own sign-off
# configuration names the copy and the layout under build/metal/flow.
# Release 3.0 has no change yet, so eco/metal/ holds no patch.
METAL = build/metal
METAL_FLOW = $(METAL)/flow
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))
FROZEN_FILES = design.json $(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*'))
METAL_SOURCES = $(shell test -e $(METAL)/design.json && python3 -c 'import json; print(" ".join(json.load(open("$(METAL)/design.json"))["files"]))')

metal-patched:
	$(call stage,patched,$(FROZEN_FILES) $(METAL_PATCHES) scripts/eco_copy.py,$(METAL)/design.json,python3 scripts/eco_copy.py --to $(METAL) $(METAL_PATCHES),$(METAL_FLOW))

metal_synth_command = SYNTH_OUT=$(METAL_FLOW)/synth SYNTH_THREADS=$(THREADS) SYNTH_SOURCES="$(METAL_SOURCES)" \
	SYNTH_SDC=constraints/func.sdc $(SYNTHESIZE)

metal-synth: metal-patched
	$(call stage,synth,$(METAL_FLOW)/stamps/patched constraints/func.sdc tools/synth.tcl tools/tools.mk,$(METAL_FLOW)/synth/datca_cim.v,$(metal_synth_command),$(METAL_FLOW))

CELL_LIB = $(foreach vt,LVT SLVT,$(foreach group,AO OA SIMPLE,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
# A new register takes a spare flop on a leaf of its clock, so the plan
# reads the arrival of every sink of the start layout first.
metal_plan_command = ( CLOCK_DEF=$(FLOW)/eco/datca_cim.def CLOCK_REPORT=$(METAL_FLOW)/plan/start_clock_report.txt \
	CLOCK_SINKS=$(METAL_FLOW)/plan/clock_sinks.txt $(clock_report_command) && \
	python3 scripts/metal_patch.py --start $(FLOW)/eco/datca_cim.v --start-def $(FLOW)/eco/datca_cim.def \
	--patched $(METAL_FLOW)/synth/datca_cim.v --lef $(CELL_LEF) --lib $(CELL_LIB) --synthesize '$(PATCH_SYNTHESIZE)' \
	--clock-sinks $(METAL_FLOW)/plan/clock_sinks.txt --out $(METAL_FLOW)/plan )

metal-plan: metal-synth gds
	$(call stage,plan,$(METAL_FLOW)/stamps/synth $(STAMPS)/eco scripts/metal_patch.py scripts/eco_patch.py scripts/clock_report.tcl \
	  tools/metal_synth.tcl,$(METAL_FLOW)/plan/patch.tcl,$(metal_plan_command),$(METAL_FLOW))
	@cat $(METAL_FLOW)/plan/report.txt

metal_layout = NUM_CORES=$(THREADS) RESULTS=$(METAL_FLOW) NETLIST=$(METAL_FLOW)/synth/datca_cim.v $(LAYOUT) flow/$(1).tcl
# Each round lays the change out from the start layout again, and a path of
# the change that misses its margin gets a spare delay cell or buffer for the
# next round. Four rounds at most.
METAL_SETUP_MARGIN ?= 0
METAL_HOLD_MARGIN ?= 0
metal_layout_command = ( mkdir -p $(METAL_FLOW)/stitch && cp $(FLOW)/stitch/scan_chains.txt $(METAL_FLOW)/stitch/scan_chains.txt && \
	rm -f $(METAL_FLOW)/plan/repair_*.tcl $(METAL_FLOW)/plan/paths_*.txt && patches=$(METAL_FLOW)/plan/patch.tcl && \
	for round in 1 2 3 4; do \
	  METAL_START=$(FLOW)/eco/datca_cim.odb METAL_PATCH="$$patches" $(call metal_layout,metal) || exit 1; \
	  python3 scripts/metal_repair.py --paths $(METAL_FLOW)/eco/change_paths.txt --netlist $(METAL_FLOW)/eco/datca_cim.v \
	    --def $(METAL_FLOW)/eco/datca_cim.def --lef $(CELL_LEF) --setup-margin $(METAL_SETUP_MARGIN) \
	    --hold-margin $(METAL_HOLD_MARGIN) --round $$round --out $(METAL_FLOW)/plan/repair_$$round.tcl \
	    $$(test $$round -gt 1 && echo --previous $(METAL_FLOW)/plan/paths_$$((round - 1)).txt) || exit 1; \
	  cp $(METAL_FLOW)/eco/change_paths.txt $(METAL_FLOW)/plan/paths_$$round.txt; \
	  test -s $(METAL_FLOW)/plan/repair_$$round.tcl || exit 0; \
	  test $$round -lt 4 || { echo "metal: the change still misses after 3 repair rounds"; exit 1; }; \
	  patches="$$patches $(METAL_FLOW)/plan/repair_$$round.tcl"; \
	done )

metal-layout: metal-plan
	$(call stage,eco,$(METAL_FLOW)/stamps/plan flow/metal.tcl flow/eco_common.tcl flow/spare.mk scripts/metal_repair.py \
	  <(echo $(METAL_SETUP_MARGIN) $(METAL_HOLD_MARGIN)) $(LAYOUT_SETTINGS),$(METAL_FLOW)/eco/datca_cim.def,$(metal_layout_command),$(METAL_FLOW))

metal-gds: metal-layout
	$(call stage,gds,$(METAL_FLOW)/stamps/eco scripts/stream_gds.py,$(METAL_FLOW)/eco/datca_cim.gds,python3 scripts/stream_gds.py --def $(METAL_FLOW)/eco/datca_cim.def --out $(METAL_FLOW)/eco/datca_cim.gds,$(METAL_FLOW))

metal_handoff_command = ( for view in ss ff func shift abstract; do HANDOFF_VIEW=$$view $(call metal_layout,handoff) || exit 1; done \
	&& RESULTS=$(METAL_FLOW) CLOCK_DEF=$(METAL_FLOW)/eco/datca_cim.def CLOCK_REPORT=$(METAL_FLOW)/handoff/clock_report.txt $(clock_report_command) \
	&& python3 scripts/check_handoff.py $(METAL_FLOW)/handoff )

metal-handoff: metal-gds
	$(call stage,handoff,$(METAL_FLOW)/stamps/gds flow/handoff.tcl scripts/clock_report.tcl scripts/check_handoff.py scripts/read_back_sdc.tcl $(LAYOUT_SETTINGS),$(METAL_FLOW)/handoff/datca_cim.lef,$(metal_handoff_command),$(METAL_FLOW))

# Equivalence of the metal-only layout's netlist with the patched RTL. A
# spare flop that became a new register takes the register's name in the
# proof's copy of the netlist, so that the proof pairs the two by name.
metal-equivalence:
	python3 scripts/name_new_registers.py --summary $(METAL_FLOW)/plan/summary.json \
	  --netlist $(METAL_FLOW)/eco/datca_cim.v --out $(METAL_FLOW)/equivalence/named/datca_cim.v
	SOURCES="$(METAL_SOURCES)" SYNTH_OUT=$(METAL_FLOW)/synth \
	  $(call PROVE,$(METAL_FLOW)/equivalence/named/datca_cim.v,$(METAL_FLOW)/equivalence)

# The GDS layers that a metal-only change alters against release 2.0's, so
# that the masks it needs are known (a report, not a check)
metal-mask-diff:
	python3 scripts/mask_diff.py $(FLOW)/eco/datca_cim.gds $(METAL_FLOW)/eco/datca_cim.gds \
	  --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt | tee $(METAL_FLOW)/eco/mask_diff.txt

# Spares used by a metal change, against 1.5 times its plan's estimate,
# which is given as METAL_SPARES_MAX
metal-spare-check:
	@test -n "$(METAL_SPARES_MAX)" || { echo "metal-spare-check: METAL_SPARES_MAX is not set"; exit 1; }
	python3 scripts/check_spares.py --def $(METAL_FLOW)/eco/datca_cim.def --lef $(CELL_LEF) --settings flow/spare.mk --used-max $(METAL_SPARES_MAX)

metal-slack-check:
	python3 scripts/check_slack.py --routed $(METAL_FLOW)/eco/report.txt

# The copy's boundary run, as for release 2.0
METAL_BENCH = $(METAL_SOURCES) $(addprefix $(METAL)/,$(MODELS)) $(METAL)/tb/datca_cim_tb.sv $(METAL)/tb/datca_cim_boundary_tb.sv

metal-boundary-bench: metal-patched
	$(call boundary_run,build/metal-bench,$(METAL_BENCH),$(METAL)/tests/cases)

# Own checks: $(call run_checks,CHECKS,WHAT) runs every one and fails if any failed
define run_checks
	@failed=""; \
	for check in $(1); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "$(2) failed:$$failed"; exit 1; }
endef

# checks
# The last netlist that the flow wrote is proved, so the check follows the
# flow as far as it went.
equivalence:
	@netlist=""; \
	for candidate in $(FLOW)/eco/datca_cim.v $(FLOW)/route/datca_cim.v $(FLOW)/place/place.v $(FLOW)/synth/datca_cim.v; do \
	  test -z "$$netlist" && test -e $$candidate && netlist=$$candidate; \
	done; \
	test -n "$$netlist" || { echo "equivalence: no netlist"; exit 1; }; \
	echo "equivalence: $$netlist against the RTL"; \
	SYNTH_OUT=$(FLOW)/synth $(call PROVE,$$netlist,$(FLOW)/equivalence)

early:
	@database=""; \
	for candidate in $(FLOW)/place/place.def $(FLOW)/synth/datca_cim.v; do \
	  test -z "$$database" && test -e $$candidate && database=$$candidate; \
	done; \
	test -n "$$database" || { echo "early: nothing placed or synthesized"; exit 1; }; \
	echo "early: $$database"; \
	signoff run $(CONFIG) -j $(THREADS) --early $$database

# slack of the last layout stage that CI runs, and its routing counts once it is routed
slack-check:
	python3 scripts/check_slack.py $(if $(filter route eco,$(CI_LAYOUT)),--routed) $(FLOW)/$(CI_LAYOUT)/report.txt

floorplan-check:
	python3 scripts/check_floorplan.py --def $(FLOW)/place/place.def --floorplan $(FLOW)/floorplan/floorplan.def \
	  --outline $(OUTLINE)

# Release 2.0's outline from the same scripts and the same netlist, placed
# and checked against its own targets, so that both outlines stay buildable
WIDE = build/outline-2.0
wide_layout = OUTLINE=release-2.0 NUM_CORES=$(THREADS) RESULTS=$(WIDE) NETLIST=$(FLOW)/synth/datca_cim.v $(LAYOUT) flow/$(1).tcl
wide_settings = flow/settings.tcl flow/config.mk flow/outline/release-2.0.mk constraints/func.sdc constraints/shift.sdc \
	constraints/flow_scan_en.sdc

wide-place: synth
	$(call stage,floorplan,$(STAMPS)/synth flow/floorplan.tcl $(wide_settings),$(WIDE)/floorplan/floorplan.def,$(call wide_layout,floorplan),$(WIDE))
	$(call stage,pdn,$(WIDE)/stamps/floorplan flow/pdn.tcl $(wide_settings),$(WIDE)/pdn/pdn.def,$(call wide_layout,pdn),$(WIDE))
	$(call stage,place,$(WIDE)/stamps/pdn flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(wide_settings),$(WIDE)/place/place.def,$(call wide_layout,place),$(WIDE))

wide-floorplan-check: wide-place
	python3 scripts/check_floorplan.py --def $(WIDE)/place/place.def --floorplan $(WIDE)/floorplan/floorplan.def \
	  --outline release-2.0

# own checks, for the targets that the sign-off command does not measure
LAST_DEF = $(firstword $(wildcard $(FLOW)/eco/datca_cim.def $(FLOW)/spare/datca_cim.def $(FLOW)/route/datca_cim.def $(FLOW)/repair/repair.def $(FLOW)/stitch/stitch.def $(FLOW)/cts/cts.def $(FLOW)/place/place.def))

scan-shift:
	@mkdir -p build/checks/scan
	python3 scripts/scan_shift.py --list build/checks/scan/files.f -- $(call SIMULATE,build/checks/scan/files.f,scan_shift_tb,)

reset-check:
	@mkdir -p build/checks/xcheck
	python3 scripts/reset_xcheck.py --list build/checks/xcheck/rtl.f -- $(call SIMULATE,build/checks/xcheck/rtl.f,reset_xcheck_tb,)
	python3 scripts/reset_xcheck.py --netlist $(LAST_DEF) --list build/checks/xcheck/final.f -- $(call SIMULATE,build/checks/xcheck/final.f,reset_xcheck_tb,)

clock_report_command = NUM_CORES=$(THREADS) openroad -no_init -exit scripts/clock_report.tcl

clock-report:
	$(clock_report_command)

vt-share:
	python3 scripts/vt_share.py

# the hand-off's physical netlist against the final DEF and the cell LEFs
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
physical-check:
	python3 scripts/check_physical.py --netlist $(FLOW)/handoff/datca_cim_physical.v --def $(FLOW)/eco/datca_cim.def \
	  --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CELL_LEF)

# spare share and reach on the final layout
spare-check:
	python3 scripts/check_spares.py --def $(FLOW)/eco/datca_cim.def --lef $(CELL_LEF) --settings flow/spare.mk

# Standard-cell power at 1.475 GHz against release 2.0's
power-check:
	python3 scripts/compare_power.py --report build/signoff/datca_cim_compact/report.json

# hold buffers of the final layout by the path that each repairs, with the
# scan hops' clock arrivals (not a check: it fails only on missing inputs)
hold-classes:
	NUM_CORES=$(THREADS) RESULTS=$(FLOW) $(LAYOUT) scripts/hold_classes.tcl

OWN_CHECKS = scan-shift reset-check clock-report vt-share floorplan-check physical-check spare-check boundary-bench

own-checks:
	$(call run_checks,$(OWN_CHECKS),own checks)

# The same checks on a metal-only layout. The spare check holds the spares
# used to METAL_SPARES_MAX, 1.5 times the plan's estimate. A spare flop that
# became a register stays out of the chains, and shift must leave it holding 0.
METAL_REGISTERS = $(shell test -e $(METAL_FLOW)/plan/summary.json && python3 -c 'import json; \
	print(" ".join(entry["spare"] for entry in json.load(open("$(METAL_FLOW)/plan/summary.json"))["registers"]))')

metal-scan-shift:
	@mkdir -p build/checks/metal-scan
	python3 scripts/scan_shift.py --design $(METAL_FLOW)/eco/datca_cim.v --list build/checks/metal-scan/files.f \
	  --held-low $(METAL_REGISTERS) -- $(call SIMULATE,build/checks/metal-scan/files.f,scan_shift_tb,)

metal-reset-check:
	@mkdir -p build/checks/metal-xcheck
	python3 scripts/reset_xcheck.py --design-json $(METAL)/design.json --list build/checks/metal-xcheck/rtl.f \
	  -- $(call SIMULATE,build/checks/metal-xcheck/rtl.f,reset_xcheck_tb,)
	python3 scripts/reset_xcheck.py --netlist $(METAL_FLOW)/eco/datca_cim.def --design-json $(METAL)/design.json \
	  --list build/checks/metal-xcheck/final.f -- $(call SIMULATE,build/checks/metal-xcheck/final.f,reset_xcheck_tb,)

metal-clock-report:
	RESULTS=$(METAL_FLOW) CLOCK_DEF=$(METAL_FLOW)/eco/datca_cim.def CLOCK_REPORT=$(METAL_FLOW)/eco/clock_report.txt \
	  $(clock_report_command)

metal-vt-share:
	python3 scripts/vt_share.py $(METAL_FLOW)/eco/datca_cim.def

metal-floorplan-check:
	python3 scripts/check_floorplan.py --def $(METAL_FLOW)/eco/datca_cim.def --floorplan $(FLOW)/floorplan/floorplan.def \
	  --outline $(OUTLINE)

metal-physical-check:
	python3 scripts/check_physical.py --netlist $(METAL_FLOW)/handoff/datca_cim_physical.v --def $(METAL_FLOW)/eco/datca_cim.def \
	  --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CELL_LEF)

METAL_OWN_CHECKS = metal-scan-shift metal-reset-check metal-clock-report metal-vt-share metal-floorplan-check \
	metal-physical-check metal-spare-check metal-boundary-bench

metal-own-checks:
	$(call run_checks,$(METAL_OWN_CHECKS),metal-only own checks)

# The layout stages keep THREADS, at which their results repeat; the
# sign-off run may take more.
SIGNOFF_THREADS ?= $(THREADS)
signoff: gds handoff
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory power-check || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# CI: every step runs, and any failure fails the whole. The layout goes as
# far as the last timing repair, or to the last stage that has a script.
# Release 2.0's outline is placed from the same netlist and checked too.
CI_LAYOUT = $(firstword $(foreach stage,eco route cts place,$(if $(wildcard flow/$(stage).tcl),$(stage))))
CI_STEPS = model-test signoff-bench boundary-bench $(CI_LAYOUT) slack-check early floorplan-check wide-floorplan-check \
	scan-shift spare-check equivalence

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	test -z "$$failures" || echo "failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW) build/bench build/unit
