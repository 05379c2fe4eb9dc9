# ============================================================================
# settings.mk    Flow settings of tonopah_sre by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

export DESIGN_TOP            := tonopah_sre
export PLATFORM_DIR          := $(FLOW_HOME)/platforms/asap7
export TECH_LEF              := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export MACRO_CELLS           := fakeram7_64x256 fakeregfile_128x64
export MACRO_LEF             := $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
export MACRO_LIBERTY         := $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)
export PLACE_SITE            := asap7sc7p5t

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The first flavour gives the flops. ABC may also use SLVT logic, and the
# approved set has no SLVT flops, latches or clock gates to offer it.
SYNTH_VT                     := LVT RVT SLVT
export SYNTH_DELAY_PS        := 940
export SYNTH_ADDER           := kogge-stone
export SYNTH_CLOCK_GATE      := ICGx1_ASAP7_75t_R
export SYNTH_GATE_MIN_FLOPS  := 8
export SYNTH_DONT_USE        := DFFHQx4_ASAP7_75t_*
export SYNTH_TIE_HI          := TIEHIx1_ASAP7_75t_R H
export SYNTH_TIE_LO          := TIELOx1_ASAP7_75t_R L
export ABC_DRIVER_CELL       := BUFx2_ASAP7_75t_R
export ABC_LOAD_FF           := 3.898

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline, fixed at RTL freeze (commit e38f81b). It was derived from the
# measured cell area of that netlist, flops counted as scan flops, plus the
# macros at CORE_UTILIZATION and CORE_ASPECT with CORE_MARGIN on every side;
# the floorplan reports the derivation for the current netlist beside it.
export DIE_SIZE_UM           := 220.158 122.310
export CORE_UTILIZATION      := 53
export CORE_ASPECT           := 1.8
export CORE_MARGIN           := 2.16
export SCAN_FLOP             := SDFHx1_ASAP7_75t_L
export FLOP_PATTERN          := DFFHQN*

# Rows stop this far from each macro, which is all that pin access needs
export MACRO_HALO_X          := 1.08
export MACRO_HALO_Y          := 0.54

# Placement keep-out beyond the halo along each macro's pin edge, where the
# router turns the pins' M4 stubs. In r14 the last 22 of 35 route iterations
# worked on one short beside a spectrum bank's data pins.
export MACRO_PIN_KEEPOUT     := 1.08

# Macro spacing in um
export MACRO_PIN_STRIP       := 10.0
export ACC_CHANNEL           := 16.0
export FFT_CHANNEL           := 40.0
export FFT_STACK_GAP         := 2.16
export TAP_STRIP             := 8.0
export ACC_STRIP             := 6.0

export PIN_LAYERS_NS         := M5 M7
export PIN_LAYERS_EW         := M4 M6
export TAP_CELL              := TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export M9_WIDTH              := 1.6
export M9_PITCH              := 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS           := 16
export SCAN_DOMAIN_CHAINS    := clk 15 hclk 1
export SCAN_EXCLUDE          := u_core_reset_sync/* u_fabric_reset_sync/*

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

export PLACE_DENSITY         := 0.62
export MIN_ROUTING_LAYER     := M2
export MIN_CLK_ROUTING_LAYER := M4
export MAX_ROUTING_LAYER     := M7
export MAX_FANOUT            := 24
export CLOCK_WIRE_LAYER      := M5
export SETUP_MARGIN_PS       := 20
# A macro input pin whose driver lies behind its pin edge takes this buffer
# this far in front of the edge (the halo, the end cap and the keep-out come
# to about 2.4 um), so that crossing nets land in the channel and not on the
# pin row (flow/repair.tcl).
export MACRO_PIN_BUFFER      := BUFx2_ASAP7_75t_R
export MACRO_PIN_BUFFER_OFFSET_UM := 2.7

# ----------------------------------------------------------------------------
# Clock tree and post-tree repair
# ----------------------------------------------------------------------------

export UNIT_GATE_PATTERN     := u_gate_*/u_icg
export CTS_BUFFERS           := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER       := BUFx12_ASAP7_75t_L
# Hold margins of the tree stage's repair, for every endpoint and for the
# scan shift (SI) pins, from the correlation of the placement estimate with
# the extracted block in run record r15
export HOLD_MARGIN_PS        := 10
export HOLD_SCAN_MARGIN_PS   := 5
export CLOCK_PORTS           := clk hclk
# Clock leaves: the slow-corner slew above which a leaf is split, and the
# square and number of registers that each new buffer serves
export CLOCK_SLEW_PS         := 50
export CLOCK_LEAF_SPAN_UM    := 30
export CLOCK_LEAF_FANOUT     := 8
export CLOCK_LEAF_BUFFER     := BUFx4_ASAP7_75t_L
# Port registers earlier than this share of their 5% window are trimmed.
# The asynchronous resets and the scan controls have no port budget.
export PORT_TRIM_PCT         := 50
export PORT_TRIM_SKIP        := rst_n hresetn scan_en scan_mode
export PORT_TRIM_BUFFER      := BUFx4_ASAP7_75t_L
# Sizes for the leaf buffer of a late port register. With BUFx24 as well,
# the latest port register came out 4 ps later in the tree stage's trim
# report than one step before.
export PORT_LATE_BUFFERS     := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
                                BUFx16f_ASAP7_75t_L
