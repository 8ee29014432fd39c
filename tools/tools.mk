THREADS ?= 8

SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -E "FLOW-04[0-6]"
LAYOUT = THREADS=$(THREADS) FLOW_HOOKS=tools/hooks laypnr -exit
SIMULATE = poppy sim
EQUIVALENCE = tools/equiv.sh

SYNTH_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib.gz) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib.gz)

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# The layout tool opens every file that it writes with a comment naming
# itself. Released views drop that line.
VIEW_HEADER_STRIP = sed -e '1{/generated-by: laypnr /d}'

# PROJECT CHECKS
# $(call SIMULATION,TOP,SOURCES) runs a testbench in four states and exits 0
# only on a clean finish. tools/gate_sim.sh runs one on a netlist with the
# kit's cell models, and cuts out activity windows for power.
SIMULATION = $(SIMULATE) $(2) --top $(1)
GATE_SIMULATION = tools/gate_sim.sh
