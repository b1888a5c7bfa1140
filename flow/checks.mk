# Project checks, CI and sign-off

SIGNOFF_DIR = build/signoff
SIGNOFF_CONFIG = signoff/cfr.toml
MODEL = python3

.PHONY: check_placed check_scan_enable check_views check_liberty_view check_lef_view check_abutment_view ci_placed ci ci_model ci_function ci_flow ci_early ci_floorplan ci_xprop signoff own_checks

# Model self test, and the committed cases against a fresh generation
ci_model:
	@echo "ci: model self test"
	@$(MODEL) model/cfr_model.py --self-test
	@echo "ci: committed cases against model/gen_cases.py"
	@rm -rf $(B)/cases && mkdir -p $(B)/cases
	@$(MODEL) model/gen_cases.py --output $(B)/cases > $(B)/cases.log
	@diff -r -q tests/cases $(B)/cases

# Function: lock, design, bench, coverage and mutants
ci_function:
	@echo "ci: signoff lock, design, bench, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci-function -j $(THREADS)

# Four-state reset check, with its broken copy
ci_xprop:
	@echo "ci: four-state reset check"
	scripts/check_reset_xprop.sh --self-test

# Bench on the RTL from random and all-ones starts, with its broken copy
.PHONY: ci_random_start
ci_random_start:
	@echo "ci: bench on the RTL from random starts"
	scripts/check_random_start.sh --self-test

# Interface probes on the RTL, with three broken copies
.PHONY: ci_probes
ci_probes:
	@echo "ci: interface probes on the RTL"
	scripts/probe_interface.sh --self-test

# Content records of the stages, with a broken copy of the Makefile
.PHONY: ci_records
ci_records:
	@echo "ci: content records"
	scripts/check_content_records.sh --self-test

# Flow through global and detailed placement
ci_flow:
	@echo "ci: flow through global and detailed placement"
	$(MAKE) detail_place

# Constraints and taps on the placed database
ci_early: ci_flow
	@echo "ci: signoff early on the placed database"
	signoff run $(SIGNOFF_CONFIG) --early $(B)/3_2_detail.odb --out $(SIGNOFF_DIR)/ci-early -j $(THREADS)

# Floorplan and scan targets, with the check shown to fail on broken settings
ci_floorplan: ci_flow
	@echo "ci: floorplan and scan targets"
	CHECK_BUILD_DIR=$(B) CHECK_ODB=$(B)/3_2_detail.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_ODB=$(B)/3_2_detail.odb scripts/test_check_floorplan.sh $(B)

# Constraints, macros and supplies, with the check shown to fail on broken inputs
ci_placed: ci_flow
	@echo "ci: constraints, macros and supplies of the placed database"
	scripts/check_placed.sh $(B)/3_2_detail.odb
	scripts/test_check_placed.sh $(B)/3_2_detail.odb

ci: ci_model ci_records ci_function ci_xprop ci_random_start ci_probes ci_flow ci_placed ci_early ci_floorplan
	@echo "ci: all checks passed"

# Scan enable timed at every test enable pin against its own clock, with the check shown to fail on broken constraints
check_scan_enable:
	FINAL=$(FINAL) openroad -no_init -no_splash -exit scripts/check_scan_enable.tcl
	FINAL=$(FINAL) scripts/test_check_scan_enable.sh

# Hand-off views as the top will use them: Liberty against flat timing, LEF against the layout, abutment
# Each check has a target of its own, with no prerequisites, so that the faults check can run one in a copy of the
# build without remaking anything.
check_views: check_liberty_view check_lef_view check_abutment_view
check_liberty_view:
	scripts/check_liberty_flat.sh $(B)/handoff
check_lef_view:
	python3 scripts/check_lef.py $(B)/handoff $(B)/$(FINAL).def
check_abutment_view:
	python3 scripts/check_abutment.py $(B)/handoff $(B)/$(FINAL).def

# Whole sign-off run and the project's own checks
own_checks:
	scripts/check_reset_xprop.sh --self-test
	$(MAKE) scan_sim
	$(MAKE) check_scan_enable
	$(MAKE) check_views
	$(MAKE) sram_report insertion_report
	CHECK_BUILD_DIR=$(B) CHECK_ODB=$(B)/$(FINAL).odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The own checks run even when the sign-off run fails, and the target then fails with it.
# SIGNOFF_FLAGS adds options to the sign-off run: --release for the release bars, or --record.
SIGNOFF_FLAGS ?=
signoff: route eco handoff image_final
	signoff run $(SIGNOFF_CONFIG) -D final=$(FINAL) --out $(SIGNOFF_DIR)/cfr -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MODEL) scripts/report_latency.py $(SIGNOFF_DIR)/cfr/report.json || status=1; \
	$(MAKE) own_checks || status=1; \
	exit $$status

# Constraints, macros and supplies of the placed database
check_placed:
	scripts/check_placed.sh $(or $(CHECK_ODB),$(B)/3_2_detail.odb)
