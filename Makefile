# IRURTZUN-MLSE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Design, part and folders
# PART picks the part: mlse_1g_tall, the tall slot of a column (release 3.0), or mlse_1g, the wide slot of release 2.0.
# Its file in flow/parts holds all that differs by outline, and names its build folder and sign-off configuration.
DESIGN := mlse
PART ?= mlse_1g_tall
PART_FILE := flow/parts/$(PART).toml
part_field = $(shell scripts/part_settings $(PART_FILE) --get $(1))
BUILD_DIR := $(call part_field,build)
STAMP_DIR := $(BUILD_DIR)/stamps
PART_SETTINGS := $(BUILD_DIR)/part.tcl
LOG_DIR := $(BUILD_DIR)/logs
THREADS ?= 4
export THREADS

# Sources as the design file lists them
design_field = $(shell python3 -c 'import json; value = json.load(open("design.json"))$(1); \
  print(" ".join(map(str, value)) if isinstance(value, list) else value)')
RTL_FILES := $(call design_field,["files"])
MODEL_FILES := $(sort $(wildcard models/*.sv))
BENCH_TOP := $(call design_field,["bench"]["top"])
BENCH_FILES := $(call design_field,["bench"]["files"])
BENCH_PERIOD := $(call design_field,["clocks"][0]["period_ns"])
SIGNOFF_CONFIG := $(call part_field,signoff)

# Slow corner Liberty, SRAM last
# Synthesis maps to RVT and LVT, with flops and clock gates from RVT. Repair in layout may also take SLVT cells, so
# checks of a layout read every flavor. The kit's compressed files are unpacked into the build folder.
LIB_SOURCE_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR := $(BUILD_DIR)/lib
LIB_GROUPS := AO INVBUF OA SIMPLE
lib_sources = $(foreach vt,$(1),$(foreach group,$(LIB_GROUPS),$(wildcard $(LIB_SOURCE_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
lib_unpacked = $(patsubst $(LIB_SOURCE_DIR)/%.gz,$(LIB_DIR)/%,$(1))
sequential = $(foreach vt,$(1),$(LIB_SOURCE_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LIB_SOURCES := $(call lib_sources,RVT LVT)
LIB_PLAIN := $(call sequential,RVT) $(LIB_SOURCE_DIR)/fakeram7_128x64.lib
LIB_FILES := $(call lib_unpacked,$(LIB_SOURCES)) $(LIB_PLAIN)
CHECK_LIB_FILES := $(call lib_unpacked,$(call lib_sources,RVT LVT SLVT)) $(call sequential,RVT LVT SLVT) \
  $(LIB_SOURCE_DIR)/fakeram7_128x64.lib

$(LIB_DIR)/%.lib: $(LIB_SOURCE_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

# Stages and their results
STAGES := synth floorplan pdn place cts route finish views
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan.odb
PDN_DB := $(BUILD_DIR)/pdn.odb
PLACE_DB := $(BUILD_DIR)/place.odb
PLACE_DEF := $(BUILD_DIR)/place.def
FLOORPLAN_DEF := $(BUILD_DIR)/floorplan.def
CTS_DB := $(BUILD_DIR)/cts.odb
ROUTE_DB := $(BUILD_DIR)/route.odb
FINAL_DIR := $(BUILD_DIR)/final
FINAL_DB := $(FINAL_DIR)/$(DESIGN).odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN).v
VIEWS_DIR := $(BUILD_DIR)/views

# Inputs of each stage
# A layout stage reads its own script and every shared script of the flow, besides the result of the stage before.
# The ECO scripts and the picture scripts are no base stage's input: each picture has its own rule.
FLOW_SHARED := $(filter-out $(foreach stage,$(STAGES) image spares_image grt_report bus_report,flow/$(stage).tcl) flow/eco%.tcl, \
  $(sort $(wildcard flow/*.tcl)))
SDC_INPUTS := constraints/func.sdc /opt/signoff/sdc.tcl
INPUTS_synth := design.json $(RTL_FILES) $(SDC_INPUTS) tools/synth.tcl $(LIB_SOURCES) $(LIB_PLAIN)
INPUTS_floorplan := $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SHARED) $(PART_SETTINGS) $(SDC_INPUTS) doc/pins_1.1.tsv
INPUTS_pdn := $(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_SHARED) $(PART_SETTINGS)
INPUTS_place := $(PDN_DB) flow/place.tcl $(FLOW_SHARED) $(PART_SETTINGS) $(SDC_INPUTS) doc/pins_1.1.tsv
INPUTS_cts := $(PLACE_DB) flow/cts.tcl $(FLOW_SHARED) $(PART_SETTINGS) scripts/clock_report $(SDC_INPUTS)
INPUTS_route := $(CTS_DB) flow/route.tcl $(FLOW_SHARED) $(PART_SETTINGS) scripts/clock_report $(SDC_INPUTS)
INPUTS_finish := $(ROUTE_DB) $(BUILD_DIR)/reports/route_endpoints.tsv flow/finish.tcl $(FLOW_SHARED) $(PART_SETTINGS) scripts/clock_report $(SDC_INPUTS)
INPUTS_views := $(FINAL_DB) flow/views.tcl $(FLOW_SHARED) $(PART_SETTINGS) constraints/func.sdc constraints/shift.sdc

$(PART_SETTINGS): $(PART_FILE) scripts/part_settings
	@mkdir -p $(@D)
	scripts/part_settings $(PART_FILE) --tcl $@

export PART_TCL := $(CURDIR)/$(PART_SETTINGS)

# Stamp each stage with the hash of its inputs
# The stamp is rewritten only when the hash changes, so a stage is redone when its inputs change in content and not
# when only their dates do.
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach stage,$(filter-out synth,$(STAGES)),$(STAMP_DIR)/$(stage).sha): $(PART_SETTINGS)
$(STAMP_DIR)/floorplan.sha: $(SYNTH_NETLIST)
$(STAMP_DIR)/pdn.sha: $(FLOORPLAN_DB)
$(STAMP_DIR)/place.sha: $(PDN_DB)
$(STAMP_DIR)/cts.sha: $(PLACE_DB)
$(STAMP_DIR)/route.sha: $(CTS_DB)
$(STAMP_DIR)/finish.sha: $(ROUTE_DB)
$(STAMP_DIR)/views.sha: $(FINAL_DB)

.PHONY: all synth floorplan pdn place cts route finish views picture signoff part-signoff abutment-cases bus-report sim lint equiv early check check-cases model-cases xcheck xcheck-netlist xcheck-placed scan scan-cases registers \
  views-check views-cases grade-targets grade-cases unit eco eco-base eco-signoff eco-checks eco2 eco2-signoff eco2-checks eco2-spares-cases \
  function bench-checks bench-run coverage-run mutants ci ci-steps ci-lanes tools-check FORCE
FORCE:

all: finish

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
finish: $(FINAL_DB)
views: $(VIEWS_DIR)/stamp

$(FLOORPLAN_DEF): $(FLOORPLAN_DB)
$(PLACE_DEF): $(PLACE_DB)
$(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST): $(FINAL_DB)

# Tool commands of the stages and checks
include tools/tools.mk

# Layout picture of the final block
picture: $(FINAL_DIR)/$(DESIGN).png

$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IN=$(FINAL_DEF) OUT=$@ openroad -exit -no_init flow/image.tcl

# Picture of the spare clusters, the SRAMs and nothing else, on the placed layout
.PHONY: spares-picture
spares-picture: $(BUILD_DIR)/spares.png

$(BUILD_DIR)/spares.png: $(PLACE_DEF) flow/spares_image.tcl
	QT_QPA_PLATFORM=offscreen IN=$(PLACE_DEF) OUT=$@ openroad -exit -no_init flow/spares_image.tcl

# Release build of both parts
# Each part is built to GDS and views, passes every own check and is signed off, the wide part first. Each sign-off
# needs the machine alone, so they run one after the other. SIGNOFF_ARGS passes options to both.
signoff:
	$(MAKE) PART=mlse_1g part-signoff
	$(MAKE) PART=mlse_1g_tall part-signoff

# Full sign-off of the part and the project's own checks on its final layout
part-signoff: $(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS)
	$(MAKE) views picture
	$(MAKE) views-check views-cases
	$(MAKE) scan SCAN_DEF=$(FINAL_DEF) SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) xcheck xcheck-netlist model-cases registers
	scripts/check_floorplan --floorplan $(FLOORPLAN_DEF) --placed $(FINAL_DEF) --part $(PART_FILE)
	scripts/slvt_share $(FINAL_DEF)
	$(MAKE) grade-targets grade-cases final-report bus-report
	$(if $(ABUTS),$(MAKE) abutment-cases,@echo "part-signoff: $(PART) abuts no copy, so the abutment cases do not run")
	$(MAKE) eco2-spares-cases
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

# Abutment rule on the final GDS, which must be clean, and on bad copies, each of which it must fail
# Sign-off's drc runs the same rule on a part whose configuration lists it, the tall part; the wide part's M9 straps
# run to its edges and no copy abuts it north or south.
ABUTS := $(shell grep -q '"rules/abutment.drc"' $(SIGNOFF_CONFIG) && echo yes)

abutment-cases: $(FINAL_GDS)
	python3 tests/cases/abutment_bad_inputs.py --gds $(FINAL_GDS) --work $(BUILD_DIR)/abutment

# Targets of the 1 GHz grade that sign-off does not judge, and the same check on bad copies, each of which must fail
FINAL_CLOCK_REPORT := $(BUILD_DIR)/reports/finish_clock.rpt

grade-targets: $(FINAL_DB) $(FINAL_DEF)
	scripts/grade_targets --clock $(FINAL_CLOCK_REPORT) --def $(FINAL_DEF)

grade-cases: $(FINAL_DB) $(FINAL_DEF)
	python3 tests/cases/grade_targets_bad_inputs.py --clock $(FINAL_CLOCK_REPORT) --def $(FINAL_DEF)

# Static IR drop of the tall part in every slot of a column whose bump array is aligned to the column
# The layout in IR_COLUMN_BUILD is judged as it is and never rebuilt, so that a released copy can be named there.
# Each slot's configuration goes in its ir_column folder, each run in build/signoff/NAME_ir_column.
IR_COLUMN_BUILD ?= $(BUILD_DIR)
IR_COLUMN_PARALLEL ?= 3
IR_COLUMN_THREADS ?= 2

.PHONY: ir-column ir-column-cases
ir-column:
	test "$(PART)" = mlse_1g_tall || { echo "ir-column: only the tall part stands in a column"; exit 1; }
	scripts/ir_column --part $(PART_FILE) --build $(IR_COLUMN_BUILD) --parallel $(IR_COLUMN_PARALLEL) \
	  --threads $(IR_COLUMN_THREADS) $(IR_COLUMN_ARGS)

ir-column-cases:
	python3 tests/cases/ir_column_bad_inputs.py --part flow/parts/mlse_1g_tall.toml

# Functional ECO on a routed base
# ECO_BASE is a folder that holds a routed base: final/mlse.odb, final/mlse.def and the netlist synth/mlse.v that it
# was built from. `make eco-base` fills it from this build folder, and it is never rebuilt, so the base stays as it
# was released while the working tree's sources change. `make eco` then synthesizes the working tree's RTL and brings
# the changed registers' cones into the base.
ECO ?= eco
ECO_BASE ?= build/base
ECO_BASE_DB := $(ECO_BASE)/final/$(DESIGN).odb
ECO_BASE_DEF := $(ECO_BASE)/final/$(DESIGN).def
ECO_BASE_NETLIST := $(ECO_BASE)/synth/$(DESIGN).v
ECO_DIR := build/$(ECO)
ECO_STAMP_DIR := $(ECO_DIR)/stamps
ECO_LOG_DIR := $(ECO_DIR)/logs
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_PATCH_TCL := $(ECO_DIR)/patch.tcl
ECO_DB := $(ECO_DIR)/eco.odb
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DB := $(ECO_FINAL_DIR)/$(DESIGN).odb
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(DESIGN).gds
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/$(DESIGN).v
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_CONFIG ?= signoff/mlse_$(ECO).toml
ECO_IMAGE_MATCH ?=

ECO_INPUTS_synth := design.json $(RTL_FILES) $(SDC_INPUTS) tools/synth.tcl $(LIB_SOURCES) $(LIB_PLAIN)
ECO_INPUTS_patch := $(ECO_BASE_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_patch.py
ECO_INPUTS_eco := $(ECO_BASE_DB) $(ECO_PATCH_TCL) flow/eco.tcl $(FLOW_SHARED) scripts/clock_report $(SDC_INPUTS)
ECO_INPUTS_finish := $(ECO_DB) flow/finish.tcl $(FLOW_SHARED) scripts/clock_report $(SDC_INPUTS)
ECO_INPUTS_views := $(ECO_FINAL_DB) flow/views.tcl $(FLOW_SHARED) constraints/func.sdc constraints/shift.sdc

$(ECO_STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMP_DIR)/patch.sha: $(ECO_SYNTH_NETLIST)
$(ECO_STAMP_DIR)/eco.sha: $(ECO_PATCH_TCL)
$(ECO_STAMP_DIR)/finish.sha: $(ECO_DB)
$(ECO_STAMP_DIR)/views.sha: $(ECO_FINAL_DB)

# Keep the routed base of this build folder as the ECO's base
eco-base: $(FINAL_DB) $(FINAL_DEF) $(SYNTH_NETLIST)
	rm -rf $(ECO_BASE)
	mkdir -p $(ECO_BASE)/final $(ECO_BASE)/synth
	cp $(FINAL_DB) $(FINAL_DEF) $(ECO_BASE)/final/
	cp $(SYNTH_NETLIST) $(ECO_BASE)/synth/

# Tool commands of the ECO's stages
include tools/eco.mk

# Python with the SAT solver that the patch script uses
PYENV := build/pyenv
PYTHON_SAT := python-sat==1.9.dev24

$(PYENV)/stamp:
	python3 -m venv $(PYENV)
	$(PYENV)/bin/pip install --quiet $(PYTHON_SAT)
	touch $@

# Compare the base's netlist with the new one endpoint by endpoint and write the patch of the changed cones
$(ECO_PATCH_TCL): $(ECO_STAMP_DIR)/patch.sha $(PYENV)/stamp
	mkdir -p $(ECO_LOG_DIR)
	$(PYENV)/bin/python scripts/eco_patch.py --old $(ECO_BASE_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	  $(addprefix --lib ,$(LIB_FILES)) --prefix $(ECO)_ --tcl $@ --report $(ECO_DIR)/patch.json \
	  2>&1 | tee $(ECO_LOG_DIR)/patch.log

eco: $(ECO_FINAL_DB)

# Layout picture of the ECO and of the region that it touched
$(ECO_FINAL_DIR)/$(DESIGN).png: $(ECO_FINAL_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IN=$(ECO_FINAL_DEF) OUT=$@ openroad -exit -no_init flow/image.tcl

$(ECO_FINAL_DIR)/region.png: $(ECO_FINAL_DEF) $(ECO_DIR)/patch.json flow/eco_image.tcl
	QT_QPA_PLATFORM=offscreen IN=$(ECO_FINAL_DEF) OUT=$@ MATCH="$(ECO)_* $(ECO_IMAGE_MATCH)" openroad -exit -no_init flow/eco_image.tcl

# Sign-off of the ECO and the project's own checks on it
# The ECO's configuration names the base's DEF under [frozen]. ECO_SIGNOFF_ARGS passes options to its sign-off alone.
eco-signoff: $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	test -f $(ECO_CONFIG) || { echo "eco: no sign-off configuration $(ECO_CONFIG)"; exit 1; }
	$(MAKE) eco-checks
	signoff run $(ECO_CONFIG) -j $(THREADS) $(ECO_SIGNOFF_ARGS)

eco-checks: $(ECO_VIEWS_DIR)/stamp $(ECO_FINAL_DIR)/$(DESIGN).png $(ECO_FINAL_DIR)/region.png
	scripts/check_views --views $(ECO_VIEWS_DIR) --def $(ECO_FINAL_DEF) --gds $(ECO_FINAL_GDS) --pins $(PIN_TABLE)
	python3 tests/cases/views_bad_inputs.py --views $(ECO_VIEWS_DIR) --def $(ECO_FINAL_DEF) --gds $(ECO_FINAL_GDS)
	$(MAKE) scan SCAN_DEF=$(ECO_FINAL_DEF) SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_DIR=$(ECO_DIR)/scan
	$(MAKE) xcheck unit
	scripts/check_floorplan --floorplan $(FLOORPLAN_DEF) --placed $(ECO_FINAL_DEF) --part $(PART_FILE)
	scripts/slvt_share $(ECO_FINAL_DEF)

# Metal-only change on the spare cells of the routed base
# ECO2_GATES is a gate-level patch that names the base's nets and a spare kind for each gate (eco/README.rst), and
# ECO2_NETLIST the synthesized netlist of the changed RTL, which names the register of each new flop; the base's own
# netlist serves a patch that adds no flop. The spare stage puts each gate on a spare cell of the routed base. Only
# the changed nets are routed again, on M5 and below, with every other net held as it is, and their wires are spliced
# into the base's DEF. ECO2_CONFIG is the change's sign-off configuration, which names the base's DEF under [frozen].
ECO2 := eco2
ECO2_DIR := build/$(ECO2)
ECO2_GATES ?=
ECO2_NETLIST ?= $(SYNTH_NETLIST)
ECO2_STAMP_DIR := $(ECO2_DIR)/stamps
ECO2_LOG_DIR := $(ECO2_DIR)/logs
ECO2_PATCHED_DB := $(ECO2_DIR)/patched.odb
ECO2_PATCHED_DEF := $(ECO2_DIR)/patched.def
ECO2_CHANGED_NETS := $(ECO2_DIR)/changed_nets.txt
ECO2_ROUTED_DEF := $(ECO2_DIR)/routed_nets.def
ECO2_SPLICED_DEF := $(ECO2_DIR)/spliced.def
ECO2_ROUTED_DB := $(ECO2_DIR)/routed.odb
ECO2_FINAL_DIR := $(ECO2_DIR)/final
ECO2_FINAL_DB := $(ECO2_FINAL_DIR)/$(DESIGN).odb
ECO2_FINAL_DEF := $(ECO2_FINAL_DIR)/$(DESIGN).def
ECO2_FINAL_GDS := $(ECO2_FINAL_DIR)/$(DESIGN).gds
ECO2_FINAL_NETLIST := $(ECO2_FINAL_DIR)/$(DESIGN).v
ECO2_VIEWS_DIR := $(ECO2_DIR)/views
ECO2_CONFIG ?=
ECO2_REACH ?= 40

ECO2_INPUTS_spares := $(FINAL_DB) $(ECO2_GATES) $(ECO2_NETLIST) flow/eco_spares.tcl $(FLOW_SHARED)
ECO2_INPUTS_route := $(ECO2_PATCHED_DEF) $(ECO2_CHANGED_NETS) flow/eco_route.tcl flow/eco_final.tcl flow/finish.tcl scripts/def_splice \
  $(FLOW_SHARED) scripts/clock_report $(SDC_INPUTS)
ECO2_INPUTS_views := $(ECO2_FINAL_DB) flow/views.tcl $(FLOW_SHARED) constraints/func.sdc constraints/shift.sdc

$(ECO2_STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_STAMP_DIR)/spares.sha: $(FINAL_DB) $(ECO2_NETLIST)
$(ECO2_STAMP_DIR)/route.sha: $(ECO2_PATCHED_DEF)
$(ECO2_STAMP_DIR)/views.sha: $(ECO2_FINAL_DB)

# Tool commands of the spare stage
include tools/eco2.mk

eco2: $(ECO2_FINAL_DB)

# Layout pictures of the change: the block, and the changed region with the spares taken and their nets
ECO2_TAKEN = $$(awk '$$3 ~ /^spare_c[0-9]+r[0-9]+_[0-9]+$$/ {print $$3}' $(ECO2_DIR)/reports/eco_spares.rpt)

$(ECO2_FINAL_DIR)/$(DESIGN).png: $(ECO2_FINAL_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IN=$(ECO2_FINAL_DEF) OUT=$@ openroad -exit -no_init flow/image.tcl

$(ECO2_FINAL_DIR)/region.png: $(ECO2_FINAL_DEF) flow/eco_image.tcl
	QT_QPA_PLATFORM=offscreen IN=$(ECO2_FINAL_DEF) OUT=$@ MATCH="$(ECO2_TAKEN)" FRAME_NETS=1 openroad -exit -no_init \
	  flow/eco_image.tcl

# The project's own checks on the change's layout, then its sign-off
# The shape count fails if a frozen layer changed.
eco2-checks: $(ECO2_VIEWS_DIR)/stamp $(ECO2_FINAL_DIR)/$(DESIGN).png $(ECO2_FINAL_DIR)/region.png \
  $(ECO2_DIR)/reports/eco_flop_ss.rpt $(ECO2_DIR)/reports/eco_flop_ff.rpt
	scripts/layer_changes --base $(FINAL_DEF) --changed $(ECO2_FINAL_DEF) --report $(ECO2_DIR)/reports/layer_changes.rpt
	scripts/check_views --views $(ECO2_VIEWS_DIR) --def $(ECO2_FINAL_DEF) --gds $(ECO2_FINAL_GDS) --pins $(PIN_TABLE)
	python3 tests/cases/views_bad_inputs.py --views $(ECO2_VIEWS_DIR) --def $(ECO2_FINAL_DEF) --gds $(ECO2_FINAL_GDS)
	$(MAKE) scan SCAN_DEF=$(ECO2_FINAL_DEF) SCAN_NETLIST=$(ECO2_FINAL_NETLIST) SCAN_DIR=$(ECO2_DIR)/scan
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(ECO2_FINAL_NETLIST) XCHECK_NETLIST_DIR=$(ECO2_DIR)/xcheck_netlist
	scripts/check_floorplan --floorplan $(FLOORPLAN_DEF) --placed $(ECO2_FINAL_DEF) --part $(PART_FILE)
	scripts/slvt_share $(ECO2_FINAL_DEF)
	$(MAKE) eco2-spares-cases

eco2-signoff: $(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS)
	test -n "$(ECO2_CONFIG)" || { echo "eco2-signoff: set ECO2_CONFIG to the change's sign-off configuration"; exit 1; }
	$(MAKE) eco2-checks
	signoff run $(ECO2_CONFIG) -j $(THREADS) $(ECO2_SIGNOFF_ARGS)

# Pin table of the part, which the views check holds the built LEF to
# The wide part keeps the outline and pins of release 1.1, whose table is written from the LEF of release 1.1:
# RELEASE_CHECKOUT names a checkout of its commit in which `make build/eco1/views/stamp` has built that LEF. The
# tall part's table is written from the LEF of its release build in this checkout, `make pin-table-tall` on a clean
# tree.
PIN_TABLE := $(call part_field,check.pin_table)
PIN_TABLE_COMMIT := d64c420

.PHONY: pin-table pin-table-tall
pin-table:
	test -n "$(RELEASE_CHECKOUT)" || { echo "pin-table: set RELEASE_CHECKOUT to a checkout of $(PIN_TABLE_COMMIT)"; exit 1; }
	scripts/pin_table --lef $(RELEASE_CHECKOUT)/build/eco1/views/$(DESIGN).lef --release 1.1 \
	  --commit $(PIN_TABLE_COMMIT) --out doc/pins_1.1.tsv

pin-table-tall:
	$(MAKE) PART=mlse_1g_tall views
	scripts/pin_table --lef build/mlse_tall/views/$(DESIGN).lef --release 3.0 --out doc/pins_tall.tsv

# Hand-off views read back and checked against each other, and the same check on broken copies, each of which must fail
views-check: $(VIEWS_DIR)/stamp $(FINAL_DEF) $(FINAL_GDS)
	scripts/check_views --views $(VIEWS_DIR) --def $(FINAL_DEF) --gds $(FINAL_GDS) --pins $(PIN_TABLE)

views-cases: $(VIEWS_DIR)/stamp $(FINAL_DEF) $(FINAL_GDS)
	python3 tests/cases/views_bad_inputs.py --views $(VIEWS_DIR) --def $(FINAL_DEF) --gds $(FINAL_GDS)

# Sign-off checks of the placed layout's constraints and taps
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

# Floorplan and scan targets of the placed layout
check: $(PLACE_DEF)
	scripts/check_floorplan --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF) --part $(PART_FILE)
	scripts/slvt_share $(PLACE_DEF)

# The floorplan check must reject a moved pin and a mirrored SRAM
check-cases: $(PLACE_DEF)
	python3 tests/cases/floorplan_bad_inputs.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF) --part $(PART_FILE)

# Unit testbenches of the RTL
unit:
	tb/unit/run_unit_tests.sh -b $(BUILD_DIR)/unit

# Bench, coverage and mutants in sign-off's own runs, together or, as CI runs them, in two runs with their own folders
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out build/signoff/function

bench-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(THREADS) --out build/signoff/bench

# The same in two runs, one after the other, as CI runs them: the bench's simulator build and the coverage build
# each take about 17 GB in one compiler process, and side by side with the mutants' build they exceed 48 GB.
bench-run:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

coverage-run:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

# Four-state reset check of the placed netlist, as CI runs it
xcheck-placed: $(PLACE_DB)
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(BUILD_DIR)/place.v

# Documents and their bad copies
.PHONY: docs-check docs-cases
docs-check:
	scripts/docs_check

docs-cases:
	python3 tests/cases/docs_bad_inputs.py --work $(BUILD_DIR)/docs_cases

# Continuous integration
# Three lanes run side by side, each with its own thread count; the steps of a lane run in order. The mutants and the
# bench take the longest, so each has a lane, and both parts through placement with their checks take the third.
CI_LANE_1 := tools-check bench-run coverage-run
CI_LANE_2 := mutants
CI_LANE_3 := docs-check docs-cases model-cases xcheck registers unit unit-gated unit-gated-cases scan-exit scan-exit-cases \
  ir-column-cases scan-cases place check check-cases scan xcheck-placed equiv \
  early ci-wide
CI_THREADS_1 := 5
CI_THREADS_2 := 6
CI_THREADS_3 := 4
CI_STEPS := $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3)

# The wide part of release 2.0 through placement, with its floorplan checks, equivalence and the early sign-off
.PHONY: ci-wide
ci-wide:
	$(MAKE) PART=mlse_1g place check check-cases equiv early

# One line a lane: its thread count, then its steps
ci-lanes:
	@echo $(CI_THREADS_1) $(CI_LANE_1)
	@echo $(CI_THREADS_2) $(CI_LANE_2)
	@echo $(CI_THREADS_3) $(CI_LANE_3)

ci-steps:
	@echo $(CI_STEPS)

ci:
	$(MAKE) -j3 --output-sync=target ci-lane-1 ci-lane-2 ci-lane-3

ci-lane-%:
	$(foreach step,$(CI_LANE_$*),$(MAKE) $(step) THREADS=$(CI_THREADS_$*) &&) true
