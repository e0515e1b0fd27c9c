# Equivalence of the last netlist of the flow with the RTL

EQUIVALENCE_WORK ?= $(FLOW_WORK)/equivalence

.PHONY: equivalence

equivalence: flow-place
	bash tools/equivalence.sh $(FLOW_RESULTS)/3_place.odb $(FLOW_SYNTH)/hints $(EQUIVALENCE_WORK)
