THREADS ?= 8

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_REF = gatesyn ref --threads $(THREADS)
# the same synthesis with each unit kept as a module, for the size table only
SYNTH_UNITS_SCRIPT = tools/synth_units.tcl
# the difference of a metal-only change, on the spare kinds alone
SYNTH_DELTA_SCRIPT = tools/synth_delta.tcl

# place and route, timing checks on a layout
PNR = laypnr -no_splash -exit -threads $(THREADS)
# the router's own line on overflow, which the route stage prints
PNR_ROUTE_NOTE = GRT-9010

# simulation
SIM = poppy sim

# equivalence
EQUIV = eqcheck
EQUIV_JOB = tools/eqcheck/job.yaml.in
EQUIV_STRIP = python3 tools/eqcheck/strip_ports.py

# the four tools come with the machine, no package provides them
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck signoff; do \
		command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done

include tools/eqcheck/sequential.mk
