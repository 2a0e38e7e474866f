# HAND-OFF PORTS
# Each level's LEF, Liberty views and netlist must name the same ports with
# the same directions, and the LEF must keep the frozen outline.
HANDOFF_PORTS = python3 checks/handoff_ports.py
BANK_OUTLINE := 270 138
TOP_OUTLINE := 720 600
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

.PHONY: check-handoff check-handoff-fdb_bank check-handoff-oregano_fdb check-selftest-handoff

check-handoff: check-handoff-fdb_bank check-handoff-oregano_fdb

check-handoff-fdb_bank: $(call handoff_views,fdb_bank)
	$(HANDOFF_PORTS) --level fdb_bank --size $(BANK_OUTLINE) --lef $(filter %.lef,$^) \
		--liberty $(filter %.lib,$^) --netlist $(filter %.v,$^)

check-handoff-oregano_fdb: $(call handoff_views,oregano_fdb)
	$(HANDOFF_PORTS) --level oregano_fdb --size $(TOP_OUTLINE) --lef $(filter %.lef,$^) \
		--liberty $(filter %.lib,$^) --netlist $(filter %.v,$^)

# SELF TEST
# Each case also prints the exit code, since a missing or unreadable view must
# end with 2 and a port or size difference with 1.
HANDOFF_PORT_CASES := tests/cases/handoff_ports

check-selftest-handoff:
	python3 checks/expect.py $(HANDOFF_PORT_CASES)/cases.json --logs $(SELFTEST)/handoff_ports -- sh -c \
		'$(HANDOFF_PORTS) --level fdb_bank --size $(BANK_OUTLINE) --lef {lef} --liberty {liberty} --netlist {netlist}; \
		status=$$?; echo "exit $$status"; exit $$status'
