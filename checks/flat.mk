# FLAT TIMING
# The top with all eight partition copies expanded to their routed netlists and
# parasitics, in both modes. Each mode and corner is timed in a session of its
# own, so that no corner's delays reach another's. Negative slack passes as
# open only where signoff/pending has a flat_timing row.
FLAT := $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(TOP)/9_eco.v
FLAT_TOP_SPEF ?= $(TOP)/9_eco.spef
FLAT_BANK_NETLIST ?= $(BANK)/9_eco.v
FLAT_BANK_SPEF ?= $(BANK)/9_eco.spef
FLAT_THREADS ?= 4
FLAT_PATHS ?= 10
FLAT_UNANNOTATED_LIMIT ?= 2    # percent of nets

# Until the top is routed, FLAT_TOP_EXTRACTED=0 times it with bare wires. Such
# a run fails, because it only tries out the check.
FLAT_TOP_EXTRACTED ?= 1

FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_TOP_EXTRACTED=$(FLAT_TOP_EXTRACTED) \
	FLAT_PATHS=$(FLAT_PATHS) FLAT_UNANNOTATED_LIMIT=$(strip $(FLAT_UNANNOTATED_LIMIT))

.PHONY: check-flat check-selftest-flat

check-flat check-selftest-flat: override THREADS = $(FLAT_THREADS)

# A session that stops leaves its results without the closing line, and the
# summary fails on that.
check-flat: $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
		$(TOP)/reports/$(TOP_ROUTE_STAGE)_timing.txt $(BANK)/reports/$(BANK_ROUTE_STAGE)_timing.txt
	@rm -rf $(FLAT)/runs
	@mkdir -p $(FLAT)/runs
	@for run in $(FLAT_RUNS); do \
		echo "flat timing: $$run"; \
		$(FLAT_ENV) FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_RESULTS=$(FLAT)/runs/$$run.txt \
			$(call run_pnr,checks/flat_timing.tcl,$(FLAT)/runs/$$run.log) || echo "flat timing: $$run ended with exit $$?"; \
	done
	FLAT_STEP=summary FLAT_PENDING=signoff/pending FLAT_SUMMARY=$(FLAT)/summary.txt \
		FLAT_RESULTS='$(foreach run,$(FLAT_RUNS),$(FLAT)/runs/$(run).txt)' tclsh checks/flat_timing.tcl

# TIMING VIEW CORRELATION
# The same top timed flat and with the partition's timing views, at every
# partition pin, the top's registers behind the partitions' outputs and the
# top's ports. Both sides read the top's own extraction. Each side, mode and
# corner is timed in a session of its own, and the summary fails where the two
# differ by more than CORR_LIMIT anywhere.
CORR := $(BUILD)/correlation
CORR_TOP_DB ?= $(TOP)/$(TOP_ROUTE_STAGE).odb
CORR_LIMIT ?= 10    # ps
CORR_RUNS := func_slow func_fast shift_slow shift_fast
CORR_ENV = CORR_TOP_NETLIST=$(FLAT_TOP_NETLIST) CORR_TOP_SPEF=$(FLAT_TOP_SPEF) CORR_TOP_DB=$(CORR_TOP_DB) \
	CORR_BANK_NETLIST=$(FLAT_BANK_NETLIST) CORR_BANK_SPEF=$(FLAT_BANK_SPEF) CORR_BANK_VIEWS=$(BANK)/views

.PHONY: check-correlation

check-correlation: override THREADS = $(FLAT_THREADS)

