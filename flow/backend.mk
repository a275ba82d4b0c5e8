# Loimaa-ICS back end: clock tree, routing, final views, GDS and their checks.
# Included from the Makefile after its placement rules.

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BACKEND_LIBRARY = $(FLOW_LIBRARY) $(SDC_FILES)

# The SRAMs' layouts hold a few empty cells of their own
SRAM_EMPTY_CELLS = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: cts route final gds clock-report scan-shift scan-shift-broken picture-route backend

$(RESULTS)/4_cts.stamp: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/strip.tcl $(BACKEND_LIBRARY),$(ROUTER_VERSION))

$(RESULTS)/4_cts.odb: $(RESULTS)/4_cts.stamp
	$(ROUTER) flow/cts.tcl > $(RESULTS)/4_cts.log 2>&1 || { tail -20 $(RESULTS)/4_cts.log; exit 1; }
	@grep "^Clock:" $(RESULTS)/4_cts.log

# Revision B's routed database is its ECO on the base's; the base is routed
# from its own tree.
ifneq ($(ECO_BASE),)
$(RESULTS)/5_route.stamp: $(ECO_BASE)/6_final.odb FORCE
	$(call stamp,$< flow/eco.tcl $(BACKEND_LIBRARY),$(ROUTER_VERSION))

$(RESULTS)/5_route.odb: $(RESULTS)/5_route.stamp
	BASE_DIR=$(ECO_BASE) $(ROUTER) flow/eco.tcl > $(RESULTS)/5_route.log 2>&1 || { tail -20 $(RESULTS)/5_route.log; exit 1; }
	@grep "^Moved share" $(RESULTS)/5_route.log
else
$(RESULTS)/5_route.stamp: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/strip.tcl $(BACKEND_LIBRARY),$(ROUTER_VERSION))

$(RESULTS)/5_route.odb: $(RESULTS)/5_route.stamp
	$(ROUTER) flow/route.tcl > $(RESULTS)/5_route.log 2>&1 || { tail -20 $(RESULTS)/5_route.log; exit 1; }
endif

$(RESULTS)/6_final.stamp: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$< flow/finish.tcl $(BACKEND_LIBRARY),$(ROUTER_VERSION))

$(RESULTS)/6_final.def: $(RESULTS)/6_final.stamp
	$(ROUTER) flow/finish.tcl > $(RESULTS)/6_final.log 2>&1 || { tail -20 $(RESULTS)/6_final.log; exit 1; }

# GDS
# A run-time copy of the kit's KLayout technology names our LEFs by their full
# paths, since KLayout counts relative ones from the DEF's folder.
$(RESULTS)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	sed -e 's,<lef-files>.*</lef-files>,$(foreach lef,$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef),<lef-files>$(lef)</lef-files>),' \
	    -e 's,<map-file>.*</map-file>,<map-file>$(PLATFORM_DIR)/sg13g2.map</map-file>,' $< > $@

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(RESULTS)/klayout.lyt scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --tech $(RESULTS)/klayout.lyt --def $< --top $(DESIGN) --out $@ \
	    --allow-empty '$(SRAM_EMPTY_CELLS)' \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds) > $(RESULTS)/6_final_gds.log 2>&1 \
	|| { tail -20 $(RESULTS)/6_final_gds.log; exit 1; }

cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.def
gds: $(RESULTS)/6_final.gds
backend: gds

# Checks
clock-report: $(RESULTS)/5_route.odb
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    STAGE=5_route SDC_FILE=$$sdc $(ROUTER) scripts/clock_report.tcl > $(RESULTS)/clock_report.log 2>&1 \
	    || { tail -20 $(RESULTS)/clock_report.log; exit 1; }; \
	    grep "^Clock report" $(RESULTS)/clock_report.log; \
	done

scan-shift: $(RESULTS)/6_final.def
	scripts/scan_shift --netlist $(RESULTS)/6_final.v --work $(RESULTS)/scan_shift

scan-shift-broken: $(RESULTS)/6_final.def
	! scripts/scan_shift --netlist $(RESULTS)/6_final.v --work $(RESULTS)/scan_shift_broken --break-chain 3

picture-route:
	@mkdir -p $(PICTURE_LOGS)
	$(PYTHON_EXE) scripts/picture_route.py --gds $(RESULTS)/6_final.gds --def $(RESULTS)/6_final.def \
	    --title "$(DESIGN) routed" --layers-out runs/$(DESIGN)_route.png --detail-out runs/$(DESIGN)_route_detail.png \
	    > $(PICTURE_LOGS)/route.log 2>&1 || { tail -5 $(PICTURE_LOGS)/route.log; exit 1; }
	@tail -2 $(PICTURE_LOGS)/route.log
