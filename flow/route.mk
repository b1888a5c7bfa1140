# Stages after placement

# Corners
# Setup is repaired at SS, hold at SS and FF. The SRAMs have a typical view only, which every corner reads.
tt_libs = $(subst _SS_,_TT_,$(call ss_libs,$(1)))
ff_libs = $(subst _SS_,_FF_,$(call ss_libs,$(1)))
export LIBERTY_SS = $(LIBERTY_LVT) $(LIBERTY_SLVT)
export LIBERTY_TT = $(call tt_libs,LVT) $(call tt_libs,SLVT)
export LIBERTY_FF = $(call ff_libs,LVT) $(call ff_libs,SLVT)
export ROUTE_CORNERS = ss ff
export HOLD_MARGIN = 10
export REPAIR_TNS_PERCENT = 100
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Scan stitching
export PLACED_CHECKPOINT = 3_4_repair.odb
export SCAN_FLOP_CELLS = SDFH*
export SCAN_CLOCK_CHAINS = clk 7 hclk 1
export SYNC_FIRST_STAGE = *.stage1_q*
SCAN_STITCH_SETTINGS = PLACED_CHECKPOINT SCAN_FLOP_CELLS SCAN_CLOCK_CHAINS SYNC_FIRST_STAGE PASS_BUFFER CLOCK_PORTS \
	MAX_UTILIZATION MAX_DISPLACEMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER

# Clock tree
export CLOCK_PORTS = clk hclk
export SRAM_CLOCK_PINS = clk rclk wclk
export CLOCK_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx12_ASAP7_75t_L
export CTS_SETUP_MARGIN = 0
export CTS_MAX_UTILIZATION = 75
CTS_SETTINGS = ROUTE_CORNERS CLOCK_PORTS SRAM_CLOCK_PINS CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_SETUP_MARGIN \
	CTS_MAX_UTILIZATION HOLD_MARGIN REPAIR_TNS_PERCENT MAX_DISPLACEMENT DONT_USE

# Global route
# Capacity taken off each layer: most off M2 and M3, which take the cells' pin access and held 66% of the detailed
# wiring with a flat 0.25 (run 08), so that global routes go up to M4 to M7.
export ROUTING_ADJUSTMENTS = M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.15
export CONGESTION_ITERATIONS = 50
export ROUTE_SETUP_MARGIN = 0
export ROUTE_MAX_UTILIZATION = 80
# Slew and capacitance margins in percent, and the hold margin in ps, of the repair with routed parasitics.
# Detailed routing takes some of the hold slack: run 11 repaired to 10 ps here and came out at +2.8 ps (FF).
# 14 ps found 1,413 endpoints to repair on run 11's tree, against 246 at 10 ps.
export ROUTE_SLEW_MARGIN = 20
export ROUTE_CAP_MARGIN = 10
export ROUTE_HOLD_MARGIN = 10
GLOBAL_ROUTE_SETTINGS = ROUTE_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENTS \
	CONGESTION_ITERATIONS ROUTE_SETUP_MARGIN ROUTE_MAX_UTILIZATION ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN \
	ROUTE_HOLD_MARGIN REPAIR_TNS_PERCENT MAX_DISPLACEMENT DONT_USE

# Detailed route
export DETAIL_ROUTE_ITERATIONS = 64
DETAIL_ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER DETAIL_ROUTE_ITERATIONS

# Filler cells
export FILL_CELLS = $(foreach flavor,L SL,FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor))
FILL_SETTINGS = FILL_CELLS

# Final database and views
export PHYSICAL_CELLS = $(FILL_CELLS) $(TAP_CELL)
FINAL_SETTINGS = ROUTE_CORNERS PHYSICAL_CELLS RCX_RULES SRAM_CLOCK_PINS

# GDS merge
KLAYOUT ?= klayout
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fake.*
GDS_SETTINGS = KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY TECH_LEF CELL_LEFS MACRO_LEFS

