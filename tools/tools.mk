# Tool commands of the build

ROUTER := laypnr -no_splash -threads $(THREADS) -exit
STAGE_ENV := PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(BUILD_DIR)

# Synthesis
$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha $(LIB_FILES)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_LIBS="$(LIB_FILES)" RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/func.sdc \
	  gatesyn tools/synth.tcl 2>&1 | tee $(LOG_DIR)/synth.log

# Layout stages
# The floorplan reads the netlist, and each later stage the database of the stage before it.
$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.sha
	mkdir -p $(LOG_DIR)
	$(STAGE_ENV) IN= NETLIST=$(SYNTH_NETLIST) OUT=$@ $(ROUTER) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log

$(PDN_DB): $(STAMP_DIR)/pdn.sha
	mkdir -p $(LOG_DIR)
	$(STAGE_ENV) IN=$(FLOORPLAN_DB) OUT=$@ $(ROUTER) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/pdn.log

$(PLACE_DB): $(STAMP_DIR)/place.sha
	mkdir -p $(LOG_DIR)
	$(STAGE_ENV) IN=$(PDN_DB) OUT=$@ $(ROUTER) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log

$(CTS_DB): $(STAMP_DIR)/cts.sha
	mkdir -p $(LOG_DIR)
	$(STAGE_ENV) IN=$(PLACE_DB) OUT=$@ $(ROUTER) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log

$(ROUTE_DB): $(STAMP_DIR)/route.sha
	mkdir -p $(LOG_DIR)
	$(STAGE_ENV) IN=$(CTS_DB) OUT=$@ $(ROUTER) flow/route.tcl 2>&1 | tee $(LOG_DIR)/route.log

$(FINAL_DB): $(STAMP_DIR)/finish.sha
	mkdir -p $(LOG_DIR) $(FINAL_DIR)
	$(STAGE_ENV) IN=$(ROUTE_DB) ENDPOINTS=$(BUILD_DIR)/reports/route_endpoints.tsv OUT=$@ $(ROUTER) flow/finish.tcl 2>&1 \
	  | tee $(LOG_DIR)/finish.log

# Hand-off views, one corner a session so that each Liberty view keeps its own corner's delays
$(VIEWS_DIR)/stamp: $(STAMP_DIR)/views.sha
	mkdir -p $(LOG_DIR) $(VIEWS_DIR)
	$(STAGE_ENV) CORNERS=ss IN=$(FINAL_DB) OUT=$(VIEWS_DIR) $(ROUTER) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_ss.log
	$(STAGE_ENV) CORNERS=ff IN=$(FINAL_DB) OUT=$(VIEWS_DIR) $(ROUTER) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_ff.log
	touch $@

# Reports at global route, before repair there: worst setup paths by kind, clock arrivals by leaf kind and unit
GRT_DIR := $(BUILD_DIR)/grt

$(GRT_DIR)/paths.tsv: $(CTS_DB) flow/grt_report.tcl flow/corners.tcl flow/reports.tcl scripts/clock_report $(SDC_INPUTS)
	mkdir -p $(LOG_DIR) $(GRT_DIR)
	$(STAGE_ENV) IN=$(CTS_DB) OUT_DIR=$(GRT_DIR) $(ROUTER) flow/grt_report.tcl 2>&1 | tee $(LOG_DIR)/grt_report.log

.PHONY: grt-report final-report
grt-report: $(GRT_DIR)/paths.tsv scripts/grt_summary
	scripts/grt_summary $(GRT_DIR) | tee $(GRT_DIR)/summary.txt

# The same reports on the final layout, its wires extracted
FINAL_REPORT_DIR := $(BUILD_DIR)/final_report

