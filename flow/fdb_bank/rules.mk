# PARTITION fdb_bank
BANK := $(BUILD)/fdb_bank
BANK_RTL = $(call json_files,designs/fdb_bank.json)
BANK_SDC := constraints/fdb_bank.common.sdc constraints/fdb_bank.func.sdc constraints/fdb_bank.shift.sdc
BANK_SETUP := flow/fdb_bank/setup.tcl $(FLOW_COMMON) flow/common/report.tcl $(BANK_SDC)
BANK_REPAIR := flow/common/corners.tcl flow/common/macro_clocks.tcl
BANK_ENV = RESULTS=$(BANK) FLOW_SETUP=flow/fdb_bank/setup.tcl
BANK_ROUTE_STAGE ?= 9_eco
BANK_VIEW_STAGE ?= $(BANK_ROUTE_STAGE)
BANK_LEF := $(BANK)/views/fdb_bank.lef
bank_lib = $(BANK)/views/fdb_bank_$(1).lib

.PHONY: fdb_bank fdb_bank-synth fdb_bank-floorplan fdb_bank-swap fdb_bank-gplace fdb_bank-stitch \
	fdb_bank-place fdb_bank-timing fdb_bank-cts fdb_bank-route fdb_bank-eco fdb_bank-final fdb_bank-gds fdb_bank-picture \
	fdb_bank-lef fdb_bank-lib fdb_bank-validate fdb_bank-early fdb_bank-signoff

fdb_bank: fdb_bank-timing fdb_bank-picture
fdb_bank-synth: $(BANK)/synth.v
fdb_bank-floorplan: $(BANK)/2_floorplan.odb
fdb_bank-swap: $(BANK)/3_swap.odb
fdb_bank-gplace: $(BANK)/4_gplace.odb
fdb_bank-stitch: $(BANK)/5_stitch.odb
fdb_bank-place: $(BANK)/6_place.odb
fdb_bank-timing: $(BANK)/reports/6_place_timing.txt
fdb_bank-cts: $(BANK)/reports/7_cts_timing.txt
fdb_bank-route: $(BANK)/reports/8_route_timing.txt
fdb_bank-eco: $(BANK)/reports/9_eco_timing.txt
fdb_bank-final: $(BANK)/final.odb
fdb_bank-gds: $(BANK)/final.gds
fdb_bank-picture: $(BANK)/6_place.png
fdb_bank-lef: $(BANK_LEF)

# SYNTHESIS
$(BANK)/synth.v: $(call stamps,$(BANK_RTL) designs/fdb_bank.json tools/synth.tcl $(FLOW_COMMON) $(BANK_SDC))
	@mkdir -p $(BANK)/logs
	$(call run_synth,fdb_bank,$(BANK_RTL),constraints/fdb_bank.func.sdc,$(BANK),$(BANK)/logs/1_synth.log)

# LAYOUT STAGES
$(BANK)/2_floorplan.odb: $(BANK)/synth.v $(call stamps,$(BANK_SETUP) flow/fdb_bank/floorplan.tcl flow/fdb_bank/pdn.tcl)
	@mkdir -p $(BANK)/logs $(BANK)/reports
	$(BANK_ENV) $(call run_pnr,flow/fdb_bank/floorplan.tcl,$(BANK)/logs/2_floorplan.log)

$(BANK)/3_swap.odb: $(BANK)/2_floorplan.odb $(call stamps,$(BANK_SETUP) flow/common/scan.tcl flow/common/scan_swap.tcl)
	$(BANK_ENV) $(call run_pnr,flow/common/scan_swap.tcl,$(BANK)/logs/3_swap.log)

$(BANK)/4_gplace.odb: $(BANK)/3_swap.odb $(call stamps,$(BANK_SETUP) flow/fdb_bank/place.tcl)
	$(BANK_ENV) PLACE_STEP=global $(call run_pnr,flow/fdb_bank/place.tcl,$(BANK)/logs/4_gplace.log)

$(BANK)/5_stitch.odb: $(BANK)/4_gplace.odb $(call stamps,$(BANK_SETUP) rtl/fdb_pkg.sv flow/common/scan.tcl flow/common/scan_stitch.tcl)
	$(BANK_ENV) $(call run_pnr,flow/common/scan_stitch.tcl,$(BANK)/logs/5_stitch.log)

$(BANK)/6_place.odb: $(BANK)/5_stitch.odb $(call stamps,$(BANK_SETUP) flow/fdb_bank/place.tcl flow/common/ports.tcl)
	$(BANK_ENV) PLACE_STEP=detail $(call run_pnr,flow/fdb_bank/place.tcl,$(BANK)/logs/6_place.log)

$(BANK)/7_cts.odb: $(BANK)/6_place.odb $(call stamps,$(BANK_SETUP) $(BANK_REPAIR) flow/common/ports.tcl flow/fdb_bank/cts.tcl)
	$(BANK_ENV) $(call run_pnr,flow/fdb_bank/cts.tcl,$(BANK)/logs/7_cts.log)

$(BANK)/8_route.odb: $(BANK)/7_cts.odb $(call stamps,$(BANK_SETUP) $(BANK_REPAIR) flow/fdb_bank/route.tcl)
	$(BANK_ENV) $(call run_pnr,flow/fdb_bank/route.tcl,$(BANK)/logs/8_route.log)

$(BANK)/9_eco.odb: $(BANK)/8_route.odb $(call stamps,$(BANK_SETUP) $(BANK_REPAIR) flow/fdb_bank/eco.tcl)
	$(BANK_ENV) $(call run_pnr,flow/fdb_bank/eco.tcl,$(BANK)/logs/9_eco.log)

