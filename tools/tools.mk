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

eqcheck: $(EQ_FROM) $(SYNTH_NETLIST) $(CHECK_LIB_FILES)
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
