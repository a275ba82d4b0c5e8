# Hand-off views of each signed-off level in build/handoff/LEVEL/
# Included from the Makefile after flow/backend.mk.

HANDOFF_LEVELS = loimaa loimaa_revb
HANDOFF_CORNERS = slow typ fast

.PHONY: views check-views $(foreach level,$(HANDOFF_LEVELS),views-$(level) check-views-$(level)) handoff

views: $(foreach level,$(HANDOFF_LEVELS),views-$(level))
check-views: $(foreach level,$(HANDOFF_LEVELS),check-views-$(level))

# Each level is built by its own make, with DESIGN and RESULTS set to it
$(foreach level,$(HANDOFF_LEVELS),views-$(level)): views-%:
	$(MAKE) --no-print-directory handoff DESIGN=$* RESULTS=build/$*

$(foreach level,$(HANDOFF_LEVELS),check-views-$(level)): check-views-%: views-%
	scripts/check_views --design $* --views build/handoff/$* --def build/$*/6_final.def --signoff build/signoff/$*

HANDOFF = build/handoff/$(DESIGN)
HANDOFF_WORK = build/handoff/.work/$(DESIGN)
SIGNOFF_RESULTS = build/signoff/$(DESIGN)

# Sources
# They are named by their absolute paths, so that make takes them as they
# stand and never reruns a stage of the flow for them. A missing source
# stops the level.
SOURCE = $(abspath $(RESULTS))
SIGNOFF_SOURCE = $(abspath $(SIGNOFF_RESULTS))
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_SOURCES = $(SOURCE)/6_final.def $(SOURCE)/6_final.odb $(SOURCE)/6_final.v $(SOURCE)/6_final.gds \
    $(SIGNOFF_SOURCE)/report.json \
    $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_SOURCE)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)

$(HANDOFF_SOURCES):
	@echo "views: $@ is missing; $(DESIGN) must be routed and signed off first" >&2
	@exit 1

HANDOFF_FILES = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
    $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc

handoff: $(HANDOFF_FILES)
	@echo "views: $(words $^) files in $(HANDOFF)"

# The views are taken only from the DEF that sign-off judged
$(HANDOFF_WORK)/signed_off.txt: $(SOURCE)/6_final.def $(SIGNOFF_SOURCE)/report.json scripts/check_views
	@mkdir -p $(dir $@)
	scripts/check_views --design $(DESIGN) --def $(RESULTS)/6_final.def --signoff $(SIGNOFF_RESULTS) --record-only > $@ \
	|| { cat $@; rm $@; exit 1; }

$(HANDOFF_FILES): | $(HANDOFF_WORK)/signed_off.txt

$(HANDOFF)/$(DESIGN).gds: $(SOURCE)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(SOURCE)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

# Sign-off's own parasitics, the ones it timed the level with
define handoff_spef
$(HANDOFF)/$(DESIGN)_$(1).spef: $(SIGNOFF_SOURCE)/parasitics/$(SIGNOFF_CORNER_$(1)).spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))

# SDC by mode, as signed off, with the common file in line
$(HANDOFF)/$(DESIGN)_func.sdc: $(FUNC_SDC) $(SDC_FILES) flow/views_sdc.tcl
	@mkdir -p $(dir $@)
	tclsh flow/views_sdc.tcl $< $@

$(HANDOFF)/$(DESIGN)_shift.sdc: $(SHIFT_SDC) $(SDC_FILES) flow/views_sdc.tcl
	@mkdir -p $(dir $@)
	tclsh flow/views_sdc.tcl $< $@

$(HANDOFF)/$(DESIGN).lef: $(SOURCE)/6_final.odb flow/views_lef.tcl
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	DESIGN=$(DESIGN) VIEW_DATABASE=$< VIEW_WORK=$(HANDOFF_WORK) VIEW_LEF=$@ \
	$(ROUTER) flow/views_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	@grep "^views:\|WARNING" $(HANDOFF_WORK)/lef.log

# Liberty, one session a corner, from the functional SDC without its
# driving cells
$(HANDOFF_WORK)/$(DESIGN)_func_undriven.sdc: $(HANDOFF)/$(DESIGN)_func.sdc
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -n 'set_driving_cell' $@

$(HANDOFF)/$(DESIGN)_%.lib: $(SOURCE)/6_final.odb $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF_WORK)/$(DESIGN)_func_undriven.sdc flow/timing_view.tcl
	DESIGN=$(DESIGN) VIEW_CORNER=$* VIEW_DATABASE=$< VIEW_SPEF=$(word 2,$^) VIEW_SDC=$(word 3,$^) VIEW_LIBERTY=$@ \
	$(ROUTER) flow/timing_view.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }
	@grep "^worst slack" $(HANDOFF_WORK)/liberty_$*.log | sed 's/^/views: $* /'

# Pin tables of the integration notes, from the signed-off DEF
.PHONY: $(foreach level,$(HANDOFF_LEVELS),pin-table-$(level))
$(foreach level,$(HANDOFF_LEVELS),pin-table-$(level)): pin-table-%:
	scripts/check_views --design $* --def build/$*/6_final.def --signoff build/signoff/$* --record-only
	scripts/pin_table build/$*/6_final.def doc/pins_$*.rst
