# Content records test stage

# Copy one input and count the runs
RECORD_TEST_SETTINGS = RECORD_VALUE
$(B)/record_test/stage.out: $(call hashes,$(RECORD_INPUT)) $(B)/settings/RECORD_TEST.txt
	@mkdir -p $(@D)
	@cp $(RECORD_INPUT) $@
	@echo run >> $(B)/record_test/runs
