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

# Liberty for one corner, from the platform's file names. The gzipped files are unpacked under the build folder.
corner_libs   = $(foreach vt,$(VT_TAGS), \
                  $(LIB_CACHE)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib \
                  $(LIB_CACHE)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib \
                  $(LIB_CACHE)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib \
                  $(LIB_CACHE)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SS_LIBS       = $(call corner_libs,SS)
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
# Cell area from the synthesis netlist to the routed layout: scan flops, then tree, hold buffers and repair.
SCAN_GROWTH   = 0.25
ROUTED_GROWTH = 1.24
CORE_MARGIN   = 2.16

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
