# Datca-CIM from RTL to GDS. Tool commands are in tools/tools.mk.

THREADS ?= 8
.DEFAULT_GOAL = all
include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

CONFIG = signoff/datca_cim.toml
FLOW = build/flow
STAMPS = $(FLOW)/stamps
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/icg_cell.sv
LAYOUT_SETTINGS = flow/settings.tcl flow/config.mk constraints/func.sdc constraints/shift.sdc
export THREADS SOURCES

.PHONY: all model-test unit bench signoff-bench synth floorplan pdn place cts route eco gds \
	handoff stitch repair hold-classes equivalence early slack-check floorplan-check scan-shift reset-check clock-report \
	vt-share physical-check own-checks signoff ci clean \
	patched eco-synth eco-plan eco-layout eco-gds eco-handoff eco-own-checks eco-except-check eco-signoff-bench \
	eco-slack-check eco-scan-shift eco-reset-check eco-clock-report eco-vt-share eco-floorplan-check eco-physical-check \
	metal-patched metal-signoff-bench spare-lock spare-slack-check metal-slack-check metal-boundary-bench metal-synth metal-plan metal-layout metal-gds metal-handoff spare-check spare-power-check metal-spare-check metal-power-check spare-own-checks metal-own-checks spare-plan spare-layout spare-gds spare-handoff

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
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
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
synth_inputs = design.json $(SOURCES) constraints/func.sdc tools/synth.tcl tools/tools.mk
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

eco: route
	$(call stage,eco,$(STAMPS)/route flow/eco.tcl $(LAYOUT_SETTINGS),$(FLOW)/eco/datca_cim.def,$(call layout,eco))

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

