# the memories' enable pins on the workload run: every port's enables must be
# active only on a cycle with a read or a write
MEMORY_ENABLES := $(BUILD)/memory_enables
CENSUS_BENCH := tb/ojai_mpt_tb.sv tests/power/enable_census.sv

.PHONY: memory-enables memory-enables-fails

memory-enables:
	@mkdir -p $(MEMORY_ENABLES)
	@$(RUN_SIMULATION) $(CENSUS_BENCH) $(RTL_FILES) $(SIM_MODELS) +test=workload +period_ns=$(DSP_PERIOD_NS) \
	    > $(MEMORY_ENABLES)/workload.log 2>&1; echo "simulator exit $$?" >> $(MEMORY_ENABLES)/workload.log
	@python3 tests/power/census.py $(MEMORY_ENABLES)/workload.log > $(MEMORY_ENABLES)/census.txt; status=$$?; \
	    cat $(MEMORY_ENABLES)/census.txt; exit $$status

# the calibration macro's read enable left on while the macro is idle, as in
# release 3.0, must be named
memory-enables-fails:
	@mkdir -p $(MEMORY_ENABLES)/read_always
	@sed -f tests/power/read_always.sed rtl/ojai_sram_1p_64x64.v > $(MEMORY_ENABLES)/read_always/ojai_sram_1p_64x64.v
	@! cmp -s rtl/ojai_sram_1p_64x64.v $(MEMORY_ENABLES)/read_always/ojai_sram_1p_64x64.v || { echo "read enable fault not planted"; exit 1; }
	@$(RUN_SIMULATION) $(CENSUS_BENCH) $(filter-out rtl/ojai_sram_1p_64x64.v,$(RTL_FILES)) \
	    $(MEMORY_ENABLES)/read_always/ojai_sram_1p_64x64.v $(SIM_MODELS) +test=workload +period_ns=$(DSP_PERIOD_NS) \
	    > $(MEMORY_ENABLES)/read_always/workload.log 2>&1
	@if python3 tests/power/census.py $(MEMORY_ENABLES)/read_always/workload.log > $(MEMORY_ENABLES)/read_always/census.txt; then \
	    echo "memory_enables passed a read enable left on"; exit 1; fi
	@grep "^memory_enables: FAIL (u_cal port a ren_without_men [1-9][0-9]*)$$" $(MEMORY_ENABLES)/read_always/census.txt \
	    || { tail -3 $(MEMORY_ENABLES)/read_always/census.txt; exit 1; }
	@echo "memory_enables fails on the calibration macro's read enable left on, as it must"
