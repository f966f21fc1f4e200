include tools/tools.mk

TOP     := thirsk_mcs
BUILD   := build
CONFIG  := signoff/$(TOP).toml
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
MODELS  := models/fakeregfile_64x64.v models/fakeregfile_128x64.v

.DELETE_ON_ERROR:

comma := ,
empty :=
space := $(empty) $(empty)
.PHONY: all synth floorplan place check-place check-floorplan equivalence early test model signoff clean FORCE \
        cts route eco finish views checks

all: place

# DESIGN FILES
json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
RTL         := $(call json," ".join(d["files"]))
BENCH_TOP   := $(call json,d["bench"]["top"])
BENCH_FILES := $(call json," ".join(d["bench"]["files"]))
BENCH_INC   := $(call json," ".join("-I" + i for i in d["bench"]["inc"]))
PERIOD_NS   := $(call json,d["clocks"][0]["period_ns"])
RUNS        := $(call json,"|".join(d["bench"]["plusargs"]))

# CONTENT STAMPS
# A stage reruns only when the content of its inputs or its command changes, never on dates alone.
# The command text holds the tool settings of tools/tools.mk that a stage uses, so the include
# itself is no input.
# $(call stamp,INPUT FILES,COMMAND TEXT)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# SYNTHESIS
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
SYNTH_INPUTS  := design.json $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT)

$(BUILD)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_RUN) $(shell $(SYNTH_VERSION)))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	$(SYNTH_RUN) $(BUILD)/synth $(TOP) $(FUNC_SDC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(BUILD)/synth/synth.log
	@cat $(BUILD)/synth/vt.txt

synth: $(SYNTH_NETLIST)

# FLOORPLAN
FLOORPLAN_DB      := $(BUILD)/floorplan/$(TOP).odb
FLOORPLAN_INPUTS   = $(SYNTH_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) flow/floorplan.tcl flow/scenes.tcl

$(BUILD)/floorplan/inputs.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR) flow/floorplan.tcl)

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	BUILD=$(BUILD) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) THREADS=$(PNR_THREADS) $(PNR) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl

floorplan: $(FLOORPLAN_DB)

# PLACEMENT (scan swap, global placement, scan stitch)
PLACE_DB      := $(BUILD)/place/$(TOP).odb
PLACE_DEF     := $(BUILD)/place/$(TOP).def
PLACE_NETLIST := $(BUILD)/place/$(TOP).v
PLACE_INPUTS   = $(FLOORPLAN_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/place.tcl flow/scan.tcl flow/scenes.tcl

$(BUILD)/place/inputs.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PNR) flow/place.tcl)

$(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(BUILD)/place/inputs.sha
	BUILD=$(BUILD) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) THREADS=$(PNR_THREADS) $(PNR) -log $(BUILD)/place/place.log flow/place.tcl

# The placed design must leave no endpoint unconstrained, no constraint that matches nothing,
# no macro off its legal sites and no cell without both supplies.
CHECK_PLACE_INPUTS = $(PLACE_DEF) $(FUNC_SDC) $(SHIFT_SDC) scripts/check_place.tcl

$(BUILD)/place/check.sha: $(CHECK_PLACE_INPUTS) FORCE
	$(call stamp,$(CHECK_PLACE_INPUTS),$(PNR))

$(BUILD)/place/check.log: $(BUILD)/place/check.sha
	DEF=$(PLACE_DEF) SDC=$(FUNC_SDC) MODE=func $(PNR) scripts/check_place.tcl > $@.func 2>&1 \
	    || { grep -E '^FAIL|Error' $@.func; exit 1; }
	DEF=$(PLACE_DEF) SDC=$(SHIFT_SDC) MODE=shift $(PNR) scripts/check_place.tcl > $@.shift 2>&1 \
	    || { grep -E '^FAIL|Error' $@.shift; exit 1; }
	@cat $@.func $@.shift > $@
	@grep -h 'failures$$' $@

check-place: $(BUILD)/place/check.log

place: $(PLACE_DEF) check-place

check-floorplan: $(PLACE_DEF)
	BUILD=$(BUILD) DEF=$(PLACE_DEF) $(PNR) scripts/check_floorplan.tcl

# EARLY SIGN-OFF on the placed design
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff/early

# BACK END
# Every back-end stage runs at one fixed thread count, so that a rerun repeats its result.
BACKEND_THREADS := 8
BACKEND_ENV      = BUILD=$(BUILD) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) THREADS=$(BACKEND_THREADS)
BACKEND_COMMON   = $(FUNC_SDC) $(SHIFT_SDC) flow/scenes.tcl

