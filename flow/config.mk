# design
export DESIGN       = corydalis_ftb
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export THREADS      = 4
# results repeat exactly only at the same thread counts
export ROUTE_THREADS = 15
# sign-off jobs
SIGNOFF_JOBS = 12

# libraries
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
VT_TAGS = L SL
MACROS  = fakeram_256x128 fakeram7_64x256

cell_libs = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# the fakeram views are typical only, so every corner reads the same file
export MACRO_LIBS = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export SLOW_LIBS  = $(call cell_libs,SS) $(MACRO_LIBS)
export FAST_LIBS  = $(call cell_libs,FF) $(MACRO_LIBS)
export TYPICAL_LIBS = $(call cell_libs,TT) $(MACRO_LIBS)
export TECH_LEF   = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS  = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# synthesis
export SYNTH_PERIOD_PS = 943
export SYNTH_VT        = L
export SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* ASYNC* *DFFASRHQNx1*
export TIE_HIGH        = TIEHIx1_ASAP7_75t_L H
export TIE_LOW         = TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER    = BUFx2_ASAP7_75t_L A Y

# floorplan
export SITE             = asap7sc7p5t
export CORE_UTILIZATION = 53
export ASPECT_RATIO     = 1.5
export CORE_MARGIN      = 1.08
# the scan netlist's cell area at RTL freeze, which fixes the outline
export CELL_AREA_UM2    = 7894.09
export KEEPOUT_FRACTION = 0.25
export BANK_CHANNEL     = 14.0
export WEIGHT_CHANNEL   = 14.0
export MACRO_ROW_HALO   = 2.0
export TAP_CELL         = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     = 25
export PIN_LAYER_H      = M4
export PIN_LAYER_V      = M5

# power grid
export SUPPLY_PIN_LAYER = M9
# half the core strap pitch, so that a channel rail is fed as well as a row outside the channels
export CHANNEL_STRAP_REACH_UM = 2.7

# placement
export DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL
export PLACE_DENSITY     = 0.60
export PLACE_PAD_SITES   = 1
export DETAIL_PAD_SITES  = 0
export UNIT_SLACK_PS     = 50

# spare cells: one cluster at each centre (x:y in um), each with this mix, flops first
export SPARE_CLUSTERS = 41:12 95:12 125:12 155:12 185:12 215:12 222:118 \
  41:36 95:36 125:36 155:36 185:36 215:36 195:82 \
  12:62 40:62 68:62 96:62 124:62 152:62 180:62 208:62 236:62 \
  24.8:100 72.2:100 119.7:100 167.1:100 24.8:140 72.2:140 119.7:140 167.1:140 \
  205:100 235:100 201:145
export SPARE_MIX = SDFHx1_ASAP7_75t_L:4 INVx1_ASAP7_75t_L:3 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 \
  AND2x2_ASAP7_75t_L:2 OR2x2_ASAP7_75t_L:2 XNOR2x2_ASAP7_75t_L:2 AO21x1_ASAP7_75t_L:1 OA21x2_ASAP7_75t_L:1 \
  AO22x1_ASAP7_75t_L:1 BUFx2_ASAP7_75t_L:1
export SPARE_CLUSTER_HALF_UM = 4
export SPARE_CLOCK_REACH_UM  = 20
export SPARE_REACH_UM        = 40

# clock tree and timing repair
export CLOCK_WIRE_LAYER = M5
export CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER  = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export MACRO_CLOCK_REPEATER_UM = 50
export CLOCK_DELAY_BUFFER   = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_STEP_PS  = 24
export CLOCK_SKEW_GOAL_PS   = 22
export CLOCK_BALANCE_PASSES = 3
export MACRO_CLOCK_LEAD_PS  = 0
export CLOCK_SEAT_REACH_UM  = 5
export CLOCK_LEAF_REACH_UM  = 15
export CLOCK_SINK_REACH_UM  = 20
export SETUP_VT_CELLS   = *_ASAP7_75t_SL
export SETUP_MARGIN_PS  = 20
export HOLD_MARGIN_PS   = 10
export HOLD_REPAIR_ITERATIONS = 1000
export HOLD_PAD_BUFFER  = BUFx2_ASAP7_75t_L
export HOLD_PAD_STEP_PS = 10
# SRAM inputs lost 16 ps of hold between global and detailed routing
export MACRO_HOLD_MARGIN_PS = 30

# routing
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
# clock nets start on M4, because keeping them to M5 and above congested global routing
export MIN_CLOCK_ROUTING_LAYER = M4
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20
export ROUTE_SLEW_MARGIN       = 30
export ROUTING_ADJUSTMENT      = 0.25
export ROUTE_ITERATIONS        = 64

# flavour ECO on the filled block
export ECO_SWAP_ROUNDS     = 8
# paths under the sign-off setup goal of 20 ps and a 10 ps margin take SLVT cells
export ECO_SETUP_MARGIN_PS = 30
export ECO_HOLD_GUARD_PS   = 15
# sign-off limit on register clock pins at typical
export CLOCK_SLEW_LIMIT_PS = 60
export ECO_SLEW_GUARD_PS   = 0.5

# clock skew trim
# a cell within the floor of the clock's earliest sink keeps its flavour, because one swap takes up to
# about 5 ps off every sink below it
export CLOCK_SKEW_LIMIT_PS = 35
export ECO_SKEW_ROUNDS     = 8
export ECO_SKEW_GUARD_PS   = 1.5
export ECO_SKEW_FLOOR_PS   = 10

# hold repair on the extracted routed block
# the global-route estimate carries about twice the extracted wire of the shortest nets, so hold is
# repaired again here on extracted parasitics, to a margin above the sign-off goal of 6 ps
export HOLD_ECO_MARGIN_PS      = 10
export HOLD_ECO_SETUP_GUARD_PS = 5
export HOLD_ECO_ROUNDS         = 3
# loads of nets over 250 ps on the extracted block go behind buffers in groups of 12, so that the
# route taken again keeps them under the library's 320 ps
export SLEW_LIMIT_PS           = 320
export HOLD_SLEW_TARGET_PS     = 250
export HOLD_SLEW_GROUP         = 12
export HOLD_SLEW_BUFFER        = BUFx4f_ASAP7_75t_L

# fill and hand-off
export FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export CELL_GDS   = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
