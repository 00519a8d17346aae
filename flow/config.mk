# design
export DESIGN ?= shrimp_mrn
export DESIGN_JSON ?= design.json
SDC_FUNC ?= constraints/shrimp_mrn_func.sdc

# cell flavours
# the first flavour gives flops, clock gates and clock buffers.
export VT_LIST = L R SL
PRIMARY_VT = $(firstword $(VT_LIST))
export SLVT_MAX_SHARE = 35
export MACRO_NAMES = fakeram_256x64 fakeram7_256x32

# synthesis
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
export ABC_DELAY_PS = 800
export ABC_DRIVER_CELL = BUFx2_ASAP7_75t_$(PRIMARY_VT)
export ABC_LOAD_FF = 3.898
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_$(PRIMARY_VT)
export CLOCK_GATE_MIN_FLOPS = 8
export TIE_HIGH_CELL = TIEHIx1_ASAP7_75t_$(PRIMARY_VT)
export TIE_LOW_CELL = TIELOx1_ASAP7_75t_$(PRIMARY_VT)

# floorplan
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 2.2
# outline fixed at RTL freeze, the size that the two settings above gave
export CORE_WIDTH = 251.316
export CORE_HEIGHT = 114.210
export CORE_MARGIN_X = 4.752
export CORE_MARGIN_Y = 2.16
export PLACE_SITE = asap7sc7p5t
export MAX_ROUTING_LAYER = M7

# macros
export MACRO_GAP = 32
export MACRO_GAP_MIN = 30.5
export MACRO_HALO_X = 0.216
export MACRO_HALO_Y = 1.08
# rows in the channels may be narrower than the 14 um that other kits need,
# because the ASAP7 tap cell also serves as endcap and every row gets one at each end
export MIN_CHANNEL_ROW = 12
export CHANNEL_MAX_DENSITY = 60
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# pins
export PIN_LAYER = M5
export PIN_TRACK_STEP = 4
export PIN_LENGTH = 0.5
export PIN_STRAP_CLEARANCE = 0.072
export RENAMER_SHARE = 74

# power grid
export RAIL_WIDTH = 0.018
export M5_STRAP_WIDTH = 0.12
export M5_STRAP_SPACING = 0.072
export M5_STRAP_PITCH = 5.4
export M5_STRAP_OFFSET = 2.7
# at a 10.8 um pitch the drop reached 4.1% beside the south macro row, fed from
# one strap under each pad; at 5.4 um each pad meets two or three straps
export UPPER_STRAP_WIDTH = 0.544
export UPPER_STRAP_PITCH = 5.4
export UPPER_STRAP_OFFSET = 2.7
export V6_CUT_PITCH = 0.08 0.08

# placement
export PLACE_DENSITY = 0.50
export CLOCK_WIRE_LAYER = M5

# spare cells
# clusters on a grid over the core, kept this far (um) from the axi_clk_en
# path, the clk root and the AXI clock gate. the keep-out is wider than
# release 1.1's 3 um, because the path's hold cells and the tree's root
# buffer are placed after the spares.
export SPARE_PITCH = 25
export SPARE_KEEP_OUT = 5
export SPARE_CELLS = $(foreach cell,INVx2 INVx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 SDFHx1 SDFHx1,$(cell)_ASAP7_75t_$(PRIMARY_VT))

# scan
export SCAN_CHAINS = 16
export SCAN_OUT_CELL = AND2x2_ASAP7_75t_$(PRIMARY_VT)

# clock tree
export CTS_BUFFERS = BUFx4_ASAP7_75t_$(PRIMARY_VT) BUFx8_ASAP7_75t_$(PRIMARY_VT) BUFx12_ASAP7_75t_$(PRIMARY_VT)
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_$(PRIMARY_VT)
export CTS_MAX_FANOUT = 12
# the tree stage swaps tree cells by flavour until the estimated spread of
# clk is within this (ps). routed, the trim's comment finds the spread some
# 15 ps wider than estimated, and the plan allows 60 ps before any trim.
export CTS_CLOCK_SKEW = 40
# um of clock wire on each layer in release 1.0's routed block (6_final.def
# of e3faf9b, pin stubs included), by which the tree stage weighs the layers'
# resistance and capacitance
export CLOCK_LAYER_LENGTHS = M2 6144 M3 8353 M4 11777 M5 7129 M6 2369 M7 402
export SETUP_MARGIN = 0
export HOLD_MARGIN = 10
# hold repair may take the kit's delay cells, which the synthesis dont-use
# list bars, except on the axi_clk_en path (flow/corners.tcl)
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_PHASE_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT)

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLOCK_ROUTING_LAYER = M4
# the detailed router's misses after its first passes were nearly all on M2
# and M3, which global routing had filled to 42% and 35% while M7 stayed
# empty, so the lower layers get less of their capacity and the upper ones more
export ROUTING_ADJUSTMENTS = M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15
export SLEW_MARGIN = 30
# the axi_clk_en path must read this much setup slack (ps) at SS at global
# route before the block is routed: the goal of 4 ps and the 7.7 ps by which
# the flow's reference pin read the path better than sign-off's in release 1.0
export PHASE_SETUP_MIN = 12
export CAP_MARGIN = 20
export FILL_CELLS = $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# eco
# setup repair on the extracted routed design. the flow's extraction found the
# setup misses at the override registers about 10 ps smaller than sign-off
# did, and the repair aims at 65 ps, some 5% of the period.
export ECO_SETUP_MARGIN = 65
export ECO_SLEW_MARGIN = 10
# the clock trim aims 10 ps under the plan's 60 ps skew of clk at SS
export ECO_CLOCK_SKEW = 50
# flavour of the tree's leaf buffers after routing, for their internal power
# (flow/clock_trim.tcl); empty keeps them
export ECO_CLOCK_LEAF_VT = R
# hold at FF is repaired to the goal of 5 ps and the drop from this stage's
# estimate to the extracted block, at least 10 ps: on the closure's run 3 a
# repair to 5 ps read +3.6 ps once its buffers were routed and extracted
export ECO_HOLD_MARGIN = 10
# corners at which the eco stage repairs hold, each in a session of its own,
# FF first. on the second pass of release 1.2 the SS session repaired the
# flow's own misreading (sign-off read +18.2 ps at SS); since the sessions
# read the extracted wires before the constraints the flow's SS reading equals
# sign-off's (sixth pass: +4.7 ps in both, on rn_free_preg[5], whose capture
# register sits on the late register branch of clk at SS), so SS is repaired
# too. TT lies between them: +13.8 ps on the sixth pass
export ECO_HOLD_CORNERS = FF SS
# a hold cell on a path under the setup margin may go to SLVT while its hold
# slack stays at this or more, the hold margin and 3 ps for the hold repair's
# own estimate
export ECO_HOLD_KEEP = 8
# routes of the eco buffers in all, where each route after the first takes
# the net of the pin on which the one before stopped with DRT-1231 (a stop
# cost 12 minutes in the release 1.2 trial)
export ECO_ROUTE_ATTEMPTS = 5

# bumps
# the chip's bump array as the floorplan assumes it, to be confirmed by chip integration
export BUMP_PITCH = 50
export BUMP_PAD = 16