# release 1.2: a functional ECO on release 1.1's final layout
# The patches in eco/ apply to a copy of the frozen RTL, testbench, model
# and cases under build/patched. No stage of release 1.1 reads eco/.
PATCHED = build/patched
ECO_FLOW = $(PATCHED)/flow
ECO_STAMPS = $(ECO_FLOW)/stamps
ECO_CONFIG = signoff/datca_cim_eco.toml
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
FROZEN_FILES = design.json $(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*'))
ECO_SOURCES = $(shell test -e $(PATCHED)/design.json && python3 -c 'import json; print(" ".join(json.load(open("$(PATCHED)/design.json"))["files"]))')
ECO_CHANGED = u_axi_regs.s_axi_rdata*

patched:
	$(call stage,patched,$(FROZEN_FILES) $(ECO_PATCHES) scripts/eco_copy.py,$(PATCHED)/design.json,python3 scripts/eco_copy.py --to $(PATCHED) $(ECO_PATCHES),$(ECO_FLOW))

eco_synth_command = SYNTH_OUT=$(ECO_FLOW)/synth SYNTH_THREADS=$(THREADS) SYNTH_SOURCES="$(ECO_SOURCES)" \
	SYNTH_SDC=constraints/func.sdc $(SYNTHESIZE)

eco-synth: patched
	$(call stage,synth,$(ECO_STAMPS)/patched constraints/func.sdc tools/synth.tcl tools/tools.mk,$(ECO_FLOW)/synth/datca_cim.v,$(eco_synth_command),$(ECO_FLOW))

ECO_LEF = $(foreach vt,L SL R,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef
eco_plan_command = python3 scripts/eco_patch.py --patched $(ECO_FLOW)/synth/datca_cim.v \
	--patched-registers $(ECO_FLOW)/synth/registers.tsv --start $(FLOW)/eco/datca_cim.v \
	--start-def $(FLOW)/eco/datca_cim.def --start-registers $(FLOW)/synth/registers.tsv \
	--chains $(FLOW)/stitch/scan_chains.txt --changed '$(ECO_CHANGED)' --lef $(ECO_LEF) \
	--out $(ECO_FLOW)/plan/patch.tcl --chains-out $(ECO_FLOW)/plan/scan_chains.txt --summary $(ECO_FLOW)/plan/summary.json --removed-out $(ECO_FLOW)/plan/removed.txt

eco-plan: eco-synth eco
	$(call stage,plan,$(ECO_STAMPS)/synth $(STAMPS)/eco scripts/eco_patch.py Makefile,$(ECO_FLOW)/plan/patch.tcl,$(eco_plan_command),$(ECO_FLOW))
	@cat $(ECO_FLOW)/plan/summary.json

eco_layout = NUM_CORES=$(THREADS) RESULTS=$(ECO_FLOW) NETLIST=$(ECO_FLOW)/synth/datca_cim.v $(LAYOUT) flow/$(1).tcl
eco_layout_command = mkdir -p $(ECO_FLOW)/stitch && cp $(ECO_FLOW)/plan/scan_chains.txt $(ECO_FLOW)/stitch/scan_chains.txt && \
	ECO_START=$(FLOW)/eco/datca_cim.odb ECO_PATCH=$(ECO_FLOW)/plan/patch.tcl $(call eco_layout,functional_eco)

eco-layout: eco-plan
	$(call stage,eco,$(ECO_STAMPS)/plan flow/functional_eco.tcl $(LAYOUT_SETTINGS),$(ECO_FLOW)/eco/datca_cim.def,$(eco_layout_command),$(ECO_FLOW))

eco-gds: eco-layout
	$(call stage,gds,$(ECO_STAMPS)/eco scripts/stream_gds.py,$(ECO_FLOW)/eco/datca_cim.gds,python3 scripts/stream_gds.py --def $(ECO_FLOW)/eco/datca_cim.def --out $(ECO_FLOW)/eco/datca_cim.gds,$(ECO_FLOW))

eco_handoff_command = ( for view in ss ff func shift abstract; do HANDOFF_VIEW=$$view $(call eco_layout,handoff) || exit 1; done \
	&& RESULTS=$(ECO_FLOW) CLOCK_DEF=$(ECO_FLOW)/eco/datca_cim.def CLOCK_REPORT=$(ECO_FLOW)/handoff/clock_report.txt $(clock_report_command) \
	&& python3 scripts/check_handoff.py $(ECO_FLOW)/handoff )

eco-handoff: eco-gds
	$(call stage,handoff,$(ECO_STAMPS)/gds flow/handoff.tcl scripts/clock_report.tcl scripts/check_handoff.py scripts/read_back_sdc.tcl $(LAYOUT_SETTINGS),$(ECO_FLOW)/handoff/datca_cim.lef,$(eco_handoff_command),$(ECO_FLOW))

# release 1.3: spare cells placed into release 1.2's final layout
SPARE_FLOW = build/spare/flow
SPARE_STAMPS = $(SPARE_FLOW)/stamps
SPARE_CONFIG = signoff/datca_cim_spare.toml
CELL_LEF = $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef
spare_plan_command = python3 scripts/spare_plan.py --def $(ECO_FLOW)/eco/datca_cim.def --lef $(CELL_LEF) \
	--out $(SPARE_FLOW)/plan/groups.tcl --summary $(SPARE_FLOW)/plan/summary.json

spare-plan: eco-gds
	$(call stage,plan,$(ECO_STAMPS)/eco scripts/spare_plan.py scripts/layout_db.py flow/spare.mk,$(SPARE_FLOW)/plan/groups.tcl,$(spare_plan_command),$(SPARE_FLOW))

spare_layout_command = mkdir -p $(SPARE_FLOW)/stitch && cp $(ECO_FLOW)/stitch/scan_chains.txt $(SPARE_FLOW)/stitch/scan_chains.txt && \
	SPARE_START=$(ECO_FLOW)/eco/datca_cim.odb SPARE_PLAN=$(SPARE_FLOW)/plan/groups.tcl \
	NUM_CORES=$(THREADS) RESULTS=$(SPARE_FLOW) NETLIST=$(ECO_FLOW)/synth/datca_cim.v $(LAYOUT) flow/spare.tcl

spare-layout: spare-plan
	$(call stage,spare,$(SPARE_STAMPS)/plan flow/spare.tcl flow/eco_common.tcl flow/spare.mk $(LAYOUT_SETTINGS),$(SPARE_FLOW)/eco/datca_cim.def,$(spare_layout_command),$(SPARE_FLOW))

spare-gds: spare-layout
	$(call stage,gds,$(SPARE_STAMPS)/spare scripts/stream_gds.py,$(SPARE_FLOW)/eco/datca_cim.gds,python3 scripts/stream_gds.py --def $(SPARE_FLOW)/eco/datca_cim.def --out $(SPARE_FLOW)/eco/datca_cim.gds,$(SPARE_FLOW))

spare_layout = NUM_CORES=$(THREADS) RESULTS=$(SPARE_FLOW) NETLIST=$(ECO_FLOW)/synth/datca_cim.v $(LAYOUT) flow/$(1).tcl
spare_handoff_command = ( for view in ss ff func shift abstract; do HANDOFF_VIEW=$$view $(call spare_layout,handoff) || exit 1; done \
	&& RESULTS=$(SPARE_FLOW) CLOCK_DEF=$(SPARE_FLOW)/eco/datca_cim.def CLOCK_REPORT=$(SPARE_FLOW)/handoff/clock_report.txt $(clock_report_command) \
	&& python3 scripts/check_handoff.py $(SPARE_FLOW)/handoff )

spare-handoff: spare-gds
	$(call stage,handoff,$(SPARE_STAMPS)/gds flow/handoff.tcl scripts/clock_report.tcl scripts/check_handoff.py scripts/read_back_sdc.tcl $(LAYOUT_SETTINGS),$(SPARE_FLOW)/handoff/datca_cim.lef,$(spare_handoff_command),$(SPARE_FLOW))

# the spare targets of release 1.3: area share and reach, and power against release 1.2
spare-check:
	python3 scripts/check_spares.py --def $(SPARE_FLOW)/eco/datca_cim.def --lef $(CELL_LEF) --settings flow/spare.mk

spare-power-check:
	python3 scripts/compare_power.py --base build/signoff/datca_cim_eco/report.json \
	  --new build/signoff/datca_cim_spare/report.json --max-mw 0.5

# release 1.3.1: a metal-only functional change on release 1.3's layout
# Its patches in eco/metal/ apply after release 1.2's, to a copy of the
# frozen files under build/metal, so release 1.2's copy stays as it is.
METAL = build/metal
METAL_FLOW = $(METAL)/flow
METAL_CONFIG = signoff/datca_cim_metal.toml
METAL_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/metal/*.patch))

metal-patched:
	$(call stage,patched,$(FROZEN_FILES) $(METAL_PATCHES) scripts/eco_copy.py,$(METAL)/design.json,python3 scripts/eco_copy.py --to $(METAL) $(METAL_PATCHES),$(METAL_FLOW))

metal-signoff-bench: metal-patched
	signoff run $(METAL_CONFIG) -j $(THREADS) --only lock,design,bench,mutants

spare-lock:
	signoff run $(SPARE_CONFIG) -j $(THREADS) --only lock

spare-slack-check:
	python3 scripts/check_slack.py --routed $(SPARE_FLOW)/eco/report.txt

metal-slack-check:
	python3 scripts/check_slack.py --routed $(METAL_FLOW)/eco/report.txt

# The boundary run loads ERRORS and ERASED just below the top by forcing the
# counters from a second top, which the sign-off bench may not do, so it runs
# here, in both simulators.
METAL_BENCH = $(METAL_SOURCES) $(addprefix $(METAL)/,$(MODELS)) $(METAL)/tb/datca_cim_tb.sv $(METAL)/tb/datca_cim_boundary_tb.sv

metal-boundary-bench: metal-patched
	@mkdir -p build/metal-bench
	verilator --binary --timing -Wno-fatal -j 4 --top-module datca_cim_boundary_tb \
	  -Mdir build/metal-bench/two-state $(METAL_BENCH) > build/metal-bench/verilator.log 2>&1
	@printf '%s\n' $(METAL_BENCH) > build/metal-bench/files.f
	@failed=0; \
	for simulator in two-state four-state; do \
	  log=build/metal-bench/$$simulator-boundary.log; \
	  if [ $$simulator = two-state ]; then \
	    build/metal-bench/two-state/Vdatca_cim_boundary_tb +test=boundary +period_ns=0.6779 > $$log 2>&1; \
	  else \
	    $(call SIMULATE,build/metal-bench/files.f,datca_cim_boundary_tb,+test=boundary +period_ns=0.6779) > $$log 2>&1; \
	  fi; \
	  if [ $$? -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "bench boundary $$simulator: pass"; \
	  else \
	    echo "bench boundary $$simulator: FAIL ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

metal_synth_command = SYNTH_OUT=$(METAL_FLOW)/synth SYNTH_THREADS=$(THREADS) SYNTH_SOURCES="$(METAL_SOURCES)" \
	SYNTH_SDC=constraints/func.sdc $(SYNTHESIZE)
METAL_SOURCES = $(shell test -e $(METAL)/design.json && python3 -c 'import json; print(" ".join(json.load(open("$(METAL)/design.json"))["files"]))')

metal-synth: metal-patched
	$(call stage,synth,$(METAL_FLOW)/stamps/patched constraints/func.sdc tools/synth.tcl tools/tools.mk,$(METAL_FLOW)/synth/datca_cim.v,$(metal_synth_command),$(METAL_FLOW))

CELL_LIB = $(foreach vt,LVT SLVT,$(foreach group,AO OA SIMPLE,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
metal_plan_command = python3 scripts/metal_patch.py --start $(SPARE_FLOW)/eco/datca_cim.v --start-def $(SPARE_FLOW)/eco/datca_cim.def \
	--patched $(METAL_FLOW)/synth/datca_cim.v --lef $(CELL_LEF) --lib $(CELL_LIB) --synthesize '$(PATCH_SYNTHESIZE)' --out $(METAL_FLOW)/plan

metal-plan: metal-synth spare-gds
	$(call stage,plan,$(METAL_FLOW)/stamps/synth $(SPARE_STAMPS)/spare scripts/metal_patch.py scripts/eco_patch.py tools/metal_synth.tcl,$(METAL_FLOW)/plan/patch.tcl,$(metal_plan_command),$(METAL_FLOW))
	@cat $(METAL_FLOW)/plan/summary.json

metal_layout_command = mkdir -p $(METAL_FLOW)/stitch && cp $(SPARE_FLOW)/stitch/scan_chains.txt $(METAL_FLOW)/stitch/scan_chains.txt && \
	METAL_START=$(SPARE_FLOW)/eco/datca_cim.odb METAL_PATCH=$(METAL_FLOW)/plan/patch.tcl \
	NUM_CORES=$(THREADS) RESULTS=$(METAL_FLOW) NETLIST=$(METAL_FLOW)/synth/datca_cim.v $(LAYOUT) flow/metal.tcl

metal-layout: metal-plan
	$(call stage,eco,$(METAL_FLOW)/stamps/plan flow/metal.tcl flow/eco_common.tcl flow/spare.mk $(LAYOUT_SETTINGS),$(METAL_FLOW)/eco/datca_cim.def,$(metal_layout_command),$(METAL_FLOW))

metal-gds: metal-layout
	$(call stage,gds,$(METAL_FLOW)/stamps/eco scripts/stream_gds.py,$(METAL_FLOW)/eco/datca_cim.gds,python3 scripts/stream_gds.py --def $(METAL_FLOW)/eco/datca_cim.def --out $(METAL_FLOW)/eco/datca_cim.gds,$(METAL_FLOW))

metal_layout = NUM_CORES=$(THREADS) RESULTS=$(METAL_FLOW) NETLIST=$(METAL_FLOW)/synth/datca_cim.v $(LAYOUT) flow/$(1).tcl
metal_handoff_command = ( for view in ss ff func shift abstract; do HANDOFF_VIEW=$$view $(call metal_layout,handoff) || exit 1; done \
	&& RESULTS=$(METAL_FLOW) CLOCK_DEF=$(METAL_FLOW)/eco/datca_cim.def CLOCK_REPORT=$(METAL_FLOW)/handoff/clock_report.txt $(clock_report_command) \
	&& python3 scripts/check_handoff.py $(METAL_FLOW)/handoff )

metal-handoff: metal-gds
	$(call stage,handoff,$(METAL_FLOW)/stamps/gds flow/handoff.tcl scripts/clock_report.tcl scripts/check_handoff.py scripts/read_back_sdc.tcl $(LAYOUT_SETTINGS),$(METAL_FLOW)/handoff/datca_cim.lef,$(metal_handoff_command),$(METAL_FLOW))

# the metal-only targets of release 1.3.1: spares used against 1.5 times the
# plan's estimate of 33, and power against release 1.3
metal-spare-check:
	python3 scripts/check_spares.py --def $(METAL_FLOW)/eco/datca_cim.def --lef $(CELL_LEF) --settings flow/spare.mk --used-max 49

metal-power-check:
	python3 scripts/compare_power.py --base build/signoff/datca_cim_spare/report.json \
	  --new build/signoff/datca_cim_metal/report.json --max-mw 0.5

# Own checks: $(call run_checks,CHECKS,WHAT) runs every one and fails if any failed
define run_checks
	@failed=""; \
	for check in $(1); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "$(2) failed:$$failed"; exit 1; }
endef

# the own checks on the ECO's layout and the patched RTL
ECO_OWN_CHECKS = eco-scan-shift eco-reset-check eco-clock-report eco-vt-share eco-floorplan-check eco-physical-check

eco-scan-shift:
	@mkdir -p build/checks/eco-scan
	python3 scripts/scan_shift.py --design $(ECO_FLOW)/eco/datca_cim.v --list build/checks/eco-scan/files.f \
	  -- $(call SIMULATE,build/checks/eco-scan/files.f,scan_shift_tb,)

eco-reset-check:
	@mkdir -p build/checks/eco-xcheck
	python3 scripts/reset_xcheck.py --design-json $(PATCHED)/design.json --list build/checks/eco-xcheck/rtl.f \
	  -- $(call SIMULATE,build/checks/eco-xcheck/rtl.f,reset_xcheck_tb,)
	python3 scripts/reset_xcheck.py --netlist $(ECO_FLOW)/eco/datca_cim.def --list build/checks/eco-xcheck/final.f \
	  -- $(call SIMULATE,build/checks/eco-xcheck/final.f,reset_xcheck_tb,)

eco-clock-report:
	@mkdir -p $(ECO_FLOW)/checks
	RESULTS=$(ECO_FLOW) CLOCK_DEF=$(ECO_FLOW)/eco/datca_cim.def CLOCK_REPORT=$(ECO_FLOW)/checks/clock_report.txt $(clock_report_command)

eco-vt-share:
	python3 scripts/vt_share.py $(ECO_FLOW)/eco/datca_cim.def

eco-floorplan-check:
	python3 scripts/check_floorplan.py --def $(ECO_FLOW)/eco/datca_cim.def --floorplan $(FLOW)/floorplan/floorplan.def

eco-physical-check:
	python3 scripts/check_physical.py --netlist $(ECO_FLOW)/handoff/datca_cim_physical.v --def $(ECO_FLOW)/eco/datca_cim.def \
	  --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef

eco-own-checks:
	$(call run_checks,$(ECO_OWN_CHECKS),ECO own checks)

# the swept cells that the ECO configuration lists, against the plan
eco-except-check:
	python3 scripts/eco_except.py --check --removed $(ECO_FLOW)/plan/removed.txt --config $(ECO_CONFIG)

# The own checks of a later layout, as for release 1.2's:
# $(call layout_checks,PREFIX,FLOW,DESIGN_JSON)
define layout_checks
$(1)-scan-shift:
	@mkdir -p build/checks/$(1)-scan
	python3 scripts/scan_shift.py --design $(2)/eco/datca_cim.v --list build/checks/$(1)-scan/files.f \
	  -- $$(call SIMULATE,build/checks/$(1)-scan/files.f,scan_shift_tb,)

$(1)-reset-check:
	@mkdir -p build/checks/$(1)-xcheck
	python3 scripts/reset_xcheck.py --design-json $(3) --list build/checks/$(1)-xcheck/rtl.f \
	  -- $$(call SIMULATE,build/checks/$(1)-xcheck/rtl.f,reset_xcheck_tb,)
	python3 scripts/reset_xcheck.py --netlist $(2)/eco/datca_cim.def --design-json $(3) --list build/checks/$(1)-xcheck/final.f \
	  -- $$(call SIMULATE,build/checks/$(1)-xcheck/final.f,reset_xcheck_tb,)

$(1)-clock-report:
	@mkdir -p $(2)/checks
	RESULTS=$(2) CLOCK_DEF=$(2)/eco/datca_cim.def CLOCK_REPORT=$(2)/checks/clock_report.txt $$(clock_report_command)

$(1)-vt-share:
	python3 scripts/vt_share.py $(2)/eco/datca_cim.def

$(1)-floorplan-check:
	python3 scripts/check_floorplan.py --def $(2)/eco/datca_cim.def --floorplan $$(FLOW)/floorplan/floorplan.def

$(1)-physical-check:
	python3 scripts/check_physical.py --netlist $(2)/handoff/datca_cim_physical.v --def $(2)/eco/datca_cim.def \
	  --lef $$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $$(CELL_LEF)

.PHONY: $(1)-scan-shift $(1)-reset-check $(1)-clock-report $(1)-vt-share $(1)-floorplan-check $(1)-physical-check
endef
LAYOUT_CHECKS = scan-shift reset-check clock-report vt-share floorplan-check physical-check

$(eval $(call layout_checks,spare,$(SPARE_FLOW),$(PATCHED)/design.json))
$(eval $(call layout_checks,metal,$(METAL_FLOW),$(METAL)/design.json))

SPARE_OWN_CHECKS = $(addprefix spare-,$(LAYOUT_CHECKS)) spare-check spare-power-check
METAL_OWN_CHECKS = $(addprefix metal-,$(LAYOUT_CHECKS)) metal-spare-check metal-power-check metal-boundary-bench

spare-own-checks:
	$(call run_checks,$(SPARE_OWN_CHECKS),release 1.3 own checks)

metal-own-checks:
	$(call run_checks,$(METAL_OWN_CHECKS),release 1.3.1 own checks)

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
	python3 scripts/check_slack.py $(if $(filter route,$(CI_LAYOUT)),--routed) $(FLOW)/$(CI_LAYOUT)/report.txt

floorplan-check:
	python3 scripts/check_floorplan.py --def $(FLOW)/place/place.def --floorplan $(FLOW)/floorplan/floorplan.def

# own checks, for the targets that the sign-off command does not measure
LAST_DEF = $(firstword $(wildcard $(FLOW)/eco/datca_cim.def $(FLOW)/route/datca_cim.def $(FLOW)/repair/repair.def $(FLOW)/stitch/stitch.def $(FLOW)/cts/cts.def $(FLOW)/place/place.def))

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
	  --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef

# hold buffers of the final layout by the path that each repairs, with the
# scan hops' clock arrivals (not a check: it fails only on missing inputs)
hold-classes:
	NUM_CORES=$(THREADS) RESULTS=$(FLOW) $(LAYOUT) scripts/hold_classes.tcl

OWN_CHECKS = scan-shift reset-check clock-report vt-share floorplan-check physical-check

own-checks:
	$(call run_checks,$(OWN_CHECKS),own checks)

# Each layout is signed off under its own configuration. The layout stages
# keep THREADS, at which their results repeat; the sign-off runs may take more.
SIGNOFF_THREADS ?= $(THREADS)
signoff: gds handoff eco-handoff spare-handoff metal-handoff
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-except-check || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	exit $$status

eco-signoff-bench: patched
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,mutants

eco-slack-check:
	python3 scripts/check_slack.py --routed $(ECO_FLOW)/eco/report.txt

# CI: every step runs, and any failure fails the whole. The layout goes as
# far as routing, or to the last stage that has a script.
CI_LAYOUT = $(firstword $(foreach stage,route cts place,$(if $(wildcard flow/$(stage).tcl),$(stage))))
CI_STEPS = model-test signoff-bench $(CI_LAYOUT) slack-check early floorplan-check equivalence \
	eco-signoff-bench eco-layout eco-slack-check eco-except-check \
	spare-lock spare-layout spare-slack-check spare-check \
	metal-signoff-bench metal-boundary-bench metal-layout metal-slack-check metal-spare-check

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