# Routed wire density map
export DENSITY_LAYERS = M2 M3 M4 M5 M6 M7
export DENSITY_TILE_UM = 4.32
DENSITY_SETTINGS = DENSITY_LAYERS DENSITY_TILE_UM KLAYOUT_TECH TECH_LEF CELL_LEFS MACRO_LEFS

# Hand-off views
# The run that the views' headers name
export HANDOFF_RUN = 18
HANDOFF_CORNERS = ss tt ff
HANDOFF_SETTINGS = RCX_RULES LIBERTY_SS LIBERTY_TT LIBERTY_FF HANDOFF_DATABASE HANDOFF_RUN

# Timing ECO
# The ECO repairs against the final stage's parasitics. The 10 ps of hold margin in the earlier stages cover the
# change from estimated to extracted parasitics (run 09: 9.6 ps at FF after global route, 2.9 ps once routed).
# The database that is signed off: the routed block after the timing ECO
FINAL = 7_eco
export ECO_SETUP_MARGIN = 0
# Keep 6 ps of hold inside the block for the front-end top: flat timing at an ASAP7 top has read hold inside a block
# 4 to 6 ps worse than the block alone (Integration notes, Hold margin).
# Run 17: 23 hold buffers.
export ECO_HOLD_MARGIN = 6
# Wires within this distance (um) of an ECO cell are taken up and routed again. ECO_ROUTE: incremental, which
# falls back to full on DRT-1231, or full (flow/eco.tcl, Route). Incremental routing stopped 70 to 100 minutes in
# on run 11's ECO, and full routing took 64 minutes in run 17, so full is the default.
export ECO_REROUTE_HALO = 1.08
export ECO_ROUTE = full
ECO_SETTINGS = ROUTE_CORNERS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_REROUTE_HALO ECO_ROUTE REPAIR_TNS_PERCENT ROUTE_MAX_UTILIZATION \
	DETAIL_ROUTE_ITERATIONS FILL_CELLS PHYSICAL_CELLS RCX_RULES

.PHONY: route scan_stitch cts global_route detail_route fill final gds density picture image_final handoff views eco \
	scan_sim

route: gds density picture

# Inputs of the stages that load both corners
CORNER_INPUTS = flow/load_corners.tcl $(SDC_FUNC) constraints/cfr_interface.sdc

# Merge a routed DEF with the kit's cell GDS: name, DEF
define run_klayout
	@mkdir -p $(B)/logs
	@echo "$(1): running flow/gds.py, log $(B)/logs/$(1).log"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(2) -rd gds_file=$@ > $(B)/logs/$(1).log 2>&1 \
		|| (tail -25 $(B)/logs/$(1).log; false)
	@grep -h "^\[cfr\] error" $(B)/logs/$(1).log || true
endef

# Scan chains
scan_stitch: $(B)/4_1_scan.odb
$(B)/4_1_scan.odb: $(call hashes,$(B)/$(PLACED_CHECKPOINT) flow/scan_stitch.tcl $(OPENROAD_INPUTS) $(TIMING_INPUTS)) \
		$(B)/settings/SCAN_STITCH.txt
	$(call run_openroad,4_1_scan,scan_stitch)

# Clock tree
cts: $(B)/4_2_cts.odb
$(B)/4_2_cts.odb: $(call hashes,$(B)/4_1_scan.odb flow/cts.tcl $(CORNER_INPUTS)) $(B)/settings/CTS.txt
	$(call run_openroad,4_2_cts,cts)

# Global route
global_route: $(B)/5_1_grt.odb
$(B)/5_1_grt.odb: $(call hashes,$(B)/4_2_cts.odb flow/global_route.tcl $(CORNER_INPUTS)) \
		$(B)/settings/GLOBAL_ROUTE.txt
	$(call run_openroad,5_1_grt,global_route)

