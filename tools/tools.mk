SYNTH_SCRIPT = tools/synth.tcl
PNR_EXE = /usr/local/bin/laypnr

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	mkdir -p $(BUILD)
	gatesyn --run-record $(BUILD)/synth.run.json $(SYNTH_SCRIPT) $(BUILD) $(THREADS) $(FUNC_SDC) $(RTL_FILES) \
	  > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(BUILD)/synth.log
	python3 flow/count_cells.py $@ --out $(BUILD)/synth_counts.txt

# EQUIVALENCE
# The placed netlist against the RTL, in functional mode: scan_en held at 0 and
# the scan outputs, which the RTL leaves unused, taken off both designs. Where
# the RTL leaves values unknown (x, undriven nets, full or parallel cases), the
# netlist may take any value there.
EQUIV = $(realpath $(BUILD))/equiv
comma := ,
empty :=
space := $(empty) $(empty)
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

check-equivalence: $(BUILD)/placed.checked
	rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	gatesyn ref --top mvi $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV)/in/findings.txt -o $(EQUIV)/in/ref.v $(RTL_FILES) > $(EQUIV)/ref.log 2>&1
	python3 tools/strip_scan_outputs.py $(BUILD)/placed.v $(EQUIV)/in/placed.v
	cp -r $(BUILD)/stages $(EQUIV)/in/stages
	cp tools/equiv_job.yaml $(EQUIV)/job.yaml
	echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))]" >> $(EQUIV)/job.yaml
	echo "threads: $(THREADS)" >> $(EQUIV)/job.yaml
	if grep -qE "^(x|undriven|full_case|parallel_case) " $(EQUIV)/in/findings.txt; then \
	  echo "golden_x: dont_care" >> $(EQUIV)/job.yaml; else echo "golden_x: free" >> $(EQUIV)/job.yaml; fi
	cd $(EQUIV) && eqcheck --config job.yaml > run.log 2>&1 || (tail -30 run.log; exit 1)
	tail -5 $(EQUIV)/run.log

# The router's tree builder trades skew for slack unless bounded. At 40 ps it
# spent all of it at FF, which came to 60 ps at SS (run route-22) and left no
# room for the SRAM clock offset inside the 80 ps budget.
PNR_CTS_OPTIONS = -max_skew 25
