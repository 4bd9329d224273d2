# Tools behind the flow's steps: synthesis by gatesyn, layout by laypnr

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Plain flops only, so that every flop has a scan twin (DFFHQx4 has none),
# no inferred clock gates, and none of the fractional drive cells
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SYNTH_ENV = TOP=$(TOP) THREADS=$(THREADS) SYNTH_REPORTS=$(BUILD)/synth \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC)

TOOL_VERSIONS = gatesyn --version; laypnr --version
