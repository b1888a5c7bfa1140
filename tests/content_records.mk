# Content records test stages

# Copy one input and count the runs
RECORD_TEST_SETTINGS = RECORD_VALUE
$(B)/record_test/stage.out: $(call hashes,$(RECORD_INPUT)) $(B)/settings/RECORD_TEST.txt
	@mkdir -p $(@D)
	@cp $(RECORD_INPUT) $@
	@echo stage >> $(B)/record_test/runs

# A later stage that shares the input and the settings with the first
.PHONY: record_test_later
record_test_later: $(B)/record_test/later.out
$(B)/record_test/later.out: $(call hashes,$(B)/record_test/stage.out $(RECORD_INPUT)) $(B)/settings/RECORD_TEST.txt
	@cp $(B)/record_test/stage.out $@
	@echo later >> $(B)/record_test/runs
