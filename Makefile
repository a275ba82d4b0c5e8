# Loimaa-ICS build: synthesis, floorplan, placement and their checks.
# Each stage reruns only when the content of its inputs changes.

include tools/tools.mk
include tools/fourstate.mk

DESIGN = loimaa
DENSE_TAPS ?= $(shell sed -n 's/.*parameter int DENSE_TAPS = \([0-9]*\).*/\1/p' rtl/loimaa.sv)
RESULTS ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
FUNC_SDC = constraints/loimaa_func.sdc
SHIFT_SDC = constraints/loimaa_shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) constraints/loimaa_common.sdc
FLOW_LIBRARY = flow/setup.tcl flow/scan.tcl

export RESULTS_DIR = $(RESULTS)
export FLOW_THREADS
export SDC_FILE = $(FUNC_SDC)

# Content stamps
# A stamp holds the hash of its stage's inputs and settings, and is rewritten
# only when that hash changes, so make reruns a stage by content, not dates.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan place ci-flow check-floorplan picture early equivalence cell-count clean FORCE
all: place

$(RESULTS)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES),$(DENSE_TAPS) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.stamp
	SYNTH_DIR=$(RESULTS) SYNTH_THREADS=$(SYNTH_THREADS) DENSE_TAPS=$(DENSE_TAPS) \
	RTL_FILES="$(RTL_FILES)" SRAM_MACROS="$(SRAM_MACROS)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	$(SYNTH) > $(RESULTS)/1_synth.log 2>&1 || { tail -20 $(RESULTS)/1_synth.log; exit 1; }
	@grep "FLOW-040" $(RESULTS)/1_synth.log

$(RESULTS)/2_floorplan.stamp: $(RESULTS)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/pdn.tcl $(FLOW_LIBRARY) $(SDC_FILES),$(ROUTER_VERSION))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_floorplan.stamp
	NETLIST=$(RESULTS)/1_synth.v $(ROUTER) flow/floorplan.tcl > $(RESULTS)/2_floorplan.log 2>&1 \
	|| { tail -20 $(RESULTS)/2_floorplan.log; exit 1; }

$(RESULTS)/3_place.stamp: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_LIBRARY) $(SDC_FILES),$(ROUTER_VERSION))

$(RESULTS)/3_place.odb: $(RESULTS)/3_place.stamp
	$(ROUTER) flow/place.tcl > $(RESULTS)/3_place.log 2>&1 || { tail -20 $(RESULTS)/3_place.log; exit 1; }
	@grep -A1 "^Design area" $(RESULTS)/3_place.log

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

include flow/release.mk
include flow/backend.mk
include flow/views.mk
include flow/eco.mk

# Checks
check-floorplan: $(RESULTS)/3_place.odb
	DEF_FILE=$(RESULTS)/3_place.def $(VIEWER) scripts/check_floorplan.tcl

# Revision B against the routed base: its floorplan, and its final netlist
# with scan. Neither rule builds the layouts they read.
REVB_RESULTS ?= build/$(DESIGN)_revb
BASE_RESULTS ?= build/$(DESIGN)
.PHONY: check-floorplan-revb equivalence-revb
check-floorplan-revb:
	REVISION=b DEF_FILE=$(REVB_RESULTS)/6_final.def BASE_DEF_FILE=$(BASE_RESULTS)/6_final.def \
	$(VIEWER) scripts/check_floorplan.tcl

equivalence-revb:
	SRAM_MACROS="$(SRAM_MACROS)" EQ_THREADS=$(EQ_THREADS) \
	$(EQUIVALENCE_NETLISTS) $(REVB_RESULTS)/equivalence_base $(BASE_RESULTS)/6_final.v $(REVB_RESULTS)/6_final.v

ci-flow: $(RESULTS)/3_place.odb
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    SDC_FILE=$$sdc $(ROUTER) scripts/check_flow.tcl > $(RESULTS)/check_flow.log 2>&1 \
	    || { grep "FAIL\|Error" $(RESULTS)/check_flow.log; exit 1; }; \
	    tail -1 $(RESULTS)/check_flow.log; \
	done

# Pictures
# They draw whatever build RESULTS holds and never start a stage, so a missing
# DEF or GDS stops them instead of rebuilding the block.
PICTURE_LOGS = build/pictures/$(DESIGN)
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
# Revision B has no placement step of its own: draw its routed DEF
PLACE_DEF ?= $(RESULTS)/3_place.def
PICTURE_PLACE = $(PYTHON_EXE) scripts/picture_place.py --def $(PLACE_DEF) \
    $(addprefix --lef ,$(PICTURE_LEFS)) --title "$(DESIGN) placement"

.PHONY: pictures
pictures: picture picture-route

