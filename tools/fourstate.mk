# Four-state check in the simulator: from an unknown start, no output is unknown once the resets have
# acted. The Makefile includes this file.

# The include comes before the Makefile's first target, so we leave its default goal alone
fourstate_default_goal := $(.DEFAULT_GOAL)

FOURSTATE_DIR ?= $(RESULTS)/fourstate
FOURSTATE_SEEDS ?= 1 2 3
FOURSTATE_THREADS ?= 3
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_MODELS = $(foreach size,256x64 256x32 256x48,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: fourstate
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@{ echo "--timescale 1ns/1ps"; echo "-nospecify"; \
	   for model in $(FOURSTATE_MODELS); do echo "-v $$model"; done; \
	   for file in $(RTL_FILES) tb/fourstate_tb.sv; do echo $$file; done; } > $(FOURSTATE_DIR)/files.f
	@for seed in $(FOURSTATE_SEEDS); do \
	    log=$(FOURSTATE_DIR)/seed$$seed.log; \
	    poppy sim -f $(FOURSTATE_DIR)/files.f --top fourstate_tb --seed $$seed --threads $(FOURSTATE_THREADS) > $$log 2>&1; \
	    status=$$?; \
	    tail -1 $$log; \
	    if [ $$status -ne 0 ] || ! tail -1 $$log | grep -q "^FOURSTATE PASS"; then \
	        grep -m 20 "FOURSTATE FAIL\|rror" $$log; echo "fourstate: seed $$seed failed, see $$log"; exit 1; \
	    fi; \
	done

.DEFAULT_GOAL := $(fourstate_default_goal)
