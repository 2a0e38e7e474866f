# Command lines of the project's own checks
# check_sim           four-state RTL simulation: sources, cell model libraries, top module
# check_netlist_sim   netlist simulation with SDF delays and no timing checks: sources, libraries, top module
# check_layout        layout check of one DEF: script, with CHECK_DEF and the rest set by the caller

check_sim = $(SIM) sim $(1) $(addprefix -v ,$(2)) --top $(3) -nospecify --threads 2 --build-threads 2

check_netlist_sim = $(SIM) sim $(1) $(addprefix -v ,$(2)) --top $(3) -notimingchecks --threads 2 --build-threads 2

# The self-tests run this as a bare argument list, so it must not start with
# a variable assignment.
check_layout = $(PNR) -exit -no_init -no_splash -threads 2 $(1)
