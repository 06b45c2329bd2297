# Release 1.2's change, ECO 1: the read-data bypass in scan test. rtl/ and tb/ stay as frozen;
# the patches of eco/ are applied to a copy, which the ECO levels synthesize and simulate.
ECO1 = $(FLE_BUILD)/eco1
ECO1_SOURCE = $(ECO1)/source
ECO1_PATCHES = $(FLE_ROOT)/eco/rtl.patch $(FLE_ROOT)/eco/tb.patch
ECO1_SLICE_RTL = $(subst $(FLE_ROOT)/rtl/,$(ECO1_SOURCE)/rtl/,$(SLICE_RTL))

$(eval $(call fle_stamp_rule,eco1-source,$(wildcard $(FLE_ROOT)/rtl/*.sv) $(wildcard $(FLE_ROOT)/tb/*.sv) \
  $(wildcard $(FLE_ROOT)/tb/models/*) $(ECO1_PATCHES)))

.PHONY: eco1-source
eco1-source: $(ECO1_SOURCE)/applied

$(ECO1_SOURCE)/applied: $(call fle_stamp,eco1-source)
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r $(FLE_ROOT)/rtl $(FLE_ROOT)/tb $(ECO1_SOURCE)/
	$(foreach patch,$(ECO1_PATCHES),patch -d $(ECO1_SOURCE) -p1 --forward --no-backup-if-mismatch --quiet < $(patch) &&) true
	touch $@
