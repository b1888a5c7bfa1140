# cfr build

include flow/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

# Keep every record and stage output
# An empty .SECONDARY would do that too, but it makes every file intermediate, and a new target on a built tree
# then runs again each stage that shares a record with it.
ifeq ($(filter notintermediate,$(.FEATURES)),)
$(error GNU make 4.4 or later is needed for .NOTINTERMEDIATE)
endif
.NOTINTERMEDIATE:

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
B = $(BUILD_DIR)

.PHONY: all synth floorplan macros pins taps pdn scan global_place detail_place clone repair place image \
	check_floorplan test_check_floorplan FORCE

all: place

# Content records
# A stage reruns when the content of an input changes, not its date: each input has an md5 record that is
# rewritten only when the content differs, and the stages depend on the records.
$(B)/hash/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
hashes = $(foreach file,$(1),$(B)/hash/$(file).md5)

# Settings records, one for each stage's variables
$(B)/settings/%.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$($*_SETTINGS),'$(name)=$($(name))') > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Inputs that every OpenROAD stage reads, and the constraints that the timing stages read
OPENROAD_INPUTS = flow/load.tcl
TIMING_INPUTS = $(SDC_FUNC) constraints/cfr_interface.sdc

# Run one OpenROAD stage: name, script
define run_openroad
	@mkdir -p $(B)/logs $(B)/reports
	@echo "$(1): running flow/$(2).tcl, log $(B)/logs/$(1).log"
	@$(OPENROAD) flow/$(2).tcl > $(B)/logs/$(1).log 2>&1 || (tail -25 $(B)/logs/$(1).log; false)
	@grep -h "^\[cfr\]" $(B)/logs/$(1).log || true
endef

# Synthesis
synth: $(B)/1_synth.v
$(B)/1_synth.v: $(call hashes,$(RTL_FILES) flow/synth.tcl) $(B)/settings/SYNTH.txt
	@mkdir -p $(B)/logs $(B)/reports
	@echo "synth: running flow/synth.tcl, log $(B)/logs/1_synth.log"
	@$(YOSYS) -c flow/synth.tcl > $(B)/logs/1_synth.log 2>&1 || (tail -25 $(B)/logs/1_synth.log; false)
	@tail -n +1 $(B)/reports/1_synth_stat.txt | grep -E "cells|Chip area" | head -3

# Floorplan
floorplan: $(B)/2_1_floorplan.odb
$(B)/2_1_floorplan.odb: $(call hashes,$(B)/1_synth.v flow/floorplan.tcl) $(B)/settings/FLOORPLAN.txt
	$(call run_openroad,2_1_floorplan,floorplan)

# Macro placement and bands
macros: $(B)/2_2_macros.odb
$(B)/2_2_macros.odb: $(call hashes,$(B)/2_1_floorplan.odb flow/macros.tcl flow/bands.tcl $(OPENROAD_INPUTS)) \
		$(B)/settings/MACROS.txt
	$(call run_openroad,2_2_macros,macros)

# Pin placement
pins: $(B)/2_3_pins.odb
$(B)/2_3_pins.odb: $(call hashes,$(B)/2_2_macros.odb flow/pins.tcl $(OPENROAD_INPUTS)) $(B)/settings/PINS.txt
	$(call run_openroad,2_3_pins,pins)

# Tap cells
taps: $(B)/2_4_taps.odb
$(B)/2_4_taps.odb: $(call hashes,$(B)/2_3_pins.odb flow/taps.tcl $(OPENROAD_INPUTS)) $(B)/settings/TAPS.txt
	$(call run_openroad,2_4_taps,taps)

# Power grid
pdn: $(B)/2_5_pdn.odb
$(B)/2_5_pdn.odb: $(call hashes,$(B)/2_4_taps.odb flow/pdn.tcl $(OPENROAD_INPUTS)) $(B)/settings/PDN.txt
	$(call run_openroad,2_5_pdn,pdn)

# Scan flop swap
scan: $(B)/2_6_scan.odb
$(B)/2_6_scan.odb: $(call hashes,$(B)/2_5_pdn.odb flow/scan.tcl $(OPENROAD_INPUTS)) $(B)/settings/SCAN.txt
	$(call run_openroad,2_6_scan,scan)

# Global placement
global_place: $(B)/3_1_global.odb
$(B)/3_1_global.odb: $(call hashes,$(B)/2_6_scan.odb flow/global_place.tcl flow/bands.tcl $(OPENROAD_INPUTS) $(TIMING_INPUTS)) \
		$(B)/settings/GLOBAL_PLACE.txt
	$(call run_openroad,3_1_global,global_place)

# Detailed placement
detail_place: $(B)/3_2_detail.odb
$(B)/3_2_detail.odb: $(call hashes,$(B)/3_1_global.odb flow/detail_place.tcl $(OPENROAD_INPUTS) $(TIMING_INPUTS)) \
		$(B)/settings/DETAIL_PLACE.txt
	$(call run_openroad,3_2_detail,detail_place)

# Register cloning
clone: $(B)/3_3_clone.odb
$(B)/3_3_clone.odb: $(call hashes,$(B)/3_2_detail.odb flow/clone.tcl $(OPENROAD_INPUTS) $(TIMING_INPUTS)) $(B)/settings/CLONE.txt
	$(call run_openroad,3_3_clone,clone)

# Timing repair
repair: $(B)/3_4_repair.odb
$(B)/3_4_repair.odb: $(call hashes,$(B)/3_3_clone.odb flow/repair.tcl $(OPENROAD_INPUTS) $(TIMING_INPUTS)) $(B)/settings/REPAIR.txt
	$(call run_openroad,3_4_repair,repair)

# Placed design and its picture
place: repair image
image: $(B)/3_place.png
$(B)/3_place.png: $(call hashes,$(B)/3_4_repair.odb flow/image.tcl flow/image.py flow/bands.tcl)
	@mkdir -p $(B)/logs
	@echo "image: writing $@"
	@(openroad -no_init -no_splash -exit flow/image.tcl && klayout -b -r flow/image.py) > $(B)/logs/3_image.log 2>&1 \
		|| (tail -25 $(B)/logs/3_image.log; false)

# Floorplan and scan targets
check_floorplan: $(B)/3_4_repair.odb
	CHECK_BUILD_DIR=$(B) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

test_check_floorplan: $(B)/3_4_repair.odb
	scripts/test_check_floorplan.sh $(B)

# Stages after placement
include flow/route.mk

# Project checks, CI and sign-off
include flow/checks.mk
