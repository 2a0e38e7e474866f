# PROJECT CHECKS
# Each check prints PASS and FAIL lines and fails on any FAIL, a missing input
# or a run that stops early. The layout checks read the flow's stage CHECK_STAGE.
include tools/checks.mk
include checks/flat.mk
include checks/ir.mk
include checks/handoff.mk

CHECKS := $(BUILD)/checks
CHECK_STAGE ?= 6_place
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
CLOCK_GATE_MODEL = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_*.v)

.PHONY: checks check-floorplan check-floorplan-fdb_bank check-floorplan-oregano_fdb check-utilization check-reset \
	check-scan check-scan-fdb_bank check-scan-oregano_fdb \
	check-selftest check-selftest-floorplan check-selftest-reset check-selftest-scan check-selftest-gate

checks: check-floorplan check-utilization check-reset check-scan check-flat check-correlation

# FLOORPLAN AND SCAN TARGETS
check-floorplan: check-floorplan-fdb_bank check-floorplan-oregano_fdb

check-floorplan-fdb_bank: $(BANK)/$(CHECK_STAGE).def
	@mkdir -p $(CHECKS)/fdb_bank
	CHECK_DEF=$< CHECK_WORK=$(CHECKS)/fdb_bank $(call check_layout,checks/floorplan.tcl) 2>&1 \
		| tee $(CHECKS)/fdb_bank/floorplan.log | grep -v '^\[INFO'

check-floorplan-oregano_fdb: $(TOP)/$(CHECK_STAGE).def $(BANK_LEF)
	@mkdir -p $(CHECKS)/oregano_fdb
	CHECK_DEF=$< CHECK_WORK=$(CHECKS)/oregano_fdb BANK_LEF=$(BANK_LEF) $(call check_layout,checks/floorplan.tcl) 2>&1 \
		| tee $(CHECKS)/oregano_fdb/floorplan.log | grep -v '^\[INFO'

# ROUTED UTILIZATION
# The partition's utilization target is judged on its routed layout, with the
# clock tree, hold and repair buffers in place.
check-utilization: $(BANK)/$(BANK_ROUTE_STAGE).def
	@mkdir -p $(CHECKS)/fdb_bank/routed
	CHECK_DEF=$< CHECK_WORK=$(CHECKS)/fdb_bank/routed CHECK_UTILIZATION_MIN=62 $(call check_layout,checks/floorplan.tcl) 2>&1 \
		| tee $(CHECKS)/fdb_bank/routed/floorplan.log | grep -v '^\[INFO'

# RESET SIMULATION
# The top's RTL from X through both resets, with idle inputs
RESET_SOURCES = $(TOP_RTL) sim/fakeram_256x128.sv checks/fdb_reset_check_tb.sv

check-reset:
	@mkdir -p $(CHECKS)/reset
	$(call check_sim,$(RESET_SOURCES),$(CLOCK_GATE_MODEL),fdb_reset_check_tb) > $(CHECKS)/reset/sim.log 2>&1 \
		|| { cat $(CHECKS)/reset/sim.log; exit 1; }
	@cat $(CHECKS)/reset/sim.log
	@grep -q '^reset check: ' $(CHECKS)/reset/sim.log || { echo "FAIL reset check: the simulation stopped early"; exit 1; }

# SCAN SHIFT SIMULATION
# Each level's netlist is written from its stitched layout. The top's chains
# run through the partition's netlist.
SCAN_BANK := $(CHECKS)/fdb_bank/scan
SCAN_TOP := $(CHECKS)/oregano_fdb/scan

check-scan: check-scan-fdb_bank check-scan-oregano_fdb

$(SCAN_BANK)/chains.txt: $(BANK)/$(CHECK_STAGE).def $(call stamps,checks/scan_netlist.tcl checks/scan_trace.tcl checks/layout.tcl)
	@mkdir -p $(@D)
	CHECK_DEF=$< CHECK_WORK=$(@D) $(call check_layout,checks/scan_netlist.tcl) > $(@D)/netlist.log 2>&1 \
		|| { cat $(@D)/netlist.log; exit 1; }

$(SCAN_TOP)/chains.txt: $(TOP)/$(CHECK_STAGE).def $(BANK_LEF) $(call stamps,checks/scan_netlist.tcl checks/scan_trace.tcl checks/layout.tcl)
	@mkdir -p $(@D)
	CHECK_DEF=$< CHECK_WORK=$(@D) BANK_LEF=$(BANK_LEF) $(call check_layout,checks/scan_netlist.tcl) > $(@D)/netlist.log 2>&1 \
		|| { cat $(@D)/netlist.log; exit 1; }

check-scan-fdb_bank: $(SCAN_BANK)/chains.txt
	python3 checks/scan_sim.py --module fdb_bank --netlist $(SCAN_BANK)/netlist.v --chains $< \
		--models $(CELL_MODELS) --out $(SCAN_BANK)/sim
	$(call check_netlist_sim,$(SCAN_BANK)/sim/netlist.v sim/fakeram_256x128.sv $(SCAN_BANK)/sim/fdb_bank_scan_check_tb.sv,$(CELL_MODELS),fdb_bank_scan_check_tb) \
		> $(SCAN_BANK)/sim.log 2>&1 || { cat $(SCAN_BANK)/sim.log; exit 1; }
	@cat $(SCAN_BANK)/sim.log
	@grep -q '^scan shift: ' $(SCAN_BANK)/sim.log || { echo "FAIL scan shift: the simulation stopped early"; exit 1; }

check-scan-oregano_fdb: $(SCAN_TOP)/chains.txt $(SCAN_BANK)/chains.txt
	python3 checks/scan_sim.py --module oregano_fdb --netlist $(SCAN_TOP)/netlist.v --chains $< \
		--partition-netlist $(SCAN_BANK)/netlist.v --partition-chains $(SCAN_BANK)/chains.txt \
		--models $(CELL_MODELS) --out $(SCAN_TOP)/sim
	$(call check_netlist_sim,$(SCAN_TOP)/sim/netlist.v sim/fakeram_256x128.sv $(SCAN_TOP)/sim/oregano_fdb_scan_check_tb.sv,$(CELL_MODELS),oregano_fdb_scan_check_tb) \
		> $(SCAN_TOP)/sim.log 2>&1 || { cat $(SCAN_TOP)/sim.log; exit 1; }
	@cat $(SCAN_TOP)/sim.log
	@grep -q '^scan shift: ' $(SCAN_TOP)/sim.log || { echo "FAIL scan shift: the simulation stopped early"; exit 1; }

# SELF TESTS
# Every check must fail on the bad inputs under tests/cases with the message
# each case names, and pass on the good ones.
SELFTEST := $(CHECKS)/selftest

check-selftest: check-selftest-floorplan check-selftest-reset check-selftest-scan check-selftest-gate \
	check-selftest-flat check-selftest-ir check-selftest-ir-distributed check-selftest-handoff

check-selftest-floorplan:
	python3 tests/cases/floorplan/make_cases.py $(SELFTEST)/floorplan
	python3 checks/expect.py $(SELFTEST)/floorplan/cases.json --logs $(SELFTEST)/floorplan/logs -- \
		$(call check_layout,checks/floorplan.tcl)

# A file of the case folder stands in for the RTL file of the same name.
RESET_CASE_SOURCES = $(foreach file,$(RESET_SOURCES),$(or $(wildcard tests/cases/reset_sim/$(notdir $(file))),$(file)))

check-selftest-reset:
	python3 checks/expect.py tests/cases/reset_sim/cases.json --logs $(SELFTEST)/reset -- \
		$(call check_sim,$(RESET_CASE_SOURCES),$(CLOCK_GATE_MODEL),fdb_reset_check_tb)

check-selftest-scan: check-selftest-floorplan
	python3 checks/expect.py $(SELFTEST)/floorplan/netlist_cases.json --logs $(SELFTEST)/netlist/logs -- \
		$(call check_layout,checks/scan_netlist.tcl)
	python3 checks/expect.py tests/cases/scan_sim/cases.json --logs $(SELFTEST)/scan -- sh -c \
		'python3 checks/scan_sim.py --module {module} --netlist {netlist} --chains {chains} {partition} \
		--models $(CELL_MODELS) --out $(SELFTEST)/scan/{name} \
		&& $(call check_netlist_sim,$(SELFTEST)/scan/{name}/netlist.v $(SELFTEST)/scan/{name}/{module}_scan_check_tb.sv,$(CELL_MODELS),{module}_scan_check_tb)'

# FLOW GATE SELF-TEST
# The gate on the partition's routed database with reports of negative setup
# and hold slack, a router violation and an empty pending list must fail on
# all three.
GATE_CASE := $(CHECKS)/gate_case

check-selftest-gate: $(BANK)/8_route.odb
	@rm -rf $(GATE_CASE) && mkdir -p $(GATE_CASE)/reports
	ln -s $(abspath $(BANK)/8_route.odb) $(GATE_CASE)/8_route.odb
	cp tests/cases/flow_gate/8_route_timing.txt tests/cases/flow_gate/8_route_timing_fast.txt \
		tests/cases/flow_gate/8_route_drc.rpt $(GATE_CASE)/reports/
	! RESULTS=$(GATE_CASE) FLOW_SETUP=flow/fdb_bank/setup.tcl GATE_LEVEL=fdb_bank GATE_STAGE=8_route \
		GATE_PENDING=tests/cases/flow_gate/pending_empty $(call run_pnr,checks/flow_gate.tcl,$(GATE_CASE)/gate.log)
	grep -q '^FAIL slack: setup -12.5' $(GATE_CASE)/gate.log
	grep -q '^FAIL slack: hold -4.5' $(GATE_CASE)/gate.log
	grep -q '^FAIL routing: 1 router violations' $(GATE_CASE)/gate.log
	@echo "PASS gate self-test: the gate fails on unlisted slack and router violations"
