# SYNTHESIS
SYNTH          = gatesyn
SYNTH_THREADS  = 3
SYNTH_SCRIPT   = tools/synth.tcl
# words: output folder, top, constraints, RTL files
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION  = $(SYNTH) --version

# PLACE AND ROUTE
PNR_THREADS    = 3
PNR            = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_VERSION    = laypnr -version

# SIMULATION
SIM            = verilator
# The bench's main initial block becomes one C++ coroutine of some 170,000 lines, which the
# compiler takes about 14 minutes to optimize and about one minute to compile as it is. The
# model is built without optimization, and its twelve runs take 74 s instead of 13 s. Three
# build jobs match the three cores of the function lane in CI.
SIM_FLAGS      = --binary --timing -j 3 -MAKEFLAGS OPT_FAST=-O0 --output-split-cfuncs 1000 --output-groups 8 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique
SIM_RUN_FLAGS  = +verilator+rand+reset+2
SIM_VERSION    = verilator --version

# EQUIVALENCE
EQUIV          = eqcheck
EQUIV_THREADS  = 3
EQUIV_JOB      = tools/eqcheck.yaml
EQUIV_REF      = $(SYNTH) ref --threads $(EQUIV_THREADS)
EQUIV_VERSION  = eqcheck --version

# LIBRARIES FOR EQUIVALENCE (slow corner, every threshold voltage, macros last)
ASAP7_NLDM     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                 $(ASAP7_NLDM)/fakeregfile_64x64.lib $(ASAP7_NLDM)/fakeregfile_128x64.lib
EQUIV_BOXES    = fakeregfile_64x64 fakeregfile_128x64

# The reference has no scan_out, so the netlist's copy loses it as a port and keeps it as a wire.
EQUIV_STRIP    = perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput\s*\[31:0\]\s*scan_out\s*;/wire [31:0] scan_out;/'

# FOUR-STATE SIMULATION
# words: top module, file list
FOURSTATE_SIM     = poppy sim
FOURSTATE_THREADS = 3
FOURSTATE_SEED    = 1
FOURSTATE_FLAGS   = --timescale 1ns/1ps --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) --seed $(FOURSTATE_SEED)
FOURSTATE_RUN     = $(FOURSTATE_SIM) $(FOURSTATE_FLAGS) --top $(1) -f $(2)
FOURSTATE_VERSION = poppy --version

# Gate-level runs take the kit's cell models without their specify blocks.
NETSIM_RUN        = $(FOURSTATE_SIM) $(FOURSTATE_FLAGS) -nospecify --top $(1) -f $(2)
# A netlist's registers start from random values instead of X, as behind a real power-up.
NETSIM_START      = --two-state=random:$(FOURSTATE_SEED) --two-state-module $(1)