check-correlation: $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(CORR_TOP_DB) $(call bank_lib,slow) $(call bank_lib,fast) \
		$(TOP)/reports/$(TOP_ROUTE_STAGE)_timing.txt $(BANK)/reports/$(BANK_ROUTE_STAGE)_timing.txt
	@rm -rf $(CORR)/runs
	@mkdir -p $(CORR)/runs
	@for run in $(CORR_RUNS); do for side in flat view; do \
		echo "correlation: $$side $$run"; \
		$(CORR_ENV) CORR_SIDE=$$side CORR_MODE=$${run%_*} CORR_CORNER=$${run#*_} CORR_RESULTS=$(CORR)/runs/$${side}_$$run.txt \
			$(call run_pnr,checks/correlation.tcl,$(CORR)/runs/$${side}_$$run.log) || echo "correlation: $$side $$run ended with exit $$?"; \
	done; done
	CORR_STEP=summary CORR_LIMIT=$(strip $(CORR_LIMIT)) CORR_SUMMARY=$(CORR)/summary.txt \
		CORR_RESULTS='$(foreach run,$(CORR_RUNS),$(CORR)/runs/flat_$(run).txt $(CORR)/runs/view_$(run).txt)' \
		tclsh checks/correlation.tcl

# SELF TEST
# Sessions on small hand-written netlists, and summaries of hand-written
# results, each of which must fail with the message its case names.
FLAT_CASES := tests/cases/flat_timing
FLAT_SELFTEST := $(FLAT)/selftest
CORR_CASES := tests/cases/correlation

check-selftest-flat:
	@rm -rf $(FLAT_SELFTEST)
	@mkdir -p $(FLAT_SELFTEST)
	FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP_EXTRACTED=1 FLAT_PATHS=$(FLAT_PATHS) \
	FLAT_UNANNOTATED_LIMIT=$(strip $(FLAT_UNANNOTATED_LIMIT)) \
	FLAT_TOP_NETLIST=$(FLAT_CASES)/oregano_fdb_small.v FLAT_TOP_SPEF=$(FLAT_CASES)/oregano_fdb_small.spef \
	FLAT_BANK_NETLIST=$(FLAT_CASES)/fdb_bank_small.v FLAT_BANK_SPEF=$(FLAT_CASES)/fdb_bank_small.spef \
		python3 checks/expect.py $(FLAT_CASES)/sessions.json --logs $(FLAT_SELFTEST)/sessions -- sh -c \
		'FLAT_RESULTS=$(FLAT_SELFTEST)/{name}.txt $(call run_pnr,checks/flat_timing.tcl,$(FLAT_SELFTEST)/{name}.log); \
		status=$$?; cat $(FLAT_SELFTEST)/{name}.txt; exit $$status'
	FLAT_STEP=summary FLAT_PENDING=$(FLAT_CASES)/pending_empty \
		python3 checks/expect.py $(FLAT_CASES)/summaries.json --logs $(FLAT_SELFTEST)/summaries -- sh -c \
		'FLAT_SUMMARY=$(FLAT_SELFTEST)/{name}.summary.txt tclsh checks/flat_timing.tcl'
	CORR_TOP_NETLIST=$(FLAT_CASES)/oregano_fdb_small.v CORR_TOP_SPEF=$(FLAT_CASES)/oregano_fdb_small.spef \
	CORR_TOP_DB=$(CORR_CASES)/top_present.txt CORR_BANK_NETLIST=$(FLAT_CASES)/fdb_bank_small.v \
	CORR_BANK_SPEF=$(FLAT_CASES)/fdb_bank_small.spef CORR_BANK_VIEWS=$(CORR_CASES) CORR_MODE=func CORR_CORNER=slow \
		python3 checks/expect.py $(CORR_CASES)/sessions.json --logs $(FLAT_SELFTEST)/correlation -- sh -c \
		'CORR_RESULTS=$(FLAT_SELFTEST)/{name}.correlation.txt $(call run_pnr,checks/correlation.tcl,$(FLAT_SELFTEST)/{name}.correlation.log); \
		status=$$?; cat $(FLAT_SELFTEST)/{name}.correlation.txt; exit $$status'
	CORR_STEP=summary CORR_LIMIT=$(strip $(CORR_LIMIT)) \
		python3 checks/expect.py $(CORR_CASES)/summaries.json --logs $(FLAT_SELFTEST)/correlation -- sh -c \
		'CORR_SUMMARY=$(FLAT_SELFTEST)/{name}.correlation.txt tclsh checks/correlation.tcl'
