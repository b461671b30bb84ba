# Tool commands of the spare stage (metal-only change on a routed base)

ECO2_STAGE_ENV := PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(ECO2_DIR)

# Gates of the patch on spare cells of the routed base
$(ECO2_PATCHED_DB) $(ECO2_PATCHED_DEF) $(ECO2_CHANGED_NETS) &: $(ECO2_STAMP_DIR)/spares.sha
	test -n "$(ECO2_GATES)" || { echo "eco2: set ECO2_GATES to a gate-level patch"; exit 1; }
	mkdir -p $(ECO2_LOG_DIR)
	$(ECO2_STAGE_ENV) IN=$(FINAL_DB) GATES=$(ECO2_GATES) NEW_NETLIST=$(ECO2_NETLIST) REACH=$(ECO2_REACH) \
	  OUT=$(ECO2_PATCHED_DB) DEF_OUT=$(ECO2_PATCHED_DEF) NETS_OUT=$(ECO2_CHANGED_NETS) \
	  $(ROUTER) flow/eco_spares.tcl 2>&1 | tee $(ECO2_LOG_DIR)/spares.log

# Route the changed nets with every other net held, splice their wires into the base's DEF, and write the final files
# The finishing stage of the base finds every site filled, so it adds no fill, and writes the final files.
$(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS) $(ECO2_FINAL_NETLIST) &: $(ECO2_STAMP_DIR)/route.sha
	mkdir -p $(ECO2_LOG_DIR) $(ECO2_FINAL_DIR)
	$(ECO2_STAGE_ENV) DEF=$(ECO2_PATCHED_DEF) NETS=$(ECO2_CHANGED_NETS) OUT=$(ECO2_ROUTED_DEF) \
	  $(ROUTER) flow/eco_route.tcl 2>&1 | tee $(ECO2_LOG_DIR)/route.log
	python3 scripts/def_splice --base $(ECO2_PATCHED_DEF) --routed $(ECO2_ROUTED_DEF) --nets $(ECO2_CHANGED_NETS) \
	  --out $(ECO2_SPLICED_DEF) 2>&1 | tee $(ECO2_LOG_DIR)/splice.log
	$(ECO2_STAGE_ENV) DEF=$(ECO2_SPLICED_DEF) OUT=$(ECO2_ROUTED_DB) $(ROUTER) flow/eco_final.tcl 2>&1 \
	  | tee $(ECO2_LOG_DIR)/final.log
	$(ECO2_STAGE_ENV) IN=$(ECO2_ROUTED_DB) OUT=$(ECO2_FINAL_DB) $(ROUTER) flow/finish.tcl 2>&1 \
	  | tee $(ECO2_LOG_DIR)/finish.log

# Hand-off views of the ECO, one corner a session
$(ECO2_VIEWS_DIR)/stamp: $(ECO2_STAMP_DIR)/views.sha
	mkdir -p $(ECO2_LOG_DIR) $(ECO2_VIEWS_DIR)
	$(ECO2_STAGE_ENV) CORNERS=ss IN=$(ECO2_FINAL_DB) OUT=$(ECO2_VIEWS_DIR) $(ROUTER) flow/views.tcl 2>&1 \
	  | tee $(ECO2_LOG_DIR)/views_ss.log
	$(ECO2_STAGE_ENV) CORNERS=ff IN=$(ECO2_FINAL_DB) OUT=$(ECO2_VIEWS_DIR) $(ROUTER) flow/views.tcl 2>&1 \
	  | tee $(ECO2_LOG_DIR)/views_ff.log
	touch $@

# The spare stage must stop on a patch that asks for more flops than the clusters in reach hold
ECO2_CASE_DIR := build/eco2_cases

eco2-spares-cases: $(FINAL_DB) $(ECO2_NETLIST) tests/cases/eco_spares_too_many_flops.v flow/eco_spares.tcl
	rm -rf $(ECO2_CASE_DIR)
	mkdir -p $(ECO2_CASE_DIR)
	if PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(ECO2_CASE_DIR) IN=$(FINAL_DB) GATES=tests/cases/eco_spares_too_many_flops.v \
	  NEW_NETLIST=$(ECO2_NETLIST) REACH=$(ECO2_REACH) OUT=$(ECO2_CASE_DIR)/patched.odb \
	  DEF_OUT=$(ECO2_CASE_DIR)/patched.def NETS_OUT=$(ECO2_CASE_DIR)/changed_nets.txt \
	  $(ROUTER) flow/eco_spares.tcl > $(ECO2_CASE_DIR)/spares.log 2>&1; then \
	  echo "eco2-spares-cases: the stage took a patch with too many flops"; exit 1; fi
	grep 'eco_spares: no free' $(ECO2_CASE_DIR)/spares.log
	echo "eco2-spares-cases: the stage stopped on too many flops as it must"

# Clock arrival and slack of the new flops, one corner a session
$(ECO2_DIR)/reports/eco_flop_%.rpt: $(ECO2_FINAL_DB) flow/eco_report.tcl
	mkdir -p $(ECO2_LOG_DIR)
	$(ECO2_STAGE_ENV) CORNERS=$* IN=$(ECO2_FINAL_DB) SPARES=$(ECO2_DIR)/reports/eco_spares.rpt OUT=$@ \
	  $(ROUTER) flow/eco_report.tcl 2>&1 | tee $(ECO2_LOG_DIR)/report_$*.log