# CLOCK TREES (port buffers, trees, setup and hold repair)
CTS_DEF    := $(BUILD)/cts/$(TOP).def
CTS_INPUTS  = $(PLACE_DEF) flow/cts.tcl $(BACKEND_COMMON)

$(BUILD)/cts/inputs.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(PNR) flow/cts.tcl $(BACKEND_THREADS))

$(CTS_DEF) $(BUILD)/cts/$(TOP).odb &: $(BUILD)/cts/inputs.sha
	$(BACKEND_ENV) $(PNR) -log $(BUILD)/cts/cts.log flow/cts.tcl

cts: $(CTS_DEF)

# ROUTING (global route, repair, detailed route, fill)
ROUTE_DEF    := $(BUILD)/route/$(TOP).def
ROUTE_INPUTS  = $(CTS_DEF) flow/route.tcl $(BACKEND_COMMON)

$(BUILD)/route/inputs.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(PNR) flow/route.tcl $(BACKEND_THREADS))

$(ROUTE_DEF) $(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP)_ss.spef &: $(BUILD)/route/inputs.sha
	$(BACKEND_ENV) $(PNR) -log $(BUILD)/route/route.log flow/route.tcl

route: $(ROUTE_DEF)

# ECO on the routed database
ECO_DEF    := $(BUILD)/eco/$(TOP).def
ECO_INPUTS  = $(ROUTE_DEF) $(BUILD)/route/$(TOP)_ss.spef flow/eco.tcl $(BACKEND_COMMON)

$(BUILD)/eco/inputs.sha: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(PNR) flow/eco.tcl $(BACKEND_THREADS))

$(ECO_DEF) $(BUILD)/eco/$(TOP).odb &: $(BUILD)/eco/inputs.sha
	$(BACKEND_ENV) $(PNR) -log $(BUILD)/eco/eco.log flow/eco.tcl

eco: $(ECO_DEF)

# FINISH (checks, netlist, SDC, parasitics, GDS)
FINAL_DIR     := $(BUILD)/final
FINAL_DEF     := $(FINAL_DIR)/$(TOP).def
FINAL_GDS     := $(FINAL_DIR)/$(TOP).gds
FINISH_INPUTS  = $(ECO_DEF) flow/finish.tcl scripts/merge_gds.py $(BACKEND_COMMON)

$(FINAL_DIR)/inputs.sha: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS),$(PNR) flow/finish.tcl $(BACKEND_THREADS))

$(FINAL_DEF) $(FINAL_GDS) $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP)_ss.spef &: $(FINAL_DIR)/inputs.sha
	$(BACKEND_ENV) $(PNR) -log $(FINAL_DIR)/finish.log flow/finish.tcl

finish: $(FINAL_DEF) $(FINAL_GDS)

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own.
VIEWS        := $(FINAL_DIR)/views/$(TOP)_ss.lib $(FINAL_DIR)/views/$(TOP)_ff.lib $(FINAL_DIR)/views/$(TOP).lef
VIEWS_INPUTS  = $(FINAL_DEF) $(FINAL_DIR)/$(TOP)_ss.spef flow/views.tcl $(BACKEND_COMMON)

$(FINAL_DIR)/views/inputs.sha: $(VIEWS_INPUTS) FORCE
	$(call stamp,$(VIEWS_INPUTS),$(PNR) flow/views.tcl $(BACKEND_THREADS))

$(VIEWS) &: $(FINAL_DIR)/views/inputs.sha
	CORNERS=ss $(BACKEND_ENV) $(PNR) -log $(FINAL_DIR)/views/views_ss.log flow/views.tcl
	CORNERS=ff $(BACKEND_ENV) $(PNR) -log $(FINAL_DIR)/views/views_ff.log flow/views.tcl

views: $(VIEWS)

# OWN CHECKS on the final layout
# Each prints FIGURE lines; every check runs, and any failure fails the target.
CHECK_DIR := $(BUILD)/checks

checks: $(FINAL_DEF) $(FINAL_DIR)/$(TOP)_ss.spef
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for check in clocks gray_skew hold_buffers; do \
	    STAGE=final $(BACKEND_ENV) $(PNR) scripts/check_$$check.tcl > $(CHECK_DIR)/$$check.log 2>&1 || failed=1; \
	    grep -E '^(FIGURE|FAIL)' $(CHECK_DIR)/$$check.log || { echo "FAIL check_$$check printed no figure"; failed=1; }; \
	done; \
	python3 scripts/check_slvt.py $(FINAL_DEF) > $(CHECK_DIR)/slvt.log 2>&1 || failed=1; \
	grep -E '^(FIGURE|FAIL)' $(CHECK_DIR)/slvt.log || failed=1; \
	python3 scripts/check_utilization.py $(FINAL_DEF) > $(CHECK_DIR)/utilization.log 2>&1 || failed=1; \
	grep -E '^(FIGURE|FAIL)' $(CHECK_DIR)/utilization.log || failed=1; \
	exit $$failed