# Detailed route
detail_route: $(B)/5_2_route.odb
$(B)/5_2_route.odb: $(call hashes,$(B)/5_1_grt.odb flow/detail_route.tcl $(OPENROAD_INPUTS)) \
		$(B)/settings/DETAIL_ROUTE.txt
	$(call run_openroad,5_2_route,detail_route)

# Filler cells
fill: $(B)/5_3_fill.odb
$(B)/5_3_fill.odb: $(call hashes,$(B)/5_2_route.odb flow/fill.tcl $(OPENROAD_INPUTS)) $(B)/settings/FILL.txt
	$(call run_openroad,5_3_fill,fill)

# Final database, DEF, netlist, SDC, parasitics and abstract
final: $(B)/6_final.odb
$(B)/6_final.odb $(B)/6_final.def $(B)/6_final.v $(B)/6_final.sdc $(B)/6_final.spef $(B)/6_final.lef &: \
		$(call hashes,$(B)/5_3_fill.odb flow/final.tcl flow/report_sram.tcl $(CORNER_INPUTS)) $(B)/settings/FINAL.txt
	$(call run_openroad,6_final,final)

# GDS
gds: $(B)/6_final.gds
$(B)/6_final.gds: $(call hashes,$(B)/6_final.def flow/gds.py) $(B)/settings/GDS.txt
	$(call run_klayout,6_gds,$(B)/6_final.def)

# Routed wire density map
density: $(B)/6_wire_density.png
$(B)/6_wire_density.png: $(call hashes,$(B)/6_final.def flow/density.py) $(B)/settings/DENSITY.txt
	@mkdir -p $(B)/logs $(B)/reports
	@echo "density: running flow/density.py, log $(B)/logs/6_density.log"
	@$(KLAYOUT) -zz -r flow/density.py > $(B)/logs/6_density.log 2>&1 || (tail -25 $(B)/logs/6_density.log; false)
	@grep -h "^\[cfr\]" $(B)/logs/6_density.log | grep -v "^\[cfr\] M[0-9]" || true

# Routed layout picture
picture: $(B)/6_final.png
$(B)/6_final.png: $(call hashes,$(B)/6_final.gds flow/picture.py)
	@echo "picture: running flow/picture.py, log $(B)/logs/6_picture.log"
	@$(KLAYOUT) -zz -r flow/picture.py > $(B)/logs/6_picture.log 2>&1 || (tail -25 $(B)/logs/6_picture.log; false)
	@grep -h "^\[cfr\]" $(B)/logs/6_picture.log || true

# Picture of the signed-off block for the README: cells by band, SRAMs, pins and straps
image_final: $(B)/7_bands.png
$(B)/7_bands.png: export IMAGE_DATABASE = $(FINAL)
$(B)/7_bands.png: export IMAGE_NAME = 7_bands
$(B)/7_bands.png: $(call hashes,$(B)/$(FINAL).odb flow/image.tcl flow/image.py flow/bands.tcl)
	@mkdir -p $(B)/logs
	@echo "image_final: writing $@"
	@($(OPENROAD) flow/image.tcl && $(KLAYOUT) -b -r flow/image.py) > $(B)/logs/7_image.log 2>&1 \
		|| (tail -25 $(B)/logs/7_image.log; false)

# Hand-off views
# Each timing view is written in a session with its corner alone, because with several loaded every view gets
# the slow corner's clock-to-output.
HANDOFF = $(B)/handoff
export HANDOFF_DATABASE = $(FINAL)
handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(addprefix $(HANDOFF)/$(DESIGN),.lef _func.sdc _shift.sdc .v .gds)
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: export HANDOFF_CORNER = $*
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: \
		$(call hashes,$(B)/$(FINAL).odb flow/handoff.tcl $(CORNER_INPUTS)) $(B)/settings/HANDOFF.txt
	@mkdir -p $(HANDOFF)
	$(call run_openroad,handoff_$*,handoff)
