# Release 1.1: the CTRL register, by functional ECO on the recovered database
# of release 1.0.1. The RTL, model and bench changes are patches applied to a
# copy, so rtl/, tb/ and model/ keep release 1.0.1.

ECO = $(TOP)_eco
ECO_BUILD = build/$(ECO)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_ORIGINALS = $(RTL) $(sort $(wildcard tb/*)) model/ebu_model.sv

.PHONY: eco-source

# Patched copy, made again from scratch whenever the originals or a patch change
$(ECO_SOURCE)/sources.sha256: $(ECO_ORIGINALS) $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO_SOURCE)
	@sha256sum $(ECO_ORIGINALS) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@ && test -s $(ECO_SOURCE)/rtl/$(TOP).v; then rm $@.new; else \
		rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model && \
		mkdir -p $(ECO_SOURCE)/model && cp -r rtl tb $(ECO_SOURCE)/ && cp model/ebu_model.sv $(ECO_SOURCE)/model/ && \
		for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done && \
		mv $@.new $@ && echo "eco-source: $(ECO_PATCHES) applied to a copy in $(ECO_SOURCE)"; fi

eco-source: $(ECO_SOURCE)/sources.sha256

# Synthesis of the patched RTL, by the rules of release 1.0.1 in a build folder
# of its own. Its netlist is the reference of the equivalence checks; the ECO
# takes no gate from it.
ECO_SYNTH = $(ECO_BUILD)/synth/$(TOP).v

.PHONY: eco-synth

ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_SYNTH): $(ECO_SOURCE)/sources.sha256 FORCE
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"
endif

eco-synth: $(ECO_SYNTH)

# The ECO stage on the recovered database of release 1.0.1
ECO_START = build/$(TOP)/recover/$(TOP)
ECO_FINAL = $(ECO_BUILD)/ctrl/$(TOP)
ECO_STAMPS = $(ECO_BUILD)/stamps

.PHONY: eco-ctrl eco-gds eco-views eco-handoff release-views eco-checks eco-ci eco-signoff

$(ECO_STAMPS)/ctrl: private STAMPS = $(ECO_STAMPS)
$(ECO_STAMPS)/ctrl: $(ECO_START).def flow/eco_ctrl.tcl flow/eco_ctrl_timing.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(call stamp,$(THREADS) $(SLOW_LIBS) $(FAST_LIBS))

# The stage times func itself, with the scan enable free for hold into the
# scan inputs, and shift in a session of its own
$(ECO_FINAL).def: private LOGS = $(ECO_BUILD)/logs
$(ECO_FINAL).def: $(ECO_STAMPS)/ctrl
	$(call step,eco_ctrl,DB_IN=$(ECO_START).odb SDC=$(SDC_FUNC) REPORTS=$(ECO_BUILD)/ctrl \
		DB_OUT=$(ECO_FINAL).odb NETLIST_OUT=$(ECO_FINAL).v DEF_OUT=$@.new $(LAYOUT) flow/eco_ctrl.tcl)
	$(call step,eco_ctrl_shift,DB_IN=$(ECO_FINAL).odb MODE=shift SDC=constraints/ebu_shift.sdc REPORTS=$(ECO_BUILD)/ctrl \
		$(LAYOUT) flow/eco_ctrl_timing.tcl)
	mv $@.new $@

$(ECO_FINAL).odb $(ECO_FINAL).v: $(ECO_FINAL).def ;

eco-ctrl: $(ECO_FINAL).def

# The GDS, the views and the own checks of release 1.1 by the rules of
# release 1.0.1, with the ECO's database as the final one
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) FINAL=$(ECO_FINAL) CHECKS=build/checks_eco CHECK_RTL="$(ECO_RTL)"

eco-gds: $(ECO_FINAL).def
	$(ECO_MAKE) gds final-picture

# Hand-off views of release 1.1, from the ECO's database and its sign-off run
ECO_SIGNOFF_OUT = build/$(ECO)-signoff
ECO_SIGNOFF_LOG = build/$(ECO)-signoff.log
ECO_HANDOFF_MAKE = $(ECO_MAKE) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SIGNOFF_LOG=$(ECO_SIGNOFF_LOG)

eco-views: eco-gds
	$(ECO_HANDOFF_MAKE) handoff-views

eco-handoff: eco-views
	$(ECO_HANDOFF_MAKE) handoff

# The committed views (views/) follow the latest release
release-views: eco-views
	$(ECO_HANDOFF_MAKE) views

# CI gates of release 1.1: the route check in both modes and the floorplan
# check, the netlist proved equal to the patched RTL, the chains shifted, the
# reset check and the Vt mix, and sign-off's early checks of its layout
eco-ci: $(ECO_FINAL).def $(ECO_SOURCE)/sources.sha256
	$(ECO_MAKE) ROUTE_DRC=$(ECO_BUILD)/ctrl/ctrl_drc.rpt ci-flow scan-shift reset-x vt-mix
	$(ECO_MAKE) RTL="$(ECO_RTL)" equiv
	signoff run signoff/$(ECO).toml -j $(THREADS) --early $(ECO_FINAL).def --out build/$(ECO)-early

# The own checks of release 1.1: the CI gates and the GDS written twice. The
# checks seen failing on bad inputs run on release 1.0.1.
eco-checks: eco-gds eco-ci
	$(ECO_MAKE) gds-repeat

# Sign-off of release 1.1 into its own folder
eco-signoff: eco-gds eco-views $(ECO_SYNTH)
	status=0; signoff run signoff/$(ECO).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_LOG) 2>&1 || status=1; \
	cat $(ECO_SIGNOFF_LOG); exit $$status