# The back-end stages take their thread count from here, not from the front end's.
$(BUILD)/cts/inputs.sha $(CTS_DEF) $(BUILD)/route/inputs.sha $(ROUTE_DEF) $(BUILD)/eco/inputs.sha $(ECO_DEF) \
$(FINAL_DIR)/inputs.sha $(FINAL_DEF) $(FINAL_DIR)/views/inputs.sha $(VIEWS) checks: private PNR_THREADS := $(BACKEND_THREADS)

# EQUIVALENCE of the placed netlist with the RTL, in functional mode
EQ_DIR := $(BUILD)/eq

$(EQ_DIR)/in/ref.v: $(SYNTH_NETLIST) $(PLACE_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQUIV_REF) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $@ $(RTL)
	touch $@.boxes
	$(EQUIV_STRIP) $(PLACE_NETLIST) > $(EQ_DIR)/in/$(TOP).v
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(EQUIV_LIBS)),'$(lib)'))|" $(EQUIV_JOB) > $(EQ_DIR)/job.yaml

equivalence: $(EQ_DIR)/in/ref.v
	cd -P $(EQ_DIR) && $(EQUIV) --config job.yaml

# TESTBENCH
TEST_DIR := $(BUILD)/test

# The RTL instantiates a few kit cells by hand (clock gate, reset flops, clock mux).
KIT_CELL_MODELS := $(foreach group,AO INVBUF SEQ SIMPLE OA,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))

$(TEST_DIR)/V$(BENCH_TOP): design.json $(RTL) $(MODELS) $(BENCH_FILES)
	@test -n "$(BENCH_FILES)" || { echo "design.json names no testbench files"; exit 1; }
	@mkdir -p $(TEST_DIR)
	$(SIM) $(SIM_FLAGS) --top-module $(BENCH_TOP) -Mdir $(TEST_DIR) -o V$(BENCH_TOP) \
	    $(BENCH_INC) $(RTL) $(MODELS) $(addprefix -v ,$(KIT_CELL_MODELS)) $(BENCH_FILES) > $(TEST_DIR).log 2>&1 || { tail -40 $(TEST_DIR).log; exit 1; }

test: $(TEST_DIR)/V$(BENCH_TOP)
	@failed=0; runs='$(RUNS)'; IFS='|'; for run in $$runs; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	    unset IFS; $(TEST_DIR)/V$(BENCH_TOP) $(SIM_RUN_FLAGS) $$run +period_ns=$(PERIOD_NS) > $(TEST_DIR)/$$name.log 2>&1; \
	    if [ "$$(grep -v '^- ' $(TEST_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TEST_DIR)/$$name.log; then \
	        echo "PASS $$name"; else echo "FAIL $$name"; tail -5 $(TEST_DIR)/$$name.log; failed=1; fi; \
	    IFS='|'; done; exit $$failed

# PROTOCOL MODELS
-include model/murphi/model.mk

# GATE-LEVEL CELL MODELS
# The kit has models of its RVT cells only. LVT and SLVT cells have the same functions, so their
# models are RVT copies under the other names.
GATE_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODELS := $(foreach group,AO INVBUF SEQ SIMPLE OA,$(wildcard $(GATE_KIT)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
               $(wildcard $(GATE_KIT)/empty.v)
GATE_CELLS  := $(BUILD)/cells/asap7_cells.v

$(GATE_CELLS): $(GATE_MODELS)
	@test "$(words $(GATE_MODELS))" = 6 || { echo "FAIL ASAP7 cell models missing under $(GATE_KIT)"; exit 1; }
	@mkdir -p $(@D)
	cat $(GATE_MODELS) > $@
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(GATE_MODELS) >> $@
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(GATE_MODELS) >> $@

# OWN SIMULATIONS: scan shift through every chain, control outputs after reset, fixed latencies
include scripts/scan_shift.mk
include tb/fourstate/fourstate.mk
include tb/latency/latency.mk

# SIGN-OFF
# Every own check and the sign-off run, whatever fails on the way
signoff: finish views
	@failed=0; \
	for target in checks scan-shift fourstate fourstate-netlist latency; do $(MAKE) --no-print-directory $$target || failed=1; done; \
	signoff run $(CONFIG) || failed=1; \
	exit $$failed

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco \
	    $(FINAL_DIR) $(CHECK_DIR) $(BUILD)/eq $(BUILD)/test $(BUILD)/signoff

FORCE:
