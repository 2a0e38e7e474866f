# IR RESTATEMENT
# Each level's sign-off run gives its own static drop at the workload's power.
# The top's drop at a partition's pins adds to the partition's own drop, and
# the sum is restated at 1.25 times peak power against 3% of the 0.7 V supply
# of the sign-off corner.
IR_SUPPLY := 0.7
IR_SCALE := 1.25
IR_LIMIT_PCT := 3.0
PARTITION_IR ?= $(BUILD)/signoff/fdb_bank
TOP_IR ?= $(BUILD)/signoff/oregano_fdb
IR_RESTATE = python3 checks/ir_restated.py --supply $(IR_SUPPLY) --scale $(IR_SCALE) --limit $(IR_LIMIT_PCT)

.PHONY: check-ir check-selftest-ir check-ir-distributed check-selftest-ir-distributed

check-ir:
	$(IR_RESTATE) --partition $(PARTITION_IR) --top $(TOP_IR)

# PARTITION FEED
# The partition's own run is fed at the top's M7 to M6 via sites, taken from
# the top's floorplan.
signoff/fdb_bank.feed.toml: $(TOP)/2_floorplan.odb $(call stamps,flow/oregano_fdb/bank_feed.tcl flow/oregano_fdb/setup.tcl)
	@mkdir -p $(TOP)/logs
	RESULTS=$(TOP) FLOW_SETUP=flow/oregano_fdb/setup.tcl FEED_FILE=$@ \
		$(call run_pnr,flow/oregano_fdb/bank_feed.tcl,$(TOP)/logs/bank_feed.log)

# SELF TEST
check-selftest-ir:
	python3 checks/expect.py tests/cases/ir_restated/cases.json --logs $(SELFTEST)/ir -- \
		$(IR_RESTATE) --partition {partition} --top {top}

# DISTRIBUTED PARTITION CURRENT
# Sign-off's IR analysis draws each partition's whole current at one node,
# joined to the middle of each of its supply pin shapes, which the abstract
# draws one to a via site: the partition is then taken as ideally conducting
# between its via sites. This stand-in solves the top's M7 to M9 grid with
# each partition's current shared equally among the V6 vias on its M6 supply
# pins, as if the partition's own grid joined them by no metal at all, against
# the top's share of the limit. The two bound the drop from below and above.
TOP_IR_LIMIT_PCT := 1.6
IR_DISTRIBUTED = python3 checks/ir_distributed.py --lef $(BANK_LEF) --limit $(TOP_IR_LIMIT_PCT)

check-ir-distributed: $(TOP)/final.def $(BANK_LEF) signoff/oregano_fdb.bumps.toml
	$(IR_DISTRIBUTED) --def $(TOP)/final.def --sources signoff/oregano_fdb.bumps.toml \
		--powers $(TOP_IR)/power/instances.tsv --signoff-ir $(TOP_IR)/ir --partition-report $(PARTITION_IR)/report.json

IR_DISTRIBUTED_CASES := tests/cases/ir_distributed

check-selftest-ir-distributed:
	python3 checks/expect.py $(IR_DISTRIBUTED_CASES)/cases.json --logs $(SELFTEST)/ir_distributed -- \
		python3 checks/ir_distributed.py --lef $(IR_DISTRIBUTED_CASES)/{lef} --limit $(TOP_IR_LIMIT_PCT) \
		--def $(IR_DISTRIBUTED_CASES)/{def} --sources $(IR_DISTRIBUTED_CASES)/{sources} \
		--powers $(IR_DISTRIBUTED_CASES)/{powers} --signoff-ir $(IR_DISTRIBUTED_CASES)/{signoff_ir} \
		--partition-report $(IR_DISTRIBUTED_CASES)/{report}