$(FINAL_REPORT_DIR)/paths.tsv: $(FINAL_DB) flow/grt_report.tcl flow/corners.tcl flow/reports.tcl scripts/clock_report \
  $(SDC_INPUTS)
	mkdir -p $(LOG_DIR) $(FINAL_REPORT_DIR)
	$(STAGE_ENV) IN=$(FINAL_DB) PARASITICS=extracted OUT_DIR=$(FINAL_REPORT_DIR) $(ROUTER) flow/grt_report.tcl 2>&1 \
	  | tee $(LOG_DIR)/final_report.log

final-report: $(FINAL_REPORT_DIR)/paths.tsv scripts/grt_summary
	scripts/grt_summary $(FINAL_REPORT_DIR) | tee $(FINAL_REPORT_DIR)/summary.txt

# Routed length of the scatter, survivor and gather buses and of all nets
$(FINAL_REPORT_DIR)/buses.tsv: $(FINAL_DB) flow/bus_report.tcl flow/setup.tcl $(PART_SETTINGS)
	mkdir -p $(LOG_DIR) $(FINAL_REPORT_DIR)
	$(STAGE_ENV) IN=$(FINAL_DB) OUT=$@ $(ROUTER) flow/bus_report.tcl 2>&1 | tee $(LOG_DIR)/bus_report.log

bus-report: $(FINAL_REPORT_DIR)/buses.tsv
	column -t -s "$$(printf '\t')" $<

# Simulation
# Each run of the design file's bench passes only if the simulator exits 0 and the bench's last line is BENCH PASS.
SIM_DIR := $(BUILD_DIR)/sim
SIM_SEED ?= 1

sim: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) > $(SIM_DIR)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=\n' '_'); \
	  echo "sim: $$plusargs"; \
	  poppy sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(THREADS) \
	    $$plusargs +period_ns=$(BENCH_PERIOD) 2>&1 | tee $(SIM_DIR)/$$name.log; \
	  tail -n 1 $(SIM_DIR)/$$name.log | grep -qx 'BENCH PASS'; \
	done < $(SIM_DIR)/runs.txt

# Lint
# The SRAM and clock gate models are kit cells, read as given and not judged.
lint: $(RTL_FILES) $(MODEL_FILES)
	gatesyn lint --rules chip --top $(DESIGN) $(addprefix --ours ,$(MODEL_FILES)) $(RTL_FILES)

# Equivalence of the last netlist of the flow with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs
# one folder below. Scan outputs are taken off both designs and scan_en is held at 0, so scan is compared in
# functional mode.
EQ_DIR := $(BUILD_DIR)/eqcheck
EQ_FROM ?= $(PLACE_DB)
EQ_WALL ?= 3600

equiv: $(EQ_FROM) $(SYNTH_NETLIST) $(CHECK_LIB_FILES)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in $(LOG_DIR)
	gatesyn ref --top $(DESIGN) --threads $(THREADS) $(addprefix --lib ,$(CHECK_LIB_FILES)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) 2>&1 | tee $(LOG_DIR)/eqcheck_ref.log
	IN=$(EQ_FROM) OUT=$(EQ_DIR)/in/net.v LIB_FILES="$(CHECK_LIB_FILES)" $(ROUTER) tools/eqcheck/netlist.tcl \
	  2>&1 | tee $(LOG_DIR)/eqcheck_netlist.log
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	golden_x=free; \
	libs=$$(for lib in $(CHECK_LIB_FILES); do printf "'%s', " "$$(realpath $$lib)"; done); \
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQ_WALL)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@LIBS@|$${libs%, }|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml

# Register audit
# A second synthesis under the free policy removes constant registers and joins equal ones, and its record names
# them. The reorder's west and east pipelines are equal by design, one for each port edge. The hand-written bad
# record must fail the count.
AUDIT_DIR := $(BUILD_DIR)/register_audit
REGISTER_TWINS := u_reorder.middle_* u_reorder.east_stage_* u_reorder.west_port_* u_reorder.east_port_*

