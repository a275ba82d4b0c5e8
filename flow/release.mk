# Release 1.0, the start of the 1.1 patch
# Its sources come from the repository's history into a folder of their own,
# where its own make builds it to the final views. The final DEF must come
# out bit for bit as released, which shows that the start is the signed-off
# layout. The thread count is pinned, since the router's result follows it.
START_COMMIT = 5bb2a10
START_DEF_SHA = 0153ce6c9d47
START_THREADS = 6
START_TREE = build/release_1.0/src
START = $(START_TREE)/build/loimaa

.PHONY: start
start:
	@commit=$$(git rev-parse --verify --quiet $(START_COMMIT)^{commit}) \
	    || { echo "release 1.0: commit $(START_COMMIT) is not in this clone's history" >&2; exit 1; }; \
	if [ "$$(cat $(START_TREE)/.commit 2>/dev/null)" != "$$commit" ]; then \
	    rm -rf $(START_TREE) && mkdir -p $(START_TREE) \
	    && git archive $$commit | tar -x -C $(START_TREE) && echo $$commit > $(START_TREE)/.commit; \
	fi
	$(MAKE) --no-print-directory -C $(START_TREE) final FLOW_THREADS=$(START_THREADS) \
	    > build/release_1.0/make.log 2>&1 || { tail -20 build/release_1.0/make.log; exit 1; }
	@sha=$$(sha256sum $(START)/6_final.def | cut -c1-12); \
	if [ "$$sha" = "$(START_DEF_SHA)" ]; then \
	    echo "release 1.0: final DEF SHA-256 $$sha, as released"; \
	else \
	    echo "release 1.0: final DEF SHA-256 $$sha, but $(START_DEF_SHA) was released" >&2; exit 1; \
	fi

$(START)/6_final.odb $(START)/6_final.v $(START)/1_synth.v: start ;

# The patch
# eco/loimaa.eco is derived from the 1.1 RTL's synthesis and the 1.0
# netlists by scripts/eco_patch, and committed; each sign-off derives it
# again. The patched 1.0 netlist is what sign-off's equivalence compares the
# patched layout with.
ECO_FILE = eco/loimaa.eco
PATCH_TOOLS = scripts/eco_patch scripts/eco_apply_netlist
STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: equivalence-patch
$(RESULTS)/1_synth_patched.v: $(START)/1_synth.v $(ECO_FILE) scripts/eco_apply_netlist
	scripts/eco_apply_netlist --netlist $< --eco $(ECO_FILE) --out $@

# Sign-off compares this one with the committed file
$(RESULTS)/loimaa.eco: $(START)/1_synth.v $(START)/6_final.v $(RESULTS)/1_synth.v $(PATCH_TOOLS)
	scripts/eco_patch --start-synth $(START)/1_synth.v --start-final $(START)/6_final.v \
	    --new-synth $(RESULTS)/1_synth.v --liberty $(STDCELL_LIB) --out $@ > $(RESULTS)/eco_patch.log 2>&1 \
	|| { tail -20 $(RESULTS)/eco_patch.log; exit 1; }
	@tail -1 $(RESULTS)/eco_patch.log

# The patched layout against the 1.1 RTL's synthesis, with scan held off
equivalence-patch: $(RESULTS)/1_synth.v
	HOLD_SCAN=1 SRAM_MACROS="$(SRAM_MACROS)" EQ_THREADS=$(EQ_THREADS) \
	$(EQUIVALENCE_NETLISTS) $(RESULTS)/equivalence_patch $(RESULTS)/1_synth.v $(RESULTS)/6_final.v

# Release 1.1, both levels
# Its tree rebuilds release 1.0 from the same history, so its make gets this
# clone's git folder. Both final DEFs must come out as released; sign-off of
# the rebuilt layouts gave the figures that release 1.1 recorded.
RELEASE_11_COMMIT = 44ac738
RELEASE_11_DEF_SHA = 332abd876d3b
RELEASE_11_REVB_DEF_SHA = 323a291b94af
RELEASE_11_TREE = build/release_1.1/src
RELEASE_11 = $(RELEASE_11_TREE)/build/loimaa
RELEASE_11_REVB = $(RELEASE_11_TREE)/build/loimaa_revb

.PHONY: release-1.1
release-1.1:
	@commit=$$(git rev-parse --verify --quiet $(RELEASE_11_COMMIT)^{commit}) \
	    || { echo "release 1.1: commit $(RELEASE_11_COMMIT) is not in this clone's history" >&2; exit 1; }; \
	if [ "$$(cat $(RELEASE_11_TREE)/.commit 2>/dev/null)" != "$$commit" ]; then \
	    rm -rf $(RELEASE_11_TREE) && mkdir -p $(RELEASE_11_TREE) \
	    && git archive $$commit | tar -x -C $(RELEASE_11_TREE) && echo $$commit > $(RELEASE_11_TREE)/.commit; \
	fi
	GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) --no-print-directory -C $(RELEASE_11_TREE) \
	    backend revb build/loimaa/1_synth_patched.v build/loimaa/loimaa.eco FLOW_THREADS=$(START_THREADS) \
	    > build/release_1.1/make.log 2>&1 || { tail -20 build/release_1.1/make.log; exit 1; }
	@status=0; \
	for level in $(RELEASE_11):$(RELEASE_11_DEF_SHA) $(RELEASE_11_REVB):$(RELEASE_11_REVB_DEF_SHA); do \
	    sha=$$(sha256sum $${level%:*}/6_final.def | cut -c1-12); \
	    if [ "$$sha" = "$${level#*:}" ]; then \
	        echo "release 1.1: $${level%:*} final DEF SHA-256 $$sha, as released"; \
	    else \
	        echo "release 1.1: $${level%:*} final DEF SHA-256 $$sha, but $${level#*:} was released" >&2; status=1; \
	    fi; \
	done; \
	exit $$status
