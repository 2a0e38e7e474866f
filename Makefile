SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
STAMPS := $(BUILD)/stamps
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# CONTENT STAMPS
# A stamp changes only when the file's content does, so a fresh checkout or a
# reused build folder redoes only the stages whose inputs really changed.
stamp = $(STAMPS)/$(subst /,+,$(1))
stamps = $(foreach file,$(1),$(call stamp,$(file)))

$(STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@file='$(subst +,/,$*)'; sum=$$(sha256sum < "$$file"); \
	if [ ! -f '$@' ] || [ "$$(cat '$@')" != "$$sum" ]; then echo "$$sum" > '$@'; fi

json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

FLOW_COMMON := flow/common/platform.tcl flow/common/extract.tcl tools/layout.tcl

include $(sort $(wildcard flow/*/rules.mk))
include checks/rules.mk
include tools/equiv.mk

.PHONY: FORCE tool-versions
FORCE:

tool-versions:
	$(TOOL_VERSIONS)

# CONTINUOUS INTEGRATION
# Sign-off's function checks on the sources, then each level's flow as far as
# it goes, held to the pending list, the floorplan targets, the early
# constraint checks and equivalence with the RTL.
CI := $(BUILD)/ci
SIGNOFF_CORES ?= 8
BANK_GATE_STAGE ?= 9_eco
TOP_GATE_STAGE ?= 9_eco

.PHONY: ci ci-function ci-layout gate-fdb_bank gate-oregano_fdb

ci: ci-function ci-layout

ci-function:
	signoff run signoff/fdb_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/fdb_bank.function
	signoff run signoff/oregano_fdb.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/oregano_fdb.function

ci-layout: gate-fdb_bank gate-oregano_fdb check-floorplan check-utilization check-reset check-scan check-selftest \
	fdb_bank-early oregano_fdb-early equiv-fdb_bank equiv-oregano_fdb

gate-fdb_bank: $(BANK)/reports/$(BANK_GATE_STAGE)_timing.txt $(BANK)/reports/$(BANK_GATE_STAGE)_timing_fast.txt
	@mkdir -p $(CI)
	RESULTS=$(BANK) FLOW_SETUP=flow/fdb_bank/setup.tcl GATE_LEVEL=fdb_bank GATE_STAGE=$(BANK_GATE_STAGE) \
		$(call run_pnr,checks/flow_gate.tcl,$(CI)/gate_fdb_bank.log) || { grep -E '^(PASS|OPEN|FAIL|GATE)' $(CI)/gate_fdb_bank.log; exit 1; }
	@grep -E '^(PASS|OPEN|FAIL|GATE)' $(CI)/gate_fdb_bank.log

gate-oregano_fdb: $(TOP)/reports/$(TOP_GATE_STAGE)_timing.txt $(TOP)/reports/$(TOP_GATE_STAGE)_timing_fast.txt
	@mkdir -p $(CI)
	$(TOP_ENV) GATE_LEVEL=oregano_fdb GATE_STAGE=$(TOP_GATE_STAGE) \
		$(call run_pnr,checks/flow_gate.tcl,$(CI)/gate_oregano_fdb.log) || { grep -E '^(PASS|OPEN|FAIL|GATE)' $(CI)/gate_oregano_fdb.log; exit 1; }
	@grep -E '^(PASS|OPEN|FAIL|GATE)' $(CI)/gate_oregano_fdb.log

# PROTOCOL MODELS
# Model checking of the update protocol runs outside CI.
.PHONY: model
model:
	$(MAKE) -C model

# WHOLE BUILD AND SIGN-OFF
# Every level as far as its flow goes, with both levels' hand-off views,
# then sign-off on each level and the project's own checks. Sign-off runs
# on both levels even when the first fails, and the target fails if either does.
# SIGNOFF_FLAGS=--record writes both levels' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.DEFAULT_GOAL := all
.PHONY: all signoff

all: fdb_bank-gds fdb_bank-lef fdb_bank-lib oregano_fdb handoff

signoff: all oregano_fdb-gds checks signoff/fdb_bank.feed.toml
	status=0; \
	signoff run signoff/fdb_bank.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fdb_bank || status=1; \
	signoff run signoff/oregano_fdb.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/oregano_fdb || status=1; \
	$(MAKE) --no-print-directory check-ir || status=1; \
	$(MAKE) --no-print-directory check-ir-distributed || status=1; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	exit $$status