registers: $(RTL_FILES) $(LIB_FILES) tools/synth.tcl tools/count_registers tests/cases/registers_bad.tsv
	rm -rf $(AUDIT_DIR)
	mkdir -p $(AUDIT_DIR) $(LOG_DIR)
	REGISTER_AUDIT=1 SYNTH_DIR=$(AUDIT_DIR) SYNTH_LIBS="$(LIB_FILES)" RTL_FILES="$(RTL_FILES)" \
	  SDC_FILE=constraints/func.sdc gatesyn tools/synth.tcl > $(LOG_DIR)/register_audit.log 2>&1
	tools/count_registers $(AUDIT_DIR)/registers_stored.tsv $(addprefix --twin ,$(REGISTER_TWINS)) \
	  | tee $(AUDIT_DIR)/count.txt
	if tools/count_registers tests/cases/registers_bad.tsv > $(AUDIT_DIR)/bad_case.txt; then \
	  echo "registers: the bad record passed"; exit 1; fi
	echo "registers: the bad record failed as it must"

# Reference model on its case files
MODEL_DIR := $(BUILD_DIR)/model
MODEL_CASES := $(sort $(wildcard tests/cases/model_*.txt))

model-cases: model/mlse_model_pkg.sv model/mlse_model_run.sv $(MODEL_CASES)
	mkdir -p $(MODEL_DIR)
	python3 model/make_cases.py --check $(MODEL_CASES)
	for case in $(MODEL_CASES); do \
	  echo "model: $$case"; \
	  poppy sim model/mlse_model_pkg.sv model/mlse_model_run.sv --top mlse_model_run --seed $(SIM_SEED) \
	    +case=$$case 2>&1 | tee $(MODEL_DIR)/$$(basename $$case .txt).log; \
	  grep -qx 'MODEL PASS' $(MODEL_DIR)/$$(basename $$case .txt).log; \
	done

# Unit benches with the SRAM clocks gated, and the same with each gate fault planted, which they must catch
UNIT_GATED_DIR := $(BUILD_DIR)/unit_gated

.PHONY: unit-gated unit-gated-cases
unit-gated: tools/unit_gated.sh
	tools/unit_gated.sh -b $(UNIT_GATED_DIR) -t $(THREADS)

unit-gated-cases: tools/unit_gated.sh tests/cases/fault_bank_gate_closed.patch tests/cases/fault_buffer_gate_open.patch
	tools/unit_gated.sh -b $(UNIT_GATED_DIR)_closed -t $(THREADS) -p tests/cases/fault_bank_gate_closed.patch \
	  -m "clock edge missing in an access"
	tools/unit_gated.sh -b $(UNIT_GATED_DIR)_open -t $(THREADS) -p tests/cases/fault_buffer_gate_open.patch \
	  -m "clock edge without an access"

# Scan exit bench, and the same with the SRAM clock-gate checks judged at the falling edge, which it must fail
SCAN_EXIT_DIR := $(BUILD_DIR)/scan_exit
SCAN_EXIT_FAULT_DIR := $(BUILD_DIR)/scan_exit_fault
SCAN_EXIT_BENCH := model/mlse_model_pkg.sv tb/mlse_scan_exit_tb.sv
SCAN_EXIT_FAULT := tests/cases/fault_gate_check_at_fall.patch

.PHONY: scan-exit scan-exit-cases
scan-exit: $(RTL_FILES) $(MODEL_FILES) $(SCAN_EXIT_BENCH)
	rm -rf $(SCAN_EXIT_DIR)
	mkdir -p $(SCAN_EXIT_DIR)
	printf '%s\n' $(MODEL_FILES) $(RTL_FILES) $(SCAN_EXIT_BENCH) > $(SCAN_EXIT_DIR)/files.f
	poppy sim -f $(SCAN_EXIT_DIR)/files.f --top mlse_scan_exit_tb --seed $(SIM_SEED) --threads $(THREADS) \
	  --stop-after-errors 1 +seed=$(SIM_SEED) \
	  2>&1 | tee $(SCAN_EXIT_DIR)/run.log
	tail -n 1 $(SCAN_EXIT_DIR)/run.log | grep -qx 'BENCH PASS'

