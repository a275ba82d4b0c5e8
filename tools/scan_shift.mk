# Scan shift in the simulator, on the kit's cell and SRAM models without timing; scripts/scan_shift runs it

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SHIFT_MODELS = $(foreach size,256x64 256x32 256x48,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_SHIFT_THREADS ?= 4

.PHONY: scan-shift-run
scan-shift-run:
	@{ echo "--timescale 1ns/1ps"; echo "-nospecify"; \
	   for model in $(SCAN_SHIFT_MODELS); do echo "-v $$model"; done; \
	   echo $(SCAN_SHIFT_NETLIST); echo tb/scan_shift_tb.sv; } > $(SCAN_SHIFT_DIR)/files.f
	poppy sim -f $(SCAN_SHIFT_DIR)/files.f -f $(SCAN_SHIFT_DIR)/chains.f --top scan_shift_tb --seed 1 --threads $(SCAN_SHIFT_THREADS)
