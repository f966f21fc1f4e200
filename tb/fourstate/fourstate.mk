# FOUR-STATE CHECK AFTER RESET
FOURSTATE_DIR   := $(BUILD)/own_fourstate
FOURSTATE_BENCH := tb/fourstate/fourstate_tb.sv

# A file named in FOURSTATE_OVERRIDE replaces the RTL file of the same name.
FOURSTATE_OVERRIDE ?=
FOURSTATE_RTL = $(foreach file,$(RTL),$(or $(filter %/$(notdir $(file)),$(FOURSTATE_OVERRIDE)),$(file)))

.PHONY: fourstate

fourstate: design.json $(RTL) $(MODELS) $(FOURSTATE_BENCH) $(FOURSTATE_OVERRIDE)
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(FOURSTATE_RTL) $(MODELS) $(addprefix -v ,$(KIT_CELL_MODELS)) $(FOURSTATE_BENCH) > $(FOURSTATE_DIR)/files.f
	@$(call FOURSTATE_RUN,fourstate_tb,$(FOURSTATE_DIR)/files.f) > $(FOURSTATE_DIR)/fourstate.log 2>&1; status=$$?; \
	grep -E '^(FOURSTATE|FAIL)' $(FOURSTATE_DIR)/fourstate.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'FOURSTATE PASS' $(FOURSTATE_DIR)/fourstate.log; then \
	    echo "FAIL four-state run (exit $$status), see $(FOURSTATE_DIR)/fourstate.log"; grep -vE '^(FOURSTATE|FAIL)' $(FOURSTATE_DIR)/fourstate.log | tail -20; exit 1; fi

# The same check on a netlist, from X in every register that has no reset
FOURSTATE_NETLIST ?= $(BUILD)/final/$(TOP).v

.PHONY: fourstate-netlist

fourstate-netlist: $(MODELS) $(FOURSTATE_BENCH) $(GATE_CELLS)
	@test -f $(FOURSTATE_NETLIST) || { echo "FAIL no netlist $(FOURSTATE_NETLIST)"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)/netlist
	@sed -E '/^ +[A-Za-z0-9_]+ [^ ]+ \(\);$$/d' $(FOURSTATE_NETLIST) > $(FOURSTATE_DIR)/netlist/netlist.v
	@printf '%s\n' $(FOURSTATE_DIR)/netlist/netlist.v $(MODELS) -v $(GATE_CELLS) $(FOURSTATE_BENCH) > $(FOURSTATE_DIR)/netlist/files.f
	@$(call NETSIM_RUN,fourstate_tb,$(FOURSTATE_DIR)/netlist/files.f) > $(FOURSTATE_DIR)/netlist/fourstate.log 2>&1; status=$$?; \
	grep -E '^(FOURSTATE|FAIL)' $(FOURSTATE_DIR)/netlist/fourstate.log | head -40; \
	if [ $$status -ne 0 ] || ! grep -qx 'FOURSTATE PASS' $(FOURSTATE_DIR)/netlist/fourstate.log; then \
	    echo "FAIL four-state run of $(FOURSTATE_NETLIST) (exit $$status)"; exit 1; fi