# FINAL STAGE
# Fillers and supply connections on the routed stage, then the GDS. A level's
# GDS is streamed from its final DEF and the platform's cell layouts by
# KLayout in batch (DEF, top cell, GDS, log, and the LEF and GDS of any
# hardened blocks it places). The SRAMs have no layout in the
# platform and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
stream_gds = klayout -zz -r flow/common/stream.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd lef_files='$(STREAM_LEFS) $(5)' -rd gds_files='$(6) $(STREAM_GDS)' \
	-rd allow_empty='fakeram_.*' -rd def_file=$(1) -rd top=$(2) -rd out_file=$(3) > $(4) 2>&1

$(BANK)/final.odb: $(BANK)/$(BANK_ROUTE_STAGE).odb $(call stamps,$(BANK_SETUP) flow/common/final.tcl)
	$(BANK_ENV) STAGE=$(BANK_ROUTE_STAGE) $(call run_pnr,flow/common/final.tcl,$(BANK)/logs/final.log)

$(BANK)/%.def: $(BANK)/%.odb
	@test -f $@

$(BANK)/final.gds: $(BANK)/final.def $(call stamps,flow/common/stream.py)
	$(call stream_gds,$<,fdb_bank,$@,$(BANK)/logs/gds.log)

# REPORTS
# Stages from the clock tree on are timed with propagated clocks, and routed
# ones on extracted wires. Setup is judged at the slow corner and hold at the
# fast one, each in a session of its own.
$(BANK)/reports/%_timing.txt: $(BANK)/%.odb $(call stamps,$(BANK_SETUP) flow/common/timing.tcl)
	$(BANK_ENV) STAGE=$* CLOCK_TREE=$(if $(filter 7_% 8_% 9_%,$*),1,0) ROUTED=$(if $(filter 8_% 9_%,$*),1,0) \
	$(call run_pnr,flow/common/timing.tcl,$(BANK)/logs/$*_timing.log)

$(BANK)/reports/%_timing_fast.txt: $(BANK)/%.odb $(call stamps,$(BANK_SETUP) flow/common/timing.tcl)
	$(BANK_ENV) STAGE=$* CORNER=fast CLOCK_TREE=$(if $(filter 7_% 8_% 9_%,$*),1,0) ROUTED=$(if $(filter 8_% 9_%,$*),1,0) \
	$(call run_pnr,flow/common/timing.tcl,$(BANK)/logs/$*_timing_fast.log)

$(BANK)/%.png: $(BANK)/%.def $(call stamps,$(FLOW_COMMON) flow/common/picture.tcl)
	RESULTS=$(BANK) STAGE=$* $(call run_view,flow/common/picture.tcl,$(BANK)/logs/$*_picture.log)

# VIEWS FOR THE TOP
# One corner a session, so that no view takes another corner's delays. Views
# of a routed stage are timed on extracted wires.
BANK_VIEW_ENV = $(BANK_ENV) STAGE=$(BANK_VIEW_STAGE) CLOCK_TREE=$(if $(filter 7_% 8_% 9_%,$(BANK_VIEW_STAGE)),1,0) \
	ROUTED=$(if $(filter 8_% 9_%,$(BANK_VIEW_STAGE)),1,0)

# The abstract's M6 supply straps are cut into one pin shape around each crossing
# of the top's M7 straps, which run every $(BANK_PIN_PITCH) um for each net (m7_pitch in
# flow/oregano_fdb/setup.tcl): VDD over multiples of the pitch from the
# partition's west edge, VSS halfway between. A static drop analysis that feeds
# a hardened block at the middle of each pin shape then draws the partition's
# current at the via sites where it enters, not along one line at its centre.
# The top's feed check (flow/oregano_fdb/bank_feed.tcl) fails unless every
# piece holds exactly one via site.
BANK_PIN_PITCH := 5.0
BANK_PIN_PHASES := VDD=0.0 VSS=2.5
BANK_ABSTRACT := $(BANK)/views/fdb_bank_abstract.lef

$(BANK_ABSTRACT): $(BANK)/$(BANK_VIEW_STAGE).odb $(call stamps,$(BANK_SETUP) flow/common/abstract.tcl)
	@mkdir -p $(@D)
	$(BANK_VIEW_ENV) VIEW=lef VIEW_FILE=$@ $(call run_pnr,flow/common/abstract.tcl,$(BANK)/logs/lef.log)

$(BANK_LEF): $(BANK_ABSTRACT) $(call stamps,flow/fdb_bank/supply_pins.py)
	python3 flow/fdb_bank/supply_pins.py $< $@ --layer M6 --pitch $(BANK_PIN_PITCH) \
		$(addprefix --net ,$(BANK_PIN_PHASES)) > $(BANK)/logs/supply_pins.log

$(BANK)/views/fdb_bank_%.lib: $(BANK)/$(BANK_VIEW_STAGE).odb $(call stamps,$(BANK_SETUP) flow/common/abstract.tcl)
	@mkdir -p $(@D)
	$(BANK_VIEW_ENV) VIEW=lib CORNER=$* $(call run_pnr,flow/common/abstract.tcl,$(BANK)/logs/lib_$*.log)

fdb_bank-lib: $(call bank_lib,slow) $(call bank_lib,typical) $(call bank_lib,fast)

# SIGN-OFF CHECKS
fdb_bank-validate:
	signoff validate signoff/fdb_bank.toml

fdb_bank-early: $(BANK)/6_place.def
	signoff run signoff/fdb_bank.toml --early $< --out $(BUILD)/signoff/fdb_bank.early

fdb_bank-signoff: $(BANK)/final.def $(BANK)/final.gds signoff/fdb_bank.feed.toml
	signoff run signoff/fdb_bank.toml --out $(BUILD)/signoff/fdb_bank -j $(THREADS)
