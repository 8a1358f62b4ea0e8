# ============================================================================
# config.mk
# Flow settings of both levels, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
export PLATFORM_DIR           = $(FLOW_HOME)/platforms/asap7
export THREADS                = 4

# The first Vt gives the flops, tie cells and clock buffers, and synthesis
# maps to it alone. The second (FAST_VT) is left to setup repair, which
# swaps cells on failing paths to it; every other step keeps off it.
export VT_LIST                = L SL
PRIMARY_VT                    = $(firstword $(VT_LIST))
export FAST_VT                = SL

LIB_DIR                       = $(PLATFORM_DIR)/lib/NLDM
asap7_libs                    = $(call asap7_vt_libs,$(1),$(VT_LIST))
asap7_vt_libs                 = $(foreach vt,$(2), \
                                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
export LIBS_SS                = $(strip $(call asap7_libs,SS))
export LIBS_FF                = $(strip $(call asap7_libs,FF))
export LEF_FILES              = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                                $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
TILE_JSON                    ?= designs/cds_tile.json
TOP_JSON                     ?= design.json

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CLOCK_PERIOD           = 941
export SYNTH_LIBS             = $(strip $(call asap7_vt_libs,SS,$(PRIMARY_VT)))
export ABC_DRIVER             = BUFx2_ASAP7_75t_$(PRIMARY_VT)
export ABC_LOAD               = 3.898
export TIEHI_CELL             = TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
export TIELO_CELL             = TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
export BUFFER_CELL            = BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y

# Every flop maps to DFFHQNx1, whose scan twin is SDFHx1. The clock gates
# are instantiated in the RTL and are not inferred.
export SYNTH_DONT_USE         = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* \
                                DFFHQNx2* DFFHQNx3* DFFASRHQNx1* DHL* DLL*

# ----------------------------------------------------------------------------
# Floorplan (tile)
# ----------------------------------------------------------------------------
export CORE_UTILIZATION       = 52
export CORE_ASPECT            = 2.5
export CORE_MARGIN_X          = 0.432
export CORE_MARGIN_Y          = 0.54
export DIE_STEP_X             = 0.432
export DIE_STEP_Y             = 0.54
export PIN_LAYERS             = M3 M5
export PIN_DEPTH              = 0.2
export UNLOAD_PIN_SIDE        = south
export SPINE_PIN_SIDE         = north
export TAP_CELL               = TAPCELL_ASAP7_75t_$(PRIMARY_VT)
export TAP_DISTANCE           = 25
export TAP_RULE               = 30
export POWER_PIN_LAYER        = M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_FLOP              = SDFHx1_ASAP7_75t_$(PRIMARY_VT)
export PLAIN_FLOP             = DFFHQNx1_ASAP7_75t_$(PRIMARY_VT)
export SCAN_CHAINS            = 4
export CHAIN_BALANCE          = 1

# Functional mode holds these ports by case analysis, so buffer_ports
# passes over them and repair_design leaves their nets alone.
export CASE_PORTS             = scan_en test_mode

# The stitch stage buffers the scan ports of the chains it builds.
export SCAN_PORT_BUFFERS      = 1

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
export FLOW_CORNERS           = SS FF
export TIMING_CORNER          = SS
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export MIN_CLOCK_LAYER        = M4
export PLACE_DENSITY          = 0.65
export SETUP_MARGIN           = 0
export WNS_TARGET             = -47
export PNR_DONT_USE           = *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG* \
                                ASYNC_DFF* DFFASRHQNx1*
export PORT_BUFFER            = BUFx2_ASAP7_75t_$(PRIMARY_VT)
export PLACE_SLEW_MARGIN      = 0
export PLACE_CAP_MARGIN       = 0

# Edge buffers beside block inputs and output ports whose driver lies
# farther than the distance (um). The tile has none.
export EDGE_BUFFER_DISTANCE   =
export BLOCK_INPUT_BUFFER     =
export BLOCK_CLOCK_PINS       =
export PORT_EDGE_BUFFER       =

# Scripts that report on the placed level, and the placed abstract
export PLACE_REPORTS          =
export PLACE_ABSTRACT         = 1

# Repair removes synthesis buffers and adds its own, so the placed
# utilization may move either way from the start.
export PLACED_UTILIZATION_MIN = 48
export PLACED_UTILIZATION_MAX = 60

# ----------------------------------------------------------------------------
# Level scripts
# ----------------------------------------------------------------------------
# The stages from the clock tree on source the level's checks of its
# views and its clock trunk from these, both empty for the tile.
export LEVEL_CHECKS           =
export CLOCK_TRUNK            =

# Clocks whose leaf nets are held to a sink span, with the span in um
export LEAF_SPAN_LIMITS       =

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Extraction after routing put the rotator's select nets, 90 loads each, up
# to 18 ps over the 320 ps slew limit, where global-route estimates had 200
# to 254 ps. Repairs after placement keep 20% and split such nets.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export MAX_FANOUT             = 32

export CTS_BUFFERS            = BUFx4_ASAP7_75t_$(PRIMARY_VT) BUFx8_ASAP7_75t_$(PRIMARY_VT) \
                                BUFx12_ASAP7_75t_$(PRIMARY_VT)
export CTS_ROOT_BUFFER        = BUFx12_ASAP7_75t_$(PRIMARY_VT)

# Buffer and largest register group behind a clock gate. A BUFx16f with all
# 96 registers of a gate reached 91 ps of clock slew at TT in placement
# estimates, against the 60 ps limit. Halves of 48 on a BUFx12f reached 35
# there and 52.6 ps on the routed tile (run pwr-01).
export GATED_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_$(PRIMARY_VT)
export GATED_CLOCK_FANOUT     = 48

# Setup repairs after the tree keep 40 ps, which also keeps hold buffers off
# the long paths of the spine inputs. At 10 ps one such buffer cost a
# cfg_rows path 78 ps at SS.
export POST_TREE_SETUP_MARGIN = 40
export REPAIR_MISSES_FIRST    = 0
export HOLD_MARGIN            = 10
export HOLD_BUFFER            = HB4xp67_ASAP7_75t_$(PRIMARY_VT)
export HOLD_BUFFER_PERCENT    = 20

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export GRT_LAYER_ADJUSTMENT   = 0.25
export GRT_ITERATIONS         = 50

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
export ROUTE_THREADS          = 4
export ROUTE_END_ITERATION    = 64
export ROUTE_KEEP_MARKERS     = 0

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The last setup misses, slew misses and router markers are mended on the
# routed database with extracted wires: resized or new cells and marker
# nets are routed again, the rest stays as routed. A swap to the fast Vt
# keeps the cell's footprint and pins, so it moves nothing.
export ECO_SETUP_MARGIN       = 10
export ECO_SLEW_MARGIN        = 10
# The kit cells' slew limit (ps), their Liberty's default_max_transition
export ECO_SLEW_LIMIT         = 320
export ECO_KEEP_OUT           = 0.5
export ECO_KEEP_OUT_Y         = 1.08
export ECO_STRAP_LAYER        = M7
# Input pins of a hardened level (the tiles, at the top), whose views
# set no slew limit and take their values at the SDC's driving-cell edge:
# an edge over ECO_PIN_SLEW_LIMIT (ps, slow corner) gets ECO_EDGE_BUFFER
# beside the pin, and hold slack under ECO_PIN_HOLD_MARGIN (ps) gets
# ECO_HOLD_CELL there, if setup keeps ECO_PIN_SETUP_RESERVE (ps). The
# margin covers the 16.5 ps by which flat timing read such pins worse than
# the views in run full-06 (eco.tcl); the slew limit is the edge that run
# full-05's views were written for.
export ECO_PIN_SLEW_LIMIT     = 100
export ECO_EDGE_BUFFER        = BUFx4f_ASAP7_75t_$(PRIMARY_VT)
export ECO_PIN_HOLD_MARGIN    = 22
export ECO_PIN_SETUP_RESERVE  = 80
export ECO_HOLD_CELL          = HB2xp67_ASAP7_75t_$(PRIMARY_VT)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
export ROUTED_STAGE           = 6_2_eco
# The filler placer wants fill of every Vt that stands in a row (DPL-0050),
# so the list holds each flavour's set.
export FILL_CELLS             = $(foreach vt,$(VT_LIST), \
                                  $(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5, \
                                    $(cell)_ASAP7_75t_$(vt)))

# ----------------------------------------------------------------------------
# Final and views
# ----------------------------------------------------------------------------
export LIBS_TT                = $(strip $(call asap7_libs,TT))
export RCX_RULES              = $(PLATFORM_DIR)/rcx_patterns.rules
export STREAM_LAYERS          = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS               = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Clock edge at a tile's clk pin that the tile's timing views assume, in ps
# by corner: the middle of the eight pins' edges on the routed top of run
# full-07 (37.4 to 49.4 ps at SS, 31.3 to 41.9 at TT, 29.0 to 38.6 at FF).
# make check-tile-clock-edge fails when any pin's edge differs by more than
# the tolerance (ps), which moves the views' clock-to-output arcs by at
# most 2.4 ps.
export TILE_CLOCK_SLEW           = SS 43.4 TT 36.6 FF 33.8
export TILE_CLOCK_SLEW_TOLERANCE = 8

# Data inputs of the tile's timing views, on trial (run full-05): the edge
# (ps by corner) at which the model's single setup and hold values are
# taken, with no driving cell; the slew limit (ps) that each input then
# carries, which the top repairs to and its sign-off judges; and the guard
# (ps) added to each hold value for what the model leaves out (views.tcl
# gives the figures of run full-03). A fast edge keeps hold on the safe
# side; the limit bounds the setup that a slower edge costs. Left empty,
# the views are written as in release 1.0, with the SDC's driving cell on
# every data input. Run full-05 was built with these values (the same on
# make's command line):
#   TILE_INPUT_SLEW="SS 10 TT 10 FF 10" TILE_INPUT_SLEW_LIMIT=100 TILE_HOLD_GUARD=15
export TILE_INPUT_SLEW        =
export TILE_INPUT_SLEW_LIMIT  =
export TILE_HOLD_GUARD        =
