# ===========================================================================
# derivative.mk : source copy and flow of the derivative at 8 taps
# ===========================================================================

T8_LEVEL := hymettus_cbf_t8
T8_DIR   ?= build/$(T8_LEVEL)

# What the copy is made from, read from the root whatever the level
T8_SOURCES := scripts/derivative_apply.sh scripts/move_design_paths.py \
  $(sort $(wildcard derivative/$(T8_LEVEL)/*.patch)) $(sort $(wildcard rtl/*)) \
  $(sort $(wildcard tb/*)) $(sort $(wildcard model/*.py)) $(sort $(wildcard tests/*.py)) design.json

.PHONY: t8-source

t8-source: $(T8_DIR)/design.json

$(T8_DIR)/stamps/source.sha: STAMPS := $(T8_DIR)/stamps
$(T8_DIR)/stamps/source.sha: $(T8_SOURCES) FORCE
	$(call stamp,$(T8_SOURCES),$(T8_LEVEL))

# Patched copy, its cases at 8 taps, and a design file that leads sign-off
# into it
$(T8_DIR)/design.json: $(T8_DIR)/stamps/source.sha
	bash scripts/derivative_apply.sh $(T8_LEVEL) $(T8_DIR)/source
	python3 scripts/move_design_paths.py --data $(T8_DIR)/source/design.json $(T8_DIR)/source $@

# Any target of the flow at the derivative's level, for example t8-place
t8-%: $(T8_DIR)/design.json
	$(MAKE) LEVEL=$(T8_LEVEL) BUILD_DIR=$(T8_DIR) $*
