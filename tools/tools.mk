SYNTH_SCRIPT = tools/synth.tcl
PNR_EXE = /usr/local/bin/laypnr

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	mkdir -p $(BUILD)
	gatesyn --run-record $(BUILD)/synth.run.json $(SYNTH_SCRIPT) $(BUILD) $(THREADS) constraints/func.sdc $(RTL_FILES) \
	  > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(BUILD)/synth.log
	python3 flow/count_cells.py $@ --out $(BUILD)/synth_counts.txt
