# ==============================================================================
# eco.mk  Patched source copies of the ECO revisions
# ==============================================================================

# The frozen sources stay as they are. Each revision is a copy of them with the
# patches of its folders applied in order, and every *.patch of a folder is
# applied in sorted order.
ECO_DIR       := $(BUILD)/eco
ECO_SOURCES   := rtl tb model tests designs constraints
ECO_REVISIONS := eco_a eco_ab

ECO_FOLDERS_eco_a  ?= eco/eco_a
ECO_FOLDERS_eco_ab ?= eco/eco_a eco/eco_b

eco_patches = $(foreach folder,$(ECO_FOLDERS_$(1)),$(sort $(wildcard $(folder)/*.patch)))

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

# A patch must apply without fuzz, and a folder without patches is an error
define eco_source_rules
$(ECO_DIR)/$(1)/inputs.sha256: FORCE
	$$(call stamp,$$(shell find $(ECO_SOURCES) -type f | sort) $$(call eco_patches,$(1)),$$(call eco_patches,$(1)))

$(ECO_DIR)/$(1)/src/patched: $(ECO_DIR)/$(1)/inputs.sha256
	rm -rf $(ECO_DIR)/$(1)/src
	mkdir -p $(ECO_DIR)/$(1)/src
	cp -r $(ECO_SOURCES) $(ECO_DIR)/$(1)/src/
	for folder in $(ECO_FOLDERS_$(1)); do \
	    if ! compgen -G "$$$$folder/*.patch" > /dev/null; then \
	        echo "FAIL $$$$folder holds no patch"; \
	        exit 1; \
	    fi; \
	done
	for patch in $$(call eco_patches,$(1)); do \
	    echo "applying $$$$patch"; \
	    if ! patch -d $(ECO_DIR)/$(1)/src -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	            -r - < $$$$patch; then \
	        echo "FAIL $$$$patch does not apply cleanly to $(1)"; \
	        exit 1; \
	    fi; \
	done
	touch $$@

.PHONY: eco-src-$(1)
eco-src-$(1): $(ECO_DIR)/$(1)/src/patched

# ------------------------------------------------------------------------------
# Lint, reset hold and the base testbench on the copy
# ------------------------------------------------------------------------------

.PHONY: eco-lint-$(1)
eco-lint-$(1): $(ECO_DIR)/$(1)/src/patched
	cd $(ECO_DIR)/$(1)/src && \
	verilator --lint-only -Wall --top-module cdu \
	    -v tb/models/asap7_cells.sv $$$$(printf -- '-v %s ' tb/models/fakeram7_*.v) \
	    rtl/common/*.sv rtl/cluster/*.sv rtl/top/*.sv

.PHONY: eco-reset-hold-$(1)
eco-reset-hold-$(1): $(ECO_DIR)/$(1)/src/patched
	tests/reset_hold/reset_hold.sh $(ECO_DIR)/$(1)/src $(ECO_DIR)/$(1)/reset_hold

# The bench runs inside the copy, so its build folder is the copy's own
.PHONY: eco-bench-$(1)
eco-bench-$(1): $(ECO_DIR)/$(1)/src/patched
	cd $(ECO_DIR)/$(1)/src && FOUR_STATE_SIM=$(CURDIR)/tools/sim_four_state.sh tests/run_bench.sh

# ------------------------------------------------------------------------------
# Synthesis of the copy, for the cell count against the base
# ------------------------------------------------------------------------------

$(foreach level,$(LEVELS),$(eval $(call eco_synthesis_rules,$(1),$(level))))
endef

ECO_RTL_FOLDERS_cluster := common cluster
ECO_RTL_FOLDERS_top     := common cluster top

# The file list is read from the copy, so that a patch can add a file
define eco_synthesis_rules
$(ECO_DIR)/$(1)/synth/$(DESIGN_$(2))/$(DESIGN_$(2)).v: $(ECO_DIR)/$(1)/src/patched
	mkdir -p $$(@D)
	for folder in $(ECO_RTL_FOLDERS_$(2)); do \
	    printf '%s\n' $(ECO_DIR)/$(1)/src/rtl/$$$$folder/*.sv; \
	done > $$(@D)/files.f
	$$(call synthesize,$(2),$$(@D))
	cat $$(@D)/counts.txt

.PHONY: eco-synth-$(1)-$(2)
eco-synth-$(1)-$(2): $(ECO_DIR)/$(1)/synth/$(DESIGN_$(2))/$(DESIGN_$(2)).v
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_source_rules,$(revision))))

# ------------------------------------------------------------------------------
# Both revisions
# ------------------------------------------------------------------------------

.PHONY: eco-src eco-lint eco-reset-hold eco-bench
eco-src: $(foreach revision,$(ECO_REVISIONS),eco-src-$(revision))
eco-lint: $(foreach revision,$(ECO_REVISIONS),eco-lint-$(revision))

# Both revisions are judged even when the first fails
eco-reset-hold:
	status=0; \
	for revision in $(ECO_REVISIONS); do \
	    $(MAKE) --no-print-directory eco-reset-hold-$$revision || status=1; \
	done; \
	test $$status -eq 0

# One bench at a time, since each runs its own parallel jobs. Both run even
# when the first fails.
eco-bench:
	status=0; \
	for revision in $(ECO_REVISIONS); do \
	    $(MAKE) --no-print-directory eco-bench-$$revision || status=1; \
	done; \
	test $$status -eq 0
