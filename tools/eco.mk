# Tool commands of the ECO

ECO_STAGE_ENV := PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(ECO_DIR)

# Synthesis of the working tree's RTL, with the script and libraries of the base
$(ECO_SYNTH_NETLIST): $(ECO_STAMP_DIR)/synth.sha $(LIB_FILES)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR) $(ECO_LOG_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_LIBS="$(LIB_FILES)" RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/func.sdc \
	  gatesyn tools/synth.tcl 2>&1 | tee $(ECO_LOG_DIR)/synth.log

# Patch of the routed base, then fill and the final files of the flow's own finishing stage
$(ECO_DB): $(ECO_STAMP_DIR)/eco.sha
	mkdir -p $(ECO_LOG_DIR)
	$(ECO_STAGE_ENV) IN=$(ECO_BASE_DB) PATCH=$(ECO_PATCH_TCL) OUT=$@ $(ROUTER) flow/eco.tcl 2>&1 | tee $(ECO_LOG_DIR)/eco.log

$(ECO_FINAL_DB): $(ECO_STAMP_DIR)/finish.sha
	mkdir -p $(ECO_LOG_DIR) $(ECO_FINAL_DIR)
	$(ECO_STAGE_ENV) IN=$(ECO_DB) OUT=$@ $(ROUTER) flow/finish.tcl 2>&1 | tee $(ECO_LOG_DIR)/finish.log

$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST): $(ECO_FINAL_DB)

# Hand-off views of the ECO, one corner a session
$(ECO_VIEWS_DIR)/stamp: $(ECO_STAMP_DIR)/views.sha
	mkdir -p $(ECO_LOG_DIR) $(ECO_VIEWS_DIR)
	$(ECO_STAGE_ENV) CORNERS=ss IN=$(ECO_FINAL_DB) OUT=$(ECO_VIEWS_DIR) $(ROUTER) flow/views.tcl 2>&1 \
	  | tee $(ECO_LOG_DIR)/views_ss.log
	$(ECO_STAGE_ENV) CORNERS=ff IN=$(ECO_FINAL_DB) OUT=$(ECO_VIEWS_DIR) $(ROUTER) flow/views.tcl 2>&1 \
	  | tee $(ECO_LOG_DIR)/views_ff.log
	touch $@
