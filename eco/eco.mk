# ============================================================================
# eco.mk : release 1.1, the FLOOR_MIN ECO on release 1.0's database
# ============================================================================

ECO     ?= build/eco
ECO_RTL  = $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL))

.PHONY: eco-rtl

eco-rtl: $(ECO)/rtl/zlbp.v

$(ECO)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Patched copy of the RTL
# ----------------------------------------------------------------------------

# Release 1.0's RTL stays as it is; the ECO's RTL is a patched copy
$(ECO)/rtl.sum: $(sort $(wildcard rtl/*.v)) eco/rtl.patch

$(ECO)/rtl/zlbp.v: $(ECO)/rtl.sum
	rm -rf $(ECO)/rtl
	cp -r rtl $(ECO)/rtl
	patch -d $(ECO) -p1 --no-backup-if-mismatch --quiet < eco/rtl.patch || { rm -f $<; exit 1; }
	touch $@
