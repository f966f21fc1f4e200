# SCAN SHIFT SIMULATION
# The netlist is not a prerequisite, so that this check never starts the layout flow.
NETLIST      ?= $(BUILD)/final/$(TOP).v
SCAN_DIR     := $(BUILD)/own_scan

.PHONY: scan-shift

scan-shift: scripts/scan_shift.py tb/scan/scan_shift_tb.sv $(MODELS)
	python3 scripts/scan_shift.py $(NETLIST) --models $(MODELS) --build $(SCAN_DIR) \
	    --run '$(call NETSIM_RUN,scan_shift_tb,@FILES@)'
