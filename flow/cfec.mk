# DESIGN

DESIGN        = cfec
SDC_FUNC      = flow/cfec_func.sdc

# PLATFORM

PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SITE          = asap7sc7p5t

# LVT comes first, so flops and clock buffers are LVT.
VT_TAGS       = L R
CELL_LEFS     = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS        = fakeram_256x64 fakeram7_64x256 fakeregfile_64x64
MACRO_LEFS    = $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIBS    = $(MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)

# Liberty for one corner and a list of flavours, from the platform's file names.
# The gzipped files are unpacked under the build folder.
corner_libs   = $(foreach vt,$(2), \
                  $(LIB_CACHE)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib \
                  $(LIB_CACHE)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib \
                  $(LIB_CACHE)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib \
                  $(LIB_CACHE)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SS_LIBS       = $(call corner_libs,SS,$(VT_TAGS))
SS_DFF_LIB    = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(firstword $(VT_TAGS))VT_SS_nldm_220123.lib

# The platform's list, and DFFHQx4, which has no scan twin.
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TIE_HI        = TIEHIx1_ASAP7_75t_L H
TIE_LO        = TIELOx1_ASAP7_75t_L L

# SYNTHESIS

# The platform's dch and map script, which maps for delay.
ABC_SCRIPT    = $(FLOW_HOME)/scripts/abc_area.script
ABC_DRIVER    = BUFx2_ASAP7_75t_L
ABC_LOAD      = 3.898

# FLOORPLAN

ASPECT_RATIO  = 4
UTILIZATION   = 0.53
# Cell area from the synthesis netlist to the routed layout: scan flops, then
# tree, hold buffers and repair. Run r07 grew by 1.10 from the synthesized
# cells with their scan share (19,133 to 21,082 um2) and ended at 48.7%
# routed against the 53% planned with 1.24.
SCAN_GROWTH   = 0.25
ROUTED_GROWTH = 1.10
CORE_MARGIN   = 2.16
# The specification's largest die (um2); the core is narrowed to keep within it.
DIE_AREA_MAX  = 61050

# Halo around each macro (um) in which rows are cut, and the width of a channel that carries macro pins.
MACRO_HALO    = 2.16
PIN_CHANNEL   = 12.96
WINDOW_WIDTH  = 54

PIN_LAYER_NS  = M5
PIN_LAYER_EW  = M4
MIN_LAYER     = M2
MAX_LAYER     = M7
TAP_DISTANCE  = 25

# POWER GRID

PDN_M5_PITCH  = 5.4
PDN_M6_PITCH  = 5.4
PDN_M7_PITCH  = 21.6
PDN_M7_WIDTH  = 0.544

# PLACEMENT

PLACE_DENSITY = 0.62
SETUP_MARGIN  = 0
TNS_PERCENT   = 100
# Each lane owns half of the 484 um core (242 um), and 18 um more reaches
# its synchronizers on the centre line.
LANE_CLOCK_SPAN = 260

# SCAN

SCAN_CHAINS   = 16
SCAN_BUFFER   = BUFx2_ASAP7_75t_L

# CLOCK TREES

# Corners for repair after the tree: SS for setup, FF for hold, each with the macros' typical view.
# Clock buffers, clock muxes and clock gates are SLVT, for insertion delay.
CORNERS       = slow fast
CLOCK_VT      = SL
CLOCK_LEF     = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(CLOCK_VT)_1x_220121a.lef
open_gates    = $(patsubst $(PLATFORM_DIR)/lib/NLDM/%,$(LIB_CACHE)/seq/%,$(1))
SLOW_LIBS     = $(call open_gates,$(call corner_libs,SS,$(VT_TAGS) $(CLOCK_VT)))
FAST_LIBS     = $(call open_gates,$(call corner_libs,FF,$(VT_TAGS) $(CLOCK_VT)))
SDC_SHIFT     = flow/cfec_shift.sdc
# The distribution (every clock net whose loads are buffers, muxes or clock
# gates) is routed on M6 and M7 at minimum width and twice the minimum
# spacing. Run r19 drew it 0.16 um wide, which broke the deck's M6 and M7
# rules (flow/clock_ndr.tcl), and the extraction (the kit's rules) gave
# that wire a minimum-width wire's resistance (11.9 ohm/um on M6). Its wire
# models are fitted on run r19's routed extraction: nets that drive buffers
# and muxes only (runs, trunk segments) at 16 ohm/um, nets that drive clock
# gates too (ribs) at 25 ohm/um, with the capacitance of make clock-rc's
# trunk and rib levels (0.143 and 0.146 fF/um). On r19's trees this puts
# 94% of the 1,748 distribution loads within 10 ps of the routed arrival
# (RMS 5.9 ps), against 26% for the first model (2.4 ohm/um, 0.23 fF/um).
# Leaf and gate nets keep the calibrated leaf model, and later stages
# estimate any clock net with CLOCK_WIRE_RC.
CLOCK_LAYERS  = M6-M7
CLOCK_WIRE_RC = 0.0261 0.168
CLOCK_LEAF_RC = 0.0563 0.178
CLOCK_TRUNK_RC = 0.016 0.143
CLOCK_RIB_RC  = 0.025 0.146
CTS_BUFFERS   = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
# Clusters of ten sinks within 20 um: core_clk's skew at placement fell
# from 205 to 182 ps and its worst clock slew from 120 to 67 ps.
CTS_CLUSTER_SIZE = 10
CTS_CLUSTER_DIAMETER = 20
# Each clock gate is cloned so that it drives at most CLOCK_GATE_SIZE flops
# within CLOCK_GATE_DIAMETER um directly, as a leaf.
CLOCK_GATE_SIZE = 16
CLOCK_GATE_DIAMETER = 20
CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
# H-tree levels below each domain's root, and the buffer of its nodes and of
# the runs from the clock ports to the muxes (one every CLOCK_RUN_STEP um).
HTREE_LEVELS  = lane0 2 lane1 3 ring 0
# Domains on a trunk with ribs, each with its columns, trunk segments and
# loads per rib. A rib with a load farther than CLOCK_RIB_REACH um from the
# trunk has its buffer among its loads: in run r19, ribs that reached more
# than 30 um read 58.9 ps of worst load slew on average, the rest 36.3.
CLOCK_FISHBONE = lane0 {16 2 16} lane1 {24 2 16} core {32 8 16}
CLOCK_RIB_REACH = 25
# A half buffer stands this fraction of the way from the root to the middle
# of its segments: at the middle, the core's root net read 59.9 ps at the
# halves and both got a slew buffer; at 0.85 half 0's net read 55.1 ps.
CLOCK_HALF_REACH = 0.9
HTREE_BUFFER  = BUFx24_ASAP7_75t_SL
# A BUFx24 at SS drives 130 um of the trunk model with about 46 ps of
# far-end slew (0.583 ps/fF at its output and the wire's own RC).
CLOCK_RUN_STEP = 130
# Each tap drives leaf buffers over groups of at most CLOCK_LEAF_SIZE sinks
# within CLOCK_LEAF_DIAMETER um.
CLOCK_LEAF_SIZE = 24
CLOCK_LEAF_DIAMETER = 30
CLOCK_LEAF_BUFFER = BUFx24_ASAP7_75t_SL
# Longest clock wire without a buffer (um), for clock slew at the pins.
CLOCK_WIRE_LENGTH = 130
# Clock-path slew targets (ps) on the calibrated wire model at the tree stage,
# each under the SDCs' 65 ps by what the routing adds to the estimate
# (flow/clock_slew.tcl). Leaf nets get buffers over CLOCK_SLEW_TARGET, those
# within CLOCK_SLEW_GROUP um sharing one. Trunk nets (every load a clock
# buffer) are split over CLOCK_TRUNK_SLEW_TARGET, and the legs of a clock
# mux get repeaters over it. Ribs (trunk nets with clock gates among their
# loads) are split over CLOCK_RIB_SLEW_TARGET: a clock gate's clock pin is
# held to the limit as a register clock pin. The routing reads trunk and rib
# loads up to about 20 ps over the estimate, most where loads crowd.
CLOCK_SLEW_TARGET = 55
CLOCK_TRUNK_SLEW_TARGET = 45
CLOCK_RIB_SLEW_TARGET = 40
# A leg of a clock mux over the trunk target gets its repeater this fraction
# of the way from its driver to its loads: on the trunk model, 100 um of leg
# and seven buffer inputs at its end give both wires about 8 ps of Elmore
# delay at 0.7.
CLOCK_LEG_REACH = 0.7
CLOCK_SLEW_GROUP = 40
# Passes of the parallel split of distribution nets over the target, ahead of
# the series repair (split_distribution_slew, flow/clock_slew.tcl).
CLOCK_SPLIT_PASSES = 6
CLOCK_NDR_LAYERS = M6:M7
CLOCK_NDR_SPACING = 2
# After the tree, the groups of flops of these domains whose mean arrival is
# off the free tree's mean by more than the tolerance (ps) move or get delay
# cells of about the given delay.
CLOCK_BALANCE_DOMAINS =
CLOCK_BALANCE_TOLERANCE = 10
CLOCK_PAD_CELL = BUFx2_ASAP7_75t_L
CLOCK_PAD_DELAY = 15
# Macros are clocked this much ahead of the mean flop of their tree (ps).
MACRO_CLOCK_LEAD = 20
MACRO_CLOCK_BUFFER = BUFx24_ASAP7_75t_SL
MACRO_CLOCK_BUFFER_DELAY = 25
# scan_clk runs to each mux through a buffer every SCAN_CLOCK_STEP um, and is
# padded by SCAN_CLOCK_PAD buffers of about SCAN_CLOCK_PAD_DELAY ps each at SS.
SCAN_CLOCK_BUFFER = BUFx24_ASAP7_75t_SL
SCAN_CLOCK_STEP = 130
SCAN_CLOCK_PAD = BUFx2_ASAP7_75t_SL
SCAN_CLOCK_PAD_DELAY = 16
# Hold margins (ps) at the tree, where routing will add delay, and in the ECO,
# whose parasitics are extracted at each corner. With 15 ps at the tree the
# first pass of this netlist inserted 16,870 hold buffers.
HOLD_MARGIN   = 5
ECO_HOLD_MARGIN = 10

# ROUTING

# Uniform capacity reduction for estimates, then per layer at global routing,
# heavier on the lower layers that pin access crowds.
ROUTE_ADJUSTMENT = 0.25
LAYER_ADJUSTMENTS = M2 0.5 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15
ROUTE_ITERATIONS = 64
# Setup margin of the repair on the routed design (ps). In run r08 the
# functional round's routed result came out 11.9 ps below its last view
# (+10 aimed, -1.9 on our extraction, +0.3 at sign-off), so 20 ps aims at a
# few ps left at sign-off.
ECO_SETUP_MARGIN = 20
# Slew margin (%) of the design-rule repair after the ECO's hold repair.
ECO_SLEW_MARGIN = 10
# Data slew (ps) on the extraction: the functional and the last round split
# every net with a load over ECO_DATA_SLEW (Liberty's 320 ps less the
# design-rule repair's 10% and a little) into groups of loads within
# ECO_DATA_GROUP um, each behind an ECO_DATA_BUFFER at its centroid. In run
# r10 the last round's design-rule repair left 47 scan-enable pins of clock
# gates at up to 437 ps at SS on nets that it had judged met on estimates.
ECO_DATA_SLEW = 280
ECO_DATA_GROUP = 20
ECO_DATA_BUFFER = BUFx4f_ASAP7_75t_R
# Setup margin (ps) of the threshold swaps on the extraction of the last
# round's routing (flow/eco_timing.tcl). In run r11 that routing read
# -6.2 ps at sign-off where the round's own view had read +21.04 ps.
ECO_TIMING_MARGIN = 15
# Data slew (ps) on that extraction: nets with a load over ECO_FINAL_SLEW are
# split as in the rounds (ECO_DATA_GROUP, ECO_DATA_BUFFER). Liberty's limit
# is 320 ps; on run r13's routing one net was over 300 ps and 115 over 240,
# among them setup-critical clock-gate enables (flow/eco_timing.tcl).
ECO_FINAL_SLEW = 300
# Each group of that split gets an ECO_FINAL_BUFFER. In run r14 a BUFx4f,
# as in the rounds, took 66 scan-enable loads within 20 um and read
# 339.5 ps at sign-off; on that extraction a BUFx6f read 240 ps, a BUFx12f
# 147 ps and a BUFx16f 126 ps.
ECO_FINAL_BUFFER = BUFx12f_ASAP7_75t_R
# Hold margin (ps) of the last stage (flow/eco_hold.tcl), which times each
# mode at the fast corner alone, as sign-off does, on the extraction of the
# routed database; and the most buffers that it may add.
ECO_LAST_HOLD_MARGIN = 5
ECO_LAST_HOLD_LIMIT = 200

# FINISHING

# Fill in every gap, taps kept. The placer fills next to each cell with the
# fill of its flavour, so every flavour in use needs its own.
FILL_CELLS    = $(foreach vt,$(VT_TAGS) $(CLOCK_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
CELL_GDS      = $(foreach vt,$(VT_TAGS) $(CLOCK_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
