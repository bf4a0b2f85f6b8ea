# Tool commands of the build: synthesis, layout and equivalence

THREADS ?= 4

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# Synthesis at the slow corner; DESIGN_TOP, DESIGN_FILES, SDC_FILE, NETLIST,
# REPORT_DIR, STAGE_DIR and ACTIVITY (a VCD of the ports) come from the
# environment.
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl

# One layout stage script; FLOW_BUILD_DIR, DESIGN_TOP, SDC_FILE and NETLIST
# come from the environment.
RUN_LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# Equivalence of a netlist with the RTL: tools/equivalence.sh WORK_DIR NETLIST
PROVE_EQUIVALENT = tools/equivalence.sh

# Equivalence of two netlists, gate to gate:
# tools/equivalence_netlists.sh WORK_DIR GOLDEN CANDIDATE; exit 1 means a
# difference was found, 2 no answer.
PROVE_NETLISTS_EQUIVALENT = tools/equivalence_netlists.sh
NOT_EQUIVALENT_STATUS := 1

TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIVALENCE_TOOL) --version; poppy --version; openroad -version

# Bench test on a netlist with the delays and timing checks of an SDF:
# tools/gate_sdf.sh run WORK_DIR NETLIST SDF ARRIVALS min|max TEST [PLUSARGS...],
# and its probe of two cells with known delays and violations
SIMULATE_GATES_SDF = tools/gate_sdf.sh run
PROBE_GATES_SDF = tools/gate_sdf.sh probe
# The same with the cell models' notifiers active, so that a violation leaves
# its flop or SRAM word unknown
SIMULATE_GATES_SDF_X = tools/gate_sdf.sh run-x
PROBE_GATES_SDF_X = tools/gate_sdf.sh probe-x