# The abstract and each mode's constraints are written in a session of their own.
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_func.sdc &: export HANDOFF_MODE = func
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_func.sdc &: $(call hashes,$(B)/$(FINAL).odb flow/handoff_abstract.tcl \
		flow/abstract_obs.py $(CORNER_INPUTS)) $(B)/settings/HANDOFF.txt
	@mkdir -p $(HANDOFF)
	$(call run_openroad,handoff_func,handoff_abstract)
	python3 flow/abstract_obs.py $(HANDOFF)/$(DESIGN).lef.abstract $(HANDOFF)/$(DESIGN).lef
$(HANDOFF)/$(DESIGN)_shift.sdc: export HANDOFF_MODE = shift
$(HANDOFF)/$(DESIGN)_shift.sdc: $(call hashes,$(B)/$(FINAL).odb flow/handoff_abstract.tcl $(CORNER_INPUTS) \
		$(SDC_SHIFT)) $(B)/settings/HANDOFF.txt
	@mkdir -p $(HANDOFF)
	$(call run_openroad,handoff_shift,handoff_abstract)
$(HANDOFF)/$(DESIGN).%: $(B)/$(FINAL).%
	@mkdir -p $(HANDOFF)
	cp $< $@

# Copy the text views that the top reads into views/, for committing
# The netlist, SPEF and GDS stay in the build folder. latency.txt is written by make signoff after its sign-off run.
VIEW_FILES = $(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN)_func.sdc \
	$(DESIGN)_shift.sdc
views: handoff
	@mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) views/
	@if [ -f $(HANDOFF)/latency.txt ]; then cp $(HANDOFF)/latency.txt views/; \
	else echo "views: no $(HANDOFF)/latency.txt yet, views/latency.txt left as it is"; fi

# SRAM paths of the signed-off database (Design review, DR-11 and DR-14)
.PHONY: sram_report
sram_report: $(B)/reports/$(FINAL)_sram_paths.txt
$(B)/reports/$(FINAL)_sram_paths.txt: export REPORT_STAGE = $(FINAL)
$(B)/reports/$(FINAL)_sram_paths.txt: $(call hashes,$(B)/$(FINAL).odb $(B)/$(FINAL).spef flow/report_final_sram.tcl \
		flow/report_sram.tcl $(CORNER_INPUTS)) $(B)/settings/ECO.txt
	$(call run_openroad,$(FINAL)_sram_report,report_final_sram)

# Clock insertion delay of the signed-off database, one corner a session (Integration notes, Clocks)
.PHONY: insertion_report
insertion_report: $(foreach corner,$(HANDOFF_CORNERS),$(B)/reports/$(FINAL)_insertion_$(corner).txt)
$(B)/reports/$(FINAL)_insertion_%.txt: export CORNER = $*
$(B)/reports/$(FINAL)_insertion_%.txt: export FINAL := $(FINAL)
$(B)/reports/$(FINAL)_insertion_%.txt: $(call hashes,$(B)/$(FINAL).odb $(B)/$(FINAL).spef scripts/report_insertion.tcl \
		$(SDC_FUNC))
	@mkdir -p $(@D)
	@echo "insertion_report: $*, $@"
	@$(OPENROAD) scripts/report_insertion.tcl > $@.new 2>&1 || (tail -25 $@.new; false)
	@mv $@.new $@

# Timing ECO on the routed block
eco: $(B)/7_eco.gds
$(B)/7_eco.odb $(B)/7_eco.def $(B)/7_eco.v &: $(call hashes,$(B)/6_final.odb $(B)/6_final.spef flow/eco.tcl \
		$(CORNER_INPUTS)) \
		$(B)/settings/ECO.txt
	$(call run_openroad,7_eco,eco)
$(B)/7_eco.gds: $(call hashes,$(B)/7_eco.def flow/gds.py) $(B)/settings/GDS.txt
	$(call run_klayout,7_gds,$(B)/7_eco.def)

# Scan shift through every chain of the final netlist
scan_sim: $(B)/$(FINAL).odb
	scripts/scan_shift_sim $(B)/$(FINAL).odb $(B)/reports/scan_chains.txt
