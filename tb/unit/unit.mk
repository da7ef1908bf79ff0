# ============================================================================
# unit.mk : unit testbenches of the control, ring and top assembly
# ============================================================================

# Included from the top Makefile, or run alone with make -f tb/unit/unit.mk
UNIT_BUILD ?= build/unit
VERILATOR  ?= verilator
UNIT_FLAGS  = --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

CONFIG_RTL = rtl/zlbp_ring.v rtl/zlbp_ring_handshake.v rtl/zlbp_core_handshake.v rtl/zlbp_regs.v \
             rtl/zlbp_lane_control.v rtl/zlbp_reset_sync.v rtl/zlbp_sync2.v
LINK_RTL   = rtl/zlbp_nbr_link.v rtl/zlbp_reset_sync.v rtl/zlbp_sync2.v

.PHONY: unit unit-config unit-link unit-smoke

unit: unit-config unit-link unit-smoke

# ----------------------------------------------------------------------------
# Ring, handshake and registers
# ----------------------------------------------------------------------------

# Each build runs at the 10 ns ring clock, at 2 ns, and at 600 ps, which is
# faster than clk, from a random start state
$(UNIT_BUILD)/config%/config_tb: tb/unit/zlbp_config_tb.sv tb/unit/zlbp_table_model.sv $(CONFIG_RTL)
	mkdir -p $(@D)
	$(VERILATOR) $(UNIT_FLAGS) -GLANES=$* --top-module zlbp_config_tb -Mdir $(@D) -o config_tb $^

unit-config: $(UNIT_BUILD)/config2/config_tb $(UNIT_BUILD)/config1/config_tb
	for lanes in 2 1; do \
	  $(UNIT_BUILD)/config$$lanes/config_tb +verilator+rand+reset+2 | grep -q "^PASS" || exit 1; \
	  $(UNIT_BUILD)/config$$lanes/config_tb +verilator+rand+reset+2 +cfg_half_ps=1000 +cfg_offset_ps=77 \
	    | grep -q "^PASS" || exit 1; \
	  $(UNIT_BUILD)/config$$lanes/config_tb +verilator+rand+reset+2 +cfg_half_ps=300 +cfg_offset_ps=41 \
	    +fetch_gap=30 | grep -q "^PASS" || exit 1; \
	done

# ----------------------------------------------------------------------------
# Neighbour link
# ----------------------------------------------------------------------------

$(UNIT_BUILD)/link%/link_tb: tb/unit/zlbp_link_tb.sv $(LINK_RTL)
	mkdir -p $(@D)
	$(VERILATOR) $(UNIT_FLAGS) -GLANES=$* --top-module zlbp_link_tb -Mdir $(@D) -o link_tb $^

unit-link: $(UNIT_BUILD)/link2/link_tb $(UNIT_BUILD)/link1/link_tb
	$(UNIT_BUILD)/link2/link_tb | grep -q "^PASS"
	$(UNIT_BUILD)/link1/link_tb | grep -q "^PASS"

# ----------------------------------------------------------------------------
# Whole macro
# ----------------------------------------------------------------------------

$(UNIT_BUILD)/smoke/smoke_tb: tb/unit/zlbp_smoke_tb.sv $(sort $(wildcard rtl/*.v)) sim/macros.f
	mkdir -p $(@D)
	$(VERILATOR) $(UNIT_FLAGS) --top-module zlbp_smoke_tb -Mdir $(@D) -o smoke_tb -f sim/macros.f \
	  tb/unit/zlbp_smoke_tb.sv $(sort $(wildcard rtl/*.v))

unit-smoke: $(UNIT_BUILD)/smoke/smoke_tb
	$< | tee $(UNIT_BUILD)/smoke.log | grep -q "^PASS"
