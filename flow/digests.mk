# Layout digests

# Final layouts of every configuration that a release builds
DIGESTS_RELEASED := build/mac_slice build/ring_engine build/gemv_tile build/ring_engine_eco build/gemv_tile_eco
DIGESTS_FOLDERS := $(DIGESTS_RELEASED) build/g1250/build/mac_slice build/g1250/build/ring_engine \
  build/g1250/build/gemv_tile build/g1250/build/ring_engine_metal build/g1250/build/gemv_tile_metal
DIGESTS_FILES = $(foreach view,def gds,$(addsuffix /8_final.$(view),$(DIGESTS_FOLDERS)))
DIGESTS_BUILD ?= build

# Without a named record, compare the released designs with release 1.1's
# record and leave the grade's lines out, because the grade's layouts change
# after that release.
ifeq ($(origin DIGESTS),undefined)
DIGESTS := runs/release_1_1.sha256
DIGESTS_ONLY ?= $(addsuffix /,$(DIGESTS_RELEASED))
endif

.PHONY: digests_check digests_record

digests_check:
	python3 scripts/layout_digests.py --check $(DIGESTS) --build $(DIGESTS_BUILD) \
	  $(addprefix --only ,$(DIGESTS_ONLY)) --self-test

digests_record:
	python3 scripts/layout_digests.py --write $(DIGESTS) --build $(DIGESTS_BUILD) $(DIGESTS_FILES)
