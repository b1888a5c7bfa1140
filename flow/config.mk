# Flow settings

# Design and platform
export DESIGN = cfr
export BUILD_DIR ?= build/$(DESIGN)
export THREADS ?= 8
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# Slow corner cells, 0.63 V and 100 C
ss_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
export LIBERTY_LVT = $(call ss_libs,LVT)
export LIBERTY_SLVT = $(call ss_libs,SLVT)
export LIBERTY_SEQ_LVT = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# SRAM macros, typical view only
export MACRO_NAMES = fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
export LIBERTY_MACROS = $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)

# Physical views
export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(LEF_DIR)/$(name).lef)
export SITE = asap7sc7p5t

# Cells kept out of every stage
# The x1p and xp sizes crowd the pins of M1 and M2; DFFHQx4 has no scan twin.
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# Constraints
export SDC_FUNC = constraints/cfr_func.sdc
export SDC_SHIFT = constraints/cfr_shift.sdc

# Synthesis
export RTL_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_TOP = $(DESIGN)
export SYNTH_PARAMETERS = FINE_ALLOCATORS=2
export SYNTH_CLOCK_PS = 941
export SYNTH_DONT_USE = $(DONT_USE) SDF* ICG*
export TIE_HIGH = TIEHIx1_ASAP7_75t_L H
export TIE_LOW = TIELOx1_ASAP7_75t_L L
export PASS_BUFFER = BUFx2_ASAP7_75t_L A Y
SYNTH_SETTINGS = SYNTH_TOP SYNTH_PARAMETERS SYNTH_CLOCK_PS SYNTH_DONT_USE TIE_HIGH TIE_LOW PASS_BUFFER LIBERTY_LVT

# Floorplan
# The outline was frozen with the RTL at commit 1d03ecd. The floorplan stage still derives it from the netlist's
# area at the starting utilization and prints the two side by side.
export DIE_AREA = 0 0 280.80 70.20
export CORE_AREA = 1.08 1.08 279.72 69.12
export CORE_UTILIZATION = 0.52
export DIE_ASPECT = 4
export CORE_MARGIN = 1.08
FLOORPLAN_SETTINGS = DIE_AREA CORE_AREA CORE_UTILIZATION DIE_ASPECT CORE_MARGIN SITE

# Macro placement and bands
export MACRO_HALO = 1.08
export HOLD_CHANNEL = 2.16
export SPINE_MIN_ROWS = 8
MACROS_SETTINGS = MACRO_HALO HOLD_CHANNEL SPINE_MIN_ROWS

# Pin placement
export PIN_LAYER = M4
PINS_SETTINGS = PIN_LAYER

# Tap cells
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
TAPS_SETTINGS = TAP_CELL TAP_DISTANCE MACRO_HALO

# Power grid
export STRAP_PITCH = 5.4
export PIN_STRAP_PITCH = 10.8
PDN_SETTINGS = STRAP_PITCH PIN_STRAP_PITCH

# Scan flop swap
export SCAN_ENABLE_PORT = scan_en
SCAN_SETTINGS = SCAN_ENABLE_PORT

# Global placement
# The target density stands this far above the fullest band.
export PLACE_DENSITY_MARGIN = 0.05
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_LAYER = M4
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER DONT_USE LIBERTY_SLVT

# Detailed placement
export MAX_DISPLACEMENT = 80 40
DETAIL_PLACE_SETTINGS = MAX_DISPLACEMENT

# Register cloning
export MAX_REGISTER_SINKS = 24
export UPSIZE_REGISTER_SINKS = 12
CLONE_SETTINGS = MAX_REGISTER_SINKS UPSIZE_REGISTER_SINKS MAX_DISPLACEMENT

# Timing repair
export SETUP_MARGIN = 0
export MAX_UTILIZATION = 75
REPAIR_SETTINGS = SETUP_MARGIN MAX_UTILIZATION MAX_DISPLACEMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
	DONT_USE LIBERTY_SLVT
