# FIXED LATENCIES ON A NETLIST
# The netlist is not a prerequisite, so that this check never starts the layout flow.
LATENCY_NETLIST ?= $(BUILD)/final/$(TOP).v
LATENCY_DIR     := $(BUILD)/latency

# Each entry is run:figure:limit. A run that prints no such figure fails.
LATENCY_FIGURES := persistent:ready_to_send_cycles:5 streams:pick_to_pick_cycles:1
LATENCY_RUNS    := $(sort $(foreach entry,$(LATENCY_FIGURES),$(firstword $(subst :, ,$(entry)))))

.PHONY: latency

latency: design.json $(BENCH_FILES) $(MODELS) $(GATE_CELLS)
	@test -f $(LATENCY_NETLIST) || { echo "FAIL no netlist $(LATENCY_NETLIST)"; exit 1; }
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	@# Fill, decap and tap cells have no pins; some 400,000 of them leave the routed netlist here.
	@sed -E '/^ +[A-Za-z0-9_]+ [^ ]+ \(\);$$/d' $(LATENCY_NETLIST) > $(LATENCY_DIR)/netlist.v
	@printf '%s\n' $(LATENCY_DIR)/netlist.v $(MODELS) -v $(GATE_CELLS) $(BENCH_FILES) > $(LATENCY_DIR)/files.f
	@for run in $(LATENCY_RUNS); do \
	    { $(call NETSIM_RUN,$(BENCH_TOP),$(LATENCY_DIR)/files.f) $(call NETSIM_START,$(TOP)) \
	        +test=$$run +period_ns=$(PERIOD_NS) > $(LATENCY_DIR)/$$run.log 2>&1; \
	      echo $$? > $(LATENCY_DIR)/$$run.status; } & \
	done; wait
	@failed=0; \
	for run in $(LATENCY_RUNS); do \
	    if [ "$$(cat $(LATENCY_DIR)/$$run.status)" = 0 ] && \
	       [ "$$(grep -v '^- ' $(LATENCY_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
	       ! grep -q 'BENCH FAIL' $(LATENCY_DIR)/$$run.log; then \
	        echo "PASS $$run"; \
	    else \
	        echo "FAIL $$run"; tail -5 $(LATENCY_DIR)/$$run.log; failed=1; \
	    fi; \
	done; \
	for entry in $(LATENCY_FIGURES); do \
	    run=$${entry%%:*}; name=$${entry#*:}; name=$${name%%:*}; limit=$${entry##*:}; \
	    value=$$(awk -v name=$$name '$$1 == "FIGURE" && $$2 == name { value = $$3 } END { print value }' $(LATENCY_DIR)/$$run.log); \
	    case "$$value" in \
	        ''|*[!0-9]*) echo "FAIL $$name not printed by $$run"; failed=1 ;; \
	        *) if [ "$$value" -le "$$limit" ]; then echo "FIGURE $$name $$value (limit $$limit)"; \
	           else echo "FAIL $$name $$value (limit $$limit)"; failed=1; fi ;; \
	    esac; \
	done; \
	exit $$failed
