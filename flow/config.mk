# kit
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SITE := asap7sc7p5t
export THREADS := 4

kit_libs = $(foreach vt,$(2),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIBS_SS := $(call kit_libs,SS,LVT RVT SLVT)
export LIBS_TT := $(call kit_libs,TT,LVT RVT SLVT)
export LIBS_FF := $(call kit_libs,FF,LVT RVT SLVT)

# the kit's own exclusions, and DFFHQx4, which has no scan twin
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# synthesis
export SYNTH_LIBS := $(call kit_libs,SS,LVT RVT)
export SYNTH_CLOCK_PS := 909
export SYNTH_FLOP := DFFHQNx1_ASAP7_75t_L
export SYNTH_FLOP_LIB := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export SYNTH_TIE_LOW := TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER := BUFx2_ASAP7_75t_L A Y
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.9

# scan replacement
export SCAN_ENABLE_PORT := scan_en

# floorplan
export CORE_UTILIZATION := 0.53
export CORE_MARGIN := 1.08
export MACRO_HALO := 2.16
export MIN_ROW_WIDTH := 14.0
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25
export CLOCK_PORT := clk
export PIN_LAYER := M5

# placement
export PLACE_DENSITY := 0.60
export SLVT_MAX_SHARE := 0.25

# trial IR drop
export IR_LOGIC_MW := 18.0
export IR_MACRO_MW := 4.0
export IR_POWER_SCALE := 1.25
export IR_LIMIT_PCT := 0.4

# routing, lane level
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
export MIN_CLOCK_LAYER := M4
# Lighter on the upper layers, where the memories' M4 pins and the spine's M5
# ports crowd the edges: 0.5 everywhere overflowed there.
export ROUTING_ADJUSTMENTS := M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2
export GRT_WNS_LIMIT_PS := -45
export GRT_SLEW_MARGIN := 30
export SLEW_LIMIT_PS := 320
export CLOCK_SINK_SLEW_PS := 100
export GRT_HOLD_FLOOR_PS := 8
export ROUTE_THREADS := 8

# fill, extraction and stream
export FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY := fakeram.*

# scan chains
export SCAN_MAX_LENGTH := 1000
export SCAN_SYNC_FIRST_STAGE := sync\.chain\[0\]_reg
# the top's scan ports pass an AND gate with scan_en
export SCAN_PORT_GATE := AND2x2_ASAP7_75t_L

# clock tree and its timing repair
export CTS_GATE := ICGx2_ASAP7_75t_SL
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_WIRE_LAYER := M5
export CTS_ARGS := -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 -balance_levels
# A memory clock pin is one small load, and a BUFx16f there was the lane's
# worst point of supply drop.
export CTS_MEMORY_BUFFER := BUFx4f_ASAP7_75t_SL
export CTS_BALANCE_PS := 12
export CTS_MAX_INSERTION_PS := 180
export SETUP_MARGIN_PS := 5
export HOLD_MARGIN_PS := 10
export HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
export MAX_BUFFER_PERCENT := 40

# routed-database repair
export ECO_BUFFER := BUFx4f_ASAP7_75t_L

# hold touch-up after the repair's route: the margin at FF. The touch-up
# swaps threshold voltages and reads neither of the next two, which belonged
# to its delay-cell version (TOUCH_CELL_SS_PS, the hold cell's delay at SS,
# and TOUCH_NEIGHBOUR_UM, the reach of the cleared neighbours); they stay in
# the stage's settings until the lane is next rebuilt, since taking them out
# changes the stage's stamp and rebuilds the lane and the top after it.
export TOUCH_HOLD_MARGIN_PS := 2
export TOUCH_CELL_SS_PS := 60
export TOUCH_NEIGHBOUR_UM := 2
