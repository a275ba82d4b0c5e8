# Releases 1.0 and 1.1, rebuilt from the repository's history
# Each release's sources come from its commit into a folder of their own,
# where its own make builds it. Its final DEFs must come out bit for bit as
# released, which shows that the layouts are the signed-off ones. The thread
# count is pinned, since the router's result follows it.
START_THREADS = 6

# $(call release_tree,NAME,COMMIT,TREE): the commit's sources in TREE, unpacked
# again only when TREE holds another commit
define release_tree
	@commit=$$(git rev-parse --verify --quiet $(2)^{commit}) \
	    || { echo "release $(1): commit $(2) is not in this clone's history" >&2; exit 1; }; \
	if [ "$$(cat $(3)/.commit 2>/dev/null)" != "$$commit" ]; then \
	    rm -rf $(3) && mkdir -p $(3) \
	    && git archive $$commit | tar -x -C $(3) && echo $$commit > $(3)/.commit; \
	fi
endef

# $(call release_hash,NAME,DEF,SHA): fails unless DEF's SHA-256 starts with SHA
define release_hash
	@sha=$$(sha256sum $(2) | cut -c1-12); \
	if [ "$$sha" = "$(3)" ]; then \
	    echo "release $(1): $(2) final DEF SHA-256 $$sha, as released"; \
	else \
	    echo "release $(1): $(2) final DEF SHA-256 $$sha, but $(3) was released" >&2; exit 1; \
	fi
endef

# Release 1.0
START_COMMIT = 5bb2a10
START_DEF_SHA = 0153ce6c9d47
START_TREE = build/release_1.0/src
START = $(START_TREE)/build/loimaa

.PHONY: start
start:
	$(call release_tree,1.0,$(START_COMMIT),$(START_TREE))
	$(MAKE) --no-print-directory -C $(START_TREE) final FLOW_THREADS=$(START_THREADS) \
	    > build/release_1.0/make.log 2>&1 || { tail -20 build/release_1.0/make.log; exit 1; }
	$(call release_hash,1.0,$(START)/6_final.def,$(START_DEF_SHA))

# Release 1.1, both levels: the patch on release 1.0 and revision B's ECO on
# it. Its tree rebuilds release 1.0 from the same history, so its make gets
# this clone's git folder. Sign-off of the rebuilt layouts gave the figures
# that release 1.1 recorded. Later releases keep its base's footprint and pins.
RELEASE_11_COMMIT = 44ac738
RELEASE_11_DEF_SHA = 332abd876d3b
RELEASE_11_REVB_DEF_SHA = 323a291b94af
RELEASE_11_TREE = build/release_1.1/src
RELEASE_11 = $(RELEASE_11_TREE)/build/loimaa
RELEASE_11_REVB = $(RELEASE_11_TREE)/build/loimaa_revb

.PHONY: release-1.1
release-1.1:
	$(call release_tree,1.1,$(RELEASE_11_COMMIT),$(RELEASE_11_TREE))
	GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) --no-print-directory -C $(RELEASE_11_TREE) \
	    backend revb build/loimaa/1_synth_patched.v build/loimaa/loimaa.eco FLOW_THREADS=$(START_THREADS) \
	    > build/release_1.1/make.log 2>&1 || { tail -20 build/release_1.1/make.log; exit 1; }
	$(call release_hash,1.1,$(RELEASE_11)/6_final.def,$(RELEASE_11_DEF_SHA))
	$(call release_hash,1.1,$(RELEASE_11_REVB)/6_final.def,$(RELEASE_11_REVB_DEF_SHA))

$(RELEASE_11)/6_final.def $(RELEASE_11)/1_synth.v: release-1.1 ;

# Release 1.2's synthesis against release 1.1's, register by register, with
# its clock gates read as the enables of the registers behind them. The proof
# holds for the RTL of release 1.2 (commit a50c39d); the register port and
# status repairs after it change the function, so make signoff leaves it out.
.PHONY: equivalence-1.1
equivalence-1.1: $(RESULTS)/1_synth.v $(RELEASE_11)/1_synth.v
	GATES_AS_ENABLES=1 SRAM_MACROS="$(SRAM_MACROS)" EQ_THREADS=$(EQ_THREADS) \
	$(EQUIVALENCE_NETLISTS) $(RESULTS)/equivalence_1.1 $(RELEASE_11)/1_synth.v $(RESULTS)/1_synth.v