scan-exit-cases: $(RTL_FILES) $(MODEL_FILES) $(SCAN_EXIT_BENCH) $(SCAN_EXIT_FAULT)
	rm -rf $(SCAN_EXIT_FAULT_DIR)
	mkdir -p $(SCAN_EXIT_FAULT_DIR)
	cp -r rtl $(SCAN_EXIT_FAULT_DIR)/rtl
	cd $(SCAN_EXIT_FAULT_DIR) && patch -s -p1 < $(CURDIR)/$(SCAN_EXIT_FAULT)
	printf '%s\n' $(MODEL_FILES) $(addprefix $(SCAN_EXIT_FAULT_DIR)/,$(RTL_FILES)) $(SCAN_EXIT_BENCH) \
	  > $(SCAN_EXIT_FAULT_DIR)/files.f
	echo "scan-exit-cases: planting $(SCAN_EXIT_FAULT)"
	if poppy sim -f $(SCAN_EXIT_FAULT_DIR)/files.f --top mlse_scan_exit_tb --seed $(SIM_SEED) --stop-after-errors 1 \
	  --threads $(THREADS) +seed=$(SIM_SEED) > $(SCAN_EXIT_FAULT_DIR)/run.log 2>&1; then \
	  echo "scan-exit-cases: FAIL, the bench passed the planted fault"; exit 1; \
	fi
	grep -m 5 -E 'mlse_(scatter|traceback|reorder): .*clock edge without an access' $(SCAN_EXIT_FAULT_DIR)/run.log || true
	if ! grep -qE 'mlse_(scatter|traceback|reorder): .*clock edge without an access' $(SCAN_EXIT_FAULT_DIR)/run.log; then \
	  echo "scan-exit-cases: FAIL, the bench failed without a gate check report"; exit 1; \
	fi
	echo "scan-exit-cases: PASS, the bench failed on the planted fault with a gate check report"

# Four-state reset check of the RTL
XCHECK_DIR := $(BUILD_DIR)/xcheck
XCHECK_FILES := $(RTL_FILES) $(MODEL_FILES) tb/mlse_reset_x_tb.sv

xcheck: $(XCHECK_FILES)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	poppy sim -f $(XCHECK_DIR)/files.f --top mlse_reset_x_tb --seed $(SIM_SEED) --threads $(THREADS) \
	  2>&1 | tee $(XCHECK_DIR)/run.log
	tail -n 1 $(XCHECK_DIR)/run.log | grep -qx 'XCHECK PASS'

# Four-state reset check of a layout's netlist
# The reset bench of the RTL runs on the netlist with the kit's cell models, from an unknown power-up state, so that
# the latches of the clock gates that synthesis adds must settle through the resets as the registers do.
XCHECK_NETLIST_DIR := $(BUILD_DIR)/xcheck_netlist
XCHECK_NETLIST ?= $(FINAL_NETLIST)
XCHECK_BENCH ?= tb/mlse_reset_x_tb.sv

xcheck-netlist: $(XCHECK_NETLIST) scripts/scan_chains.py $(XCHECK_BENCH) models/fakeram7_128x64.sv
	mkdir -p $(XCHECK_NETLIST_DIR)
	python3 scripts/scan_chains.py $(XCHECK_NETLIST) --models $(XCHECK_NETLIST_DIR)/cells
	printf '%s\n' $$(cat $(XCHECK_NETLIST_DIR)/cells/cells.f) models/fakeram7_128x64.sv $(XCHECK_NETLIST) \
	  $(XCHECK_BENCH) > $(XCHECK_NETLIST_DIR)/files.f
	poppy sim -f $(XCHECK_NETLIST_DIR)/files.f --top mlse_reset_x_tb --seed $(SIM_SEED) --threads $(THREADS) \
	  -nospecify 2>&1 | tee $(XCHECK_NETLIST_DIR)/run.log
	tail -n 1 $(XCHECK_NETLIST_DIR)/run.log | grep -qx 'XCHECK PASS'

