# HOLD CELLS
# Hold buffers of a layout by path class, at FF. The report reads the database
# as it stands and rebuilds nothing; HOLD_DB may name another run's database.
HOLD_DB ?= $(BUILD)/final.odb
HOLD_PARASITICS ?= extract
HOLD_DIR = $(BUILD)/hold
HOLD_REPORT = HOLD_LIBS="$(call corner_libs,FF)" HOLD_SDC=$(FUNC_SDC) HOLD_CELL_PATTERN='hold*' \
  PLATFORM_DIR=$(PLATFORM_DIR) HOLD_DIR=$(HOLD_DIR) $(PNR_EXE) -threads $(THREADS) -exit -no_init flow/hold_cells.tcl

.PHONY: report-hold test-report-hold

report-hold: $(HOLD_DB)
	mkdir -p $(HOLD_DIR)
	LAYOUT_DB=$(HOLD_DB) HOLD_PARASITICS=$(HOLD_PARASITICS) HOLD_TSV=$(HOLD_DIR)/hold_cells.tsv $(HOLD_REPORT) \
	  > $(HOLD_DIR)/hold_cells.log 2>&1 || (tail -20 $(HOLD_DIR)/hold_cells.log; exit 1)
	sed -n '/^Hold cells:/p; /^Other:/p; /^HOLD CELLS/,$$p' $(HOLD_DIR)/hold_cells.log

# The report must fail on a copy of the database whose hold buffers carry
# another name.
test-report-hold: $(HOLD_DB)
	mkdir -p $(HOLD_DIR)
	LAYOUT_DB=$(HOLD_DB) FAULTY_DB=$(HOLD_DIR)/renamed.odb $(PNR_EXE) -exit -no_init \
	  tests/cases/hold_renamed.tcl > $(HOLD_DIR)/hold_renamed.log 2>&1
	grep "^renamed [1-9]" $(HOLD_DIR)/hold_renamed.log
	! LAYOUT_DB=$(HOLD_DIR)/renamed.odb HOLD_PARASITICS=placement HOLD_TSV=$(HOLD_DIR)/renamed.tsv $(HOLD_REPORT) \
	  > $(HOLD_DIR)/test_report_hold.log 2>&1
	grep "^FAIL no cell matches hold\*" $(HOLD_DIR)/test_report_hold.log
	rm -f $(HOLD_DIR)/renamed.odb
