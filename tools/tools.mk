# Tools behind the flow's steps: synthesis by gatesyn, layout by laypnr

SYNTHESIZE = gatesyn tools/synth.tcl
# Options of laypnr's own for the flow's scripts, read from the hook file
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(THREADS) -no_splash -exit

# Plain flops only, so that every flop has a scan twin (DFFHQx4 has none),
# no inferred clock gates, and none of the fractional drive cells
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SYNTH_ENV = TOP=$(TOP) THREADS=$(THREADS) SYNTH_REPORTS=$(BUILD)/synth \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC)

TOOL_VERSIONS = gatesyn --version && laypnr --version && poppy --version && eqcheck --version

# Equivalence of the routed netlist with the RTL. Scan is held off, and the
# scan outputs, which the RTL ties low, leave both designs. eqcheck refuses
# paths through a link and inputs in its own folder, so it runs in the real
# build folder with the inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/equiv
comma := ,
space := $(subst x, ,x)
EQUIVALENCE = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) && \
	perl -0pe 's/,\s*scan_out\s*([,)])/$$1/; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' \
		$(1) > $(EQUIV_DIR)/in/net.v && \
	grep -q 'wire \[15:0\] scan_out;' $(EQUIV_DIR)/in/net.v && \
	{ cat tools/equiv.yaml; echo "verilog_design1_top: '$(TOP)'"; echo "verilog_design2_top: '$(TOP)'"; echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]"; } > $(EQUIV_DIR)/job.yaml && \
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

# Four-state simulation of a self-checking top: files, then --top NAME
SIMULATE = poppy sim
SIMULATE_DEFINE = -D
