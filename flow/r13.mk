# Release 1.3: release 1.2's layout flow (flow/lp.mk) on the 1.1 sources
# with the patches of eco/patches-1.3 (an abort that keeps the bank phase
# drops only the block cut short), in folders of its own. Its vectors are
# tests/cases/v1_3.

R13_OUT := build/r13
R13_SRC := $(R13_OUT)/src
R13_PATCHES = $(sort $(wildcard eco/patches-1.3/*.patch))
R13_FILE_LIST := $(R13_SRC)/rtl/sdfec_files.f
R13_SIGNOFF_CONFIG := signoff/ocmulgee_sdfec_r13.toml

# Its power breakdown compares with release 1.0, and sign-off's frozen check
# reads 1.0's final database: make eco1 stops in its edit where the 1.0 layout
# comes out otherwise than in release 1.0 (README, Release 1.3), and 1.0, 1.1
# and 1.2 have the same abstract.
R13_VARS = LP_OUT=$(R13_OUT) LP_FILE_LIST=$(R13_FILE_LIST) LP_SOURCES=r13-sources LP_RELEASE=1.3 \
  LP_ACCESS_PINS=flow/block_lp/access_pins_1_3.txt LP_HANDOFF_COMMITTED=handoff-1.3 \
  LP_SIGNOFF_CONFIG=$(R13_SIGNOFF_CONFIG) LP_SIGNOFF_RELEASE_OUT=build/signoff-r13-release \
  LP_BASELINE=1.0 LP_BASELINE_POWER=$(FLOW_OUT)/power LP_BASELINE_REPORTS=idle-power \
  LP_FROZEN_BUILD=final

.PHONY: r13-sources r13 signoff-r13-ci

r13-sources: $(R13_FILE_LIST)

# The copy of the 1.1 sources, patched afresh in a staging folder as
# eco1-sources does
$(R13_OUT)/src.digest: $(ECO1_FILE_LIST) FORCE
	$(call write_digest,$(ECO1_COPIED) $(ECO1_PATCHES) $(R13_PATCHES) eco/eco1.mk flow/r13.mk,)

$(R13_FILE_LIST): $(R13_OUT)/src.digest
	rm -rf $(R13_SRC) $(R13_SRC).new
	mkdir -p $(R13_SRC).new
	cp -R $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(R13_SRC).new/
	set -e; for patch_file in $(R13_PATCHES); do \
	  echo "r13: applying $$patch_file"; \
	  patch -d $(R13_SRC).new -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$patch_file; \
	done
	sed -e 's|^rtl/|$(R13_SRC)/rtl/|' rtl/sdfec_files.f > $(R13_SRC).new/rtl/sdfec_files.f
	mv $(R13_SRC).new $(R13_SRC)

# The release 1.2 targets on the 1.3 sources: make r13-route, r13, r13-checks,
# r13-reports, r13-handoff, r13-signoff and so on
R13_STEPS := synth place tree cts global-route route checks reports power-breakdown handoff handoff-commit pictures \
  macro-views signoff signoff-record signoff-release

$(addprefix r13-,$(R13_STEPS)): r13-%: r13-sources
	$(MAKE) --no-print-directory lp-$* $(R13_VARS)

# 1.0's idle-power outputs for the breakdown
r13-reports r13-power-breakdown: idle-power

r13: r13-sources
	$(MAKE) --no-print-directory lp $(R13_VARS)

# CI: lock, design and bench of the 1.3 configuration
signoff-r13-ci: r13-sources r13-macro-views
	signoff run $(R13_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-r13-ci