# Signal slew and capacitance are repaired to this share below the Liberty
# limits, since the routed wires load the drivers more than the estimates.
# At 15% two spectrum bank read registers (SDFHx1) still reached 347 and
# 323 ps on routed wires, so the margin is 30%.
export SLEW_MARGIN_PCT       := 30

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

# Capacity held back for the detailed router, by layer. M2 and M3 carry the
# pin access and keep the most. M6 is the only horizontal layer over the FFT
# banks, which the butterfly's nets must cross, so M6 and M7 keep none.
export GRT_ADJUSTMENTS       := M2 0.30 M3 0.25 M4 0.10 M5 0.10 M6 0.00 M7 0.00
# Hold margins of the repair at global route, for every endpoint and for
# the scan shift pins whose two flops share a clock leaf. The routed block
# lost up to 9 ps of FF hold against global route on functional paths and
# 3 ps on those scan paths (run record r15); the ECO repairs the rest.
export GRT_HOLD_MARGIN_PS    := 10
export GRT_SCAN_HOLD_MARGIN_PS := 6
export ROUTE_THREADS         := 8
# The router ends at this iteration; r19 reached no marker at 27 and r14 at
# 35, while r22 kept one short on M6 from iteration 20 to 57. Markers left
# take rounds that route their nets again on the routed database, each with
# a wider halo of neighbouring nets (flow/route_repair.tcl).
export ROUTE_END_ITER        := 30
export ROUTE_REPAIR_ROUNDS   := 2
export ROUTE_REPAIR_HALO_UM  := 1.0

# ----------------------------------------------------------------------------
# Fill, extraction and views
# ----------------------------------------------------------------------------

# One filler of each flavour, since the placer matches a gap's implant to its
# neighbours
export FILL_CELLS            := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                                FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export RCX_RULES             := $(PLATFORM_DIR)/rcx_patterns.rules

# The ECO mends what is under these margins on extracted wires by flavour
# swaps that keep every wire. Sign-off read hold 0.3 ps worse than the flow
# in r07 and equal to it in r20, so the margins sit a few ps above the
# release targets (setup +7.7 ps at SS, hold +3 ps at FF).
export ECO_SETUP_MARGIN_PS   := 10
export ECO_HOLD_MARGIN_PS    := 4
# Port registers beyond this share of their window take clock-buffer swaps
export ECO_PORT_PCT          := 80
# Clock pins over this slew at SS take a faster flavour of their buffer
export ECO_CLOCK_SLEW_PS     := 60

# The repair round adds and resizes cells and routes only the nets that
# changed (run record r17), but its detailed route takes as long as the
# first one and stopped once on DRT-1231 (run r19), so it stays off and the
# ECO mends by flavour swaps, which keep every wire.
export ECO_REROUTE           := 0
