# HAND-OFF VIEWS
# Both levels' layout, abstract, timing views, netlist, parasitics and
# constraints, taken from the routed stage (the GDS from the final stage) into
# one folder with a manifest. Each timing view is written in a session that
# holds only its own corner. Each level is extracted once, with the vias'
# resistance, and that one result is written as every corner's SPEF.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := fdb_bank oregano_fdb
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SPEF_CORNER := slow
TOP_VIEW_STAGE ?= $(TOP_ROUTE_STAGE)

handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)

handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

.PHONY: handoff

handoff: $(HANDOFF)/manifest.tsv

# The top's rules and the netlist rules are read after this file, so the
# names they define are written $$(NAME) in the prerequisites below and are
# expanded once every file has been read. Second expansion then applies to
# every rule read later as well, which changes nothing while no prerequisite
# holds a literal $.
.SECONDEXPANSION:

# PARTITION
# The GDS, abstract, timing views and netlist exist in the partition's build
# and are copied. SPEF and constraints come from sessions of their own.
$(HANDOFF)/fdb_bank/fdb_bank.gds: $(BANK)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/fdb_bank/fdb_bank.lef: $(BANK_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/fdb_bank/fdb_bank_%.lib: $$(call bank_lib,$$*)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/fdb_bank/fdb_bank.v: $$(BANK)/$$(EQUIV_BANK_STAGE).v
	@mkdir -p $(@D)
	cp $< $@

$(call handoff_spefs,fdb_bank) &: $(BANK)/$(BANK_VIEW_STAGE).odb $(call stamps,$(BANK_SETUP) flow/handoff/views.tcl)
	@mkdir -p $(@D) $(HANDOFF)/logs
	$(BANK_ENV) STAGE=$(BANK_VIEW_STAGE) VIEW=spef CORNER=$(HANDOFF_SPEF_CORNER) VIEW_FILES='$(call handoff_spefs,fdb_bank)' \
		VIEW_LOG=$(HANDOFF)/logs/fdb_bank_spef_extract.log \
		$(call run_pnr,flow/handoff/views.tcl,$(HANDOFF)/logs/fdb_bank_spef.log)

$(HANDOFF)/fdb_bank/fdb_bank_%.sdc: $(BANK)/$(BANK_VIEW_STAGE).odb $(call stamps,$(BANK_SETUP) flow/handoff/views.tcl)
	@mkdir -p $(@D) $(HANDOFF)/logs
	$(BANK_ENV) STAGE=$(BANK_VIEW_STAGE) VIEW=sdc MODE=$* VIEW_FILE=$@ \
		$(call run_pnr,flow/handoff/views.tcl,$(HANDOFF)/logs/fdb_bank_sdc_$*.log)

# TOP
# The top's GDS already holds the partition's layout. Its sessions read the
# partition's view of the same corner, as the top's timing does.
$(HANDOFF)/oregano_fdb/oregano_fdb.gds: $$(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/oregano_fdb/oregano_fdb.v: $$(TOP)/$$(EQUIV_TOP_STAGE).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/oregano_fdb/oregano_fdb.lef: $$(TOP)/$$(TOP_VIEW_STAGE).odb $$(call stamps,$$(TOP_SETUP) flow/handoff/views.tcl)
	@mkdir -p $(@D) $(HANDOFF)/logs
	$(TOP_ENV) STAGE=$(TOP_VIEW_STAGE) VIEW=lef VIEW_FILE=$@ \
		$(call run_pnr,flow/handoff/views.tcl,$(HANDOFF)/logs/oregano_fdb_lef.log)

$(HANDOFF)/oregano_fdb/oregano_fdb_%.lib: $$(TOP)/$$(TOP_VIEW_STAGE).odb $$(call bank_lib,$$*) \
		$$(call stamps,$$(TOP_SETUP) flow/handoff/views.tcl)
	@mkdir -p $(@D) $(HANDOFF)/logs
	$(TOP_ENV) STAGE=$(TOP_VIEW_STAGE) VIEW=lib CORNER=$* VIEW_FILE=$@ \
		VIEW_SPEF=$(HANDOFF)/logs/oregano_fdb_lib_$*.spef VIEW_LOG=$(HANDOFF)/logs/oregano_fdb_lib_$*_extract.log \
		$(call run_pnr,flow/handoff/views.tcl,$(HANDOFF)/logs/oregano_fdb_lib_$*.log)

$(call handoff_spefs,oregano_fdb) &: $$(TOP)/$$(TOP_VIEW_STAGE).odb $$(call bank_lib,$(HANDOFF_SPEF_CORNER)) \
		$$(call stamps,$$(TOP_SETUP) flow/handoff/views.tcl)
	@mkdir -p $(@D) $(HANDOFF)/logs
	$(TOP_ENV) STAGE=$(TOP_VIEW_STAGE) VIEW=spef CORNER=$(HANDOFF_SPEF_CORNER) VIEW_FILES='$(call handoff_spefs,oregano_fdb)' \
		VIEW_LOG=$(HANDOFF)/logs/oregano_fdb_spef_extract.log \
		$(call run_pnr,flow/handoff/views.tcl,$(HANDOFF)/logs/oregano_fdb_spef.log)

$(HANDOFF)/oregano_fdb/oregano_fdb_%.sdc: $$(TOP)/$$(TOP_VIEW_STAGE).odb $$(TOP_BANK_LIB) \
		$$(call stamps,$$(TOP_SETUP) flow/handoff/views.tcl)
	@mkdir -p $(@D) $(HANDOFF)/logs
	$(TOP_ENV) STAGE=$(TOP_VIEW_STAGE) VIEW=sdc MODE=$* VIEW_FILE=$@ \
		$(call run_pnr,flow/handoff/views.tcl,$(HANDOFF)/logs/oregano_fdb_sdc_$*.log)

# MANIFEST
# The commit file changes only when the commit or the state of the tree does,
# so the manifest is written again only then or when a view changes.
$(HANDOFF)/logs/commit: FORCE
	@mkdir -p $(@D)
	@commit=$$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty); \
	if [ ! -f '$@' ] || [ "$$(cat '$@')" != "$$commit" ]; then echo "$$commit" > '$@'; fi

$(HANDOFF)/manifest.tsv: $(handoff_files) $(HANDOFF)/logs/commit $(call stamps,flow/handoff/manifest.py)
	python3 flow/handoff/manifest.py --folder $(HANDOFF) --commit "$$(cat $(HANDOFF)/logs/commit)" \
		--level fdb_bank $(BANK_VIEW_STAGE) $(EQUIV_BANK_STAGE) --level oregano_fdb $(TOP_VIEW_STAGE) $(EQUIV_TOP_STAGE) \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --out $@
