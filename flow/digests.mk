# Layout digests

# Final layouts of every configuration that a release builds
DIGESTS_RELEASED := build/mac_slice build/ring_engine build/gemv_tile build/ring_engine_eco build/gemv_tile_eco
DIGESTS_FOLDERS := $(DIGESTS_RELEASED) build/g1250/build/mac_slice build/g1250/build/ring_engine \
  build/g1250/build/gemv_tile \
  build/compact/build/mac_slice build/compact/build/ring_engine build/compact/build/gemv_tile
DIGESTS_FILES = $(foreach view,def gds,$(addsuffix /8_final.$(view),$(DIGESTS_FOLDERS)))
DIGESTS_BUILD ?= build

# Without a named record, compare every final layout with release 1.5's
DIGESTS ?= runs/release_1_6.sha256

.PHONY: digests_check digests_record

digests_check:
	python3 scripts/layout_digests.py --check $(DIGESTS) --build $(DIGESTS_BUILD) \
	  $(addprefix --only ,$(DIGESTS_ONLY)) --self-test

# Refuse to write over the default record
digests_record:
ifeq ($(origin DIGESTS),file)
	@echo "digests_record: name the new record, for example DIGESTS=runs/release_1_7.sha256"; exit 1
endif
	python3 scripts/layout_digests.py --write $(DIGESTS) --build $(DIGESTS_BUILD) $(DIGESTS_FILES)