# Scan shift simulation through every chain of a layout's netlist
SCAN_DIR := $(BUILD_DIR)/scan
SCAN_DEF ?= $(PLACE_DEF)
SCAN_NETLIST ?= $(BUILD_DIR)/place.v

scan: $(SCAN_DEF) scripts/scan_chains.py tb/mlse_scan_tb.sv models/fakeram7_128x64.sv
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_DEF) --plusargs $(SCAN_DIR)/chains.f --report $(SCAN_DIR)/chains.rpt \
	  --models $(SCAN_DIR)/cells
	python3 scripts/scan_chains.py $(SCAN_NETLIST)
	printf '%s\n' $$(cat $(SCAN_DIR)/cells/cells.f) models/fakeram7_128x64.sv $(SCAN_NETLIST) tb/mlse_scan_tb.sv \
	  > $(SCAN_DIR)/files.f
	poppy sim -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.f --top mlse_scan_tb --seed $(SIM_SEED) \
	  --threads $(THREADS) -nospecify 2>&1 | tee $(SCAN_DIR)/run.log
	tail -n 1 $(SCAN_DIR)/run.log | grep -qx 'SCAN PASS'

# Scan tracer and testbench on the hand-stitched netlists: the good one passes, the broken one fails both, and the
# tracer fails the one with a clock gate whose test enable is tied
SCAN_CASE_DIR := $(BUILD_DIR)/scan_cases

scan-cases: scripts/scan_chains.py tb/mlse_scan_tb.sv tests/cases/scan_small.v tests/cases/scan_small_broken.v \
  tests/cases/scan_small_gate_tied.v
	mkdir -p $(SCAN_CASE_DIR)
	python3 scripts/scan_chains.py tests/cases/scan_small.v --plusargs $(SCAN_CASE_DIR)/chains.f \
	  --models $(SCAN_CASE_DIR)/cells
	if python3 scripts/scan_chains.py tests/cases/scan_small_broken.v; then exit 1; fi
	if python3 scripts/scan_chains.py tests/cases/scan_small_gate_tied.v; then exit 1; fi
	for netlist in scan_small scan_small_broken; do \
	  printf '%s\n' $$(cat $(SCAN_CASE_DIR)/cells/cells.f) models/fakeram7_128x64.sv tests/cases/$$netlist.v \
	    tb/mlse_scan_tb.sv > $(SCAN_CASE_DIR)/$$netlist.f; \
	  if poppy sim -f $(SCAN_CASE_DIR)/$$netlist.f -f $(SCAN_CASE_DIR)/chains.f --top mlse_scan_tb \
	    --seed $(SIM_SEED) --threads $(THREADS) -nospecify > $(SCAN_CASE_DIR)/$$netlist.log 2>&1; then \
	    echo 0 > $(SCAN_CASE_DIR)/$$netlist.status; \
	  else \
	    echo 1 > $(SCAN_CASE_DIR)/$$netlist.status; \
	  fi; \
	done
	grep -qx 0 $(SCAN_CASE_DIR)/scan_small.status
	tail -n 1 $(SCAN_CASE_DIR)/scan_small.log | grep -qx 'SCAN PASS'
	grep -qx 1 $(SCAN_CASE_DIR)/scan_small_broken.status
	tail -n 1 $(SCAN_CASE_DIR)/scan_small_broken.log | grep -qx 'SCAN FAIL'

# Tools that the build needs
tools-check:
	for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator python3; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$tool found"; \
	done
	test -d $(FLOW_HOME)/platforms/asap7 || { echo "tools: the ASAP7 platform is missing"; exit 1; }