picture:
	@mkdir -p $(PICTURE_LOGS)
	$(PICTURE_PLACE) --out runs/$(DESIGN)_place.png > $(PICTURE_LOGS)/place.log 2>&1 \
	|| { tail -5 $(PICTURE_LOGS)/place.log; exit 1; }
	$(PICTURE_PLACE) --out runs/$(DESIGN)_overview.png --width 640 --text-scale 1.5 --compact \
	    > $(PICTURE_LOGS)/overview.log 2>&1 || { tail -5 $(PICTURE_LOGS)/overview.log; exit 1; }
	@tail -1 $(PICTURE_LOGS)/place.log

# Equivalence of the placed netlist, scan stitched and held off, against the RTL
equivalence: $(RESULTS)/3_place.odb
	NETLIST_OUT=$(RESULTS)/3_place_equivalence.v $(ROUTER) scripts/export_netlist.tcl > $(RESULTS)/export_netlist.log 2>&1
	SRAM_MACROS="$(SRAM_MACROS)" DENSE_TAPS=$(DENSE_TAPS) EQ_THREADS=$(EQ_THREADS) \
	$(EQUIVALENCE) $(RESULTS)/equivalence $(RESULTS)/3_place_equivalence.v $(RESULTS)/1_synth_stages $(RTL_FILES)

early: $(RESULTS)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def

# Cells by unit at each tap count, without synthesis buffers
COUNT_TAPS = 6 8 9 10
# The planned size at six taps, from the multipliers and registers of the
# specification's Sizes section; the statement's 32,000 was an estimate
CELL_TARGET = 50600
COUNT_UNITS = sync_reset reg_port reg_file canceller delay_line farrow delay_tracker correlator sample_control
cell-count:
	for taps in $(COUNT_TAPS); do \
	    mkdir -p $(RESULTS)/count_$$taps; \
	    SYNTH_DIR=$(RESULTS)/count_$$taps SYNTH_THREADS=$(SYNTH_THREADS) DENSE_TAPS=$$taps KEEP_UNITS="$(COUNT_UNITS)" \
	    RTL_FILES="$(RTL_FILES)" SRAM_MACROS="$(SRAM_MACROS)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    $(SYNTH) > $(RESULTS)/count_$$taps/1_synth.log 2>&1 || exit 1; \
	    echo "DENSE_TAPS = $$taps"; \
	    scripts/cell_count $(RESULTS)/count_$$taps/1_synth.v || exit 1; \
	done
	scripts/cell_count $(RESULTS)/count_$(DENSE_TAPS)/1_synth.v --target $(CELL_TARGET) > $(RESULTS)/cell_count.txt \
	    || { tail -1 $(RESULTS)/cell_count.txt; exit 1; }
	tail -1 $(RESULTS)/cell_count.txt

# Power by unit and kind from a level's sign-off run and its routed netlist
POWER_RUN ?= build/signoff/$(DESIGN)
.PHONY: power-breakdown
power-breakdown:
	scripts/power_breakdown --run $(POWER_RUN) --netlist $(RESULTS)/6_final.v

# Each clock gate's open cycles on the workload of the same sign-off run
.PHONY: gate-openings
gate-openings:
	scripts/gate_openings --run $(POWER_RUN) --netlist $(RESULTS)/6_final.v

clean:
	rm -rf $(RESULTS)

FORCE:

# Landing checks, as CI runs them
.PHONY: ci signoff
ci:
	scripts/run_ci.sh

# Both levels from a clean checkout: releases 1.0 and 1.1 rebuilt from the
# history to their hashes (1.1's base gives the frozen footprint and pins), the base from its RTL to GDS and its sign-off,
# then revision B by the ECO on the base and its sign-off, then the hand-off
# views and the checks of our own on both. The command's verdict is its last
# line; it exits 0 while every failure is on the pending list. Our checks run
# whatever the verdicts, and the target fails if a command or any check
# fails. A check marked @revb runs on revision B's build.
# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv.
OWN_CHECKS = start release-1.1 check-floorplan clock-report scan-shift scan-shift-broken fourstate \
    cell-count check-floorplan-revb equivalence-revb clock-report@revb scan-shift@revb check-views
signoff: start release-1.1 backend
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(FLOW_THREADS) --out build/signoff/$(DESIGN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory revb || status=1; \
	signoff run signoff/$(REVB).toml -j $(FLOW_THREADS) --out build/signoff/$(REVB) $(SIGNOFF_FLAGS) || status=1; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	    case $$check in \
	    *@revb) $(MAKE) --no-print-directory $${check%@revb} RESULTS=$(REVB_RESULTS) ECO_BASE=$(RESULTS) \
	                || { failed="$$failed $$check"; status=1; } ;; \
	    *) $(MAKE) --no-print-directory $$check || { failed="$$failed $$check"; status=1; } ;; \
	    esac; \
	done; \
	echo "own checks: $(words $(OWN_CHECKS)) run, failed:$${failed:- none}"; \
	exit $$status
