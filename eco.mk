# Release 1.2.1: FORCE_MISMATCH in CTRL, by metal-only ECO on the spare cells
# of the recovered database of release 1.2. The RTL, model and bench changes
# are patches applied to a copy, so rtl/, tb/ and model/ keep release 1.2.

ECO = $(TOP)_eco
ECO_BUILD = build/$(ECO)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_ORIGINALS = $(RTL) $(sort $(wildcard tb/*)) model/ebu_model.sv

.PHONY: eco-source eco-synth eco-model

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

# Synthesis of the patched RTL by the rules of release 1.2, in a build folder
# of its own. Its netlist is the reference of sign-off's equivalence check;
# the ECO takes no gate from it.
ECO_SYNTH = $(ECO_BUILD)/synth/$(TOP).v

ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_SYNTH): $(ECO_SOURCE)/sources.sha256 FORCE
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"
endif

eco-synth: $(ECO_SYNTH)

# The patched model against the self-test's cases, FORCE_MISMATCH's among them
ECO_MODEL_TEST = $(ECO_SOURCE)/model/ebu_model.sv tests/cases/ebu_model_selftest.sv --top ebu_model_selftest

eco-model: $(ECO_SOURCE)/sources.sha256
	@mkdir -p $(ECO_LOGS)
	$(SIMULATE) $(SIMULATE_DEFINE) FORCE_MISMATCH $(ECO_MODEL_TEST) > $(ECO_LOGS)/model.log 2>&1 || { cat $(ECO_LOGS)/model.log; exit 1; }
	@grep '^MODEL PASS' $(ECO_LOGS)/model.log

# The ECO stage on the recovered database of release 1.2: spares found by
# query and wired in, the changed nets routed again, both modes timed
ECO_START = build/$(TOP)/recover/$(TOP)
ECO_FINAL = $(ECO_BUILD)/force/$(TOP)
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_LOGS = $(ECO_BUILD)/logs
ECO_USED = $(ECO_BUILD)/force/spares_used.tsv

.PHONY: eco-sram-slew eco-equiv eco-force eco-gds eco-views eco-handoff release-views eco-checks eco-ci eco-signoff eco-layers eco-layers-bad

$(ECO_STAMPS)/force: private STAMPS = $(ECO_STAMPS)
$(ECO_STAMPS)/force: $(ECO_START).def flow/eco_force.tcl flow/eco_timing.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(call stamp,$(THREADS) $(SLOW_LIBS) $(FAST_LIBS))

# The stage times func itself, and shift in a session of its own
$(ECO_FINAL).def: private LOGS = $(ECO_LOGS)
$(ECO_FINAL).def: $(ECO_STAMPS)/force
	$(call step,eco_force,DB_IN=$(ECO_START).odb SDC=$(SDC_FUNC) REPORTS=$(ECO_BUILD)/force USED_OUT=$(ECO_USED) \
		DB_OUT=$(ECO_FINAL).odb NETLIST_OUT=$(ECO_FINAL).v DEF_OUT=$@.new $(LAYOUT) flow/eco_force.tcl)
	$(call step,eco_force_shift,DB_IN=$(ECO_FINAL).odb MODE=shift SDC=constraints/ebu_shift.sdc \
		REPORTS=$(ECO_BUILD)/force $(LAYOUT) flow/eco_timing.tcl)
	mv $@.new $@

$(ECO_FINAL).odb $(ECO_FINAL).v $(ECO_USED): $(ECO_FINAL).def ;

eco-force: $(ECO_FINAL).def

# The GDS, the views and the own checks of release 1.2.1 by the rules of
# release 1.2, with the ECO's database as the final one
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) FINAL=$(ECO_FINAL) CHECKS=build/checks_eco CHECK_RTL="$(ECO_RTL)" \
	SPARE_RECORD=$(BUILD)/spares/spares.tsv SPARE_CHECK_DEFS=$(ECO_FINAL).def SPARE_USED=$(ECO_USED)

eco-gds: $(ECO_FINAL).def
	$(ECO_MAKE) gds final-picture

# Hand-off views of release 1.2.1, from the ECO's database and its sign-off run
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

# CI gates of release 1.2.1: the route check in both modes and the floorplan
# check, the chains shifted, the reset check, the Vt mix and the spare check,
# the netlist proved equal to the patched RTL, the SRAM input slew held to
# release 1.2's, and sign-off's early checks of its layout
eco-ci: $(ECO_FINAL).def $(ECO_SOURCE)/sources.sha256
	$(ECO_MAKE) ROUTE_DRC=$(ECO_BUILD)/force/force_drc.rpt ci-flow scan-shift reset-x vt-mix spare-check
	$(MAKE) eco-model eco-equiv eco-sram-slew
	signoff run signoff/$(ECO).toml -j $(THREADS) --early $(ECO_FINAL).def --out build/$(ECO)-early

# The ECO's netlist against the patched RTL. The spare flip-flops keep their
# spare names in the layout, and the equivalence search found no relation
# for them under those, so a copy of the netlist takes the registers' names
# from the ECO's record, as the synthesis of the patched RTL gives them.
ECO_EQUIV_NETLIST = $(ECO_BUILD)/equiv_in/$(TOP).v

$(ECO_EQUIV_NETLIST): $(ECO_FINAL).v $(ECO_USED) $(ECO_SYNTH) scripts/eco_names.py
	@mkdir -p $(dir $@)
	$(PYTHON3) scripts/eco_names.py --netlist $(ECO_FINAL).v --used $(ECO_USED) --reference $(ECO_SYNTH) --out $@

eco-equiv: $(ECO_EQUIV_NETLIST) $(ECO_SOURCE)/sources.sha256
	$(ECO_MAKE) RTL="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_EQUIV_NETLIST) equiv

# The ECO's GDS against release 1.2's, layer by layer: only M1 to M7 and the
# vias V1 to V6 between them may differ. The report is kept beside the GDS.
# It is seen failing on a copy of release 1.2's GDS with one logic cell moved.
GDS_LAYERS = THREADS=4 klayout -zz -r scripts/gds_layers.py
BASE_GDS = build/$(TOP)/gds/$(TOP).gds

eco-layers: eco-gds
	@mkdir -p $(ECO_LOGS)
	GDS_BEFORE=$(BASE_GDS) GDS_AFTER=$(ECO_BUILD)/gds/$(TOP).gds TABLE=$(ECO_BUILD)/gds/layers.txt \
		$(GDS_LAYERS) > $(ECO_LOGS)/gds_layers.log 2>&1 || { cat $(ECO_LOGS)/gds_layers.log; exit 1; }
	@cat $(ECO_BUILD)/gds/layers.txt

eco-layers-bad: gds
	@rm -rf $(ECO_BUILD)/gds_bad && mkdir -p $(ECO_BUILD)/gds_bad
	GDS=$(BASE_GDS) OUT=$(ECO_BUILD)/gds_bad/moved_cell.gds klayout -zz -r tests/cases/gds_move_cell.py
	@status=0; GDS_BEFORE=$(BASE_GDS) GDS_AFTER=$(ECO_BUILD)/gds_bad/moved_cell.gds TABLE=$(ECO_BUILD)/gds_bad/layers.txt \
		$(GDS_LAYERS) > $(ECO_BUILD)/gds_bad/check.log 2>&1 || status=$$?; \
	cat $(ECO_BUILD)/gds_bad/check.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL Active 11/0' $(ECO_BUILD)/gds_bad/check.log || \
		! grep -q '^GDS LAYERS FAIL' $(ECO_BUILD)/gds_bad/check.log; then \
		echo "eco-layers-bad: FAIL, the comparison did not fail the moved cell on its base layers"; exit 1; fi; \
	echo "eco-layers-bad: PASS, the comparison fails the moved cell"

# Slew at the SRAM inputs, which the ECO must not make worse at any pin
eco-sram-slew: sram-slew $(ECO_FINAL).def
	$(ECO_MAKE) SRAM_SLEW_COMPARE=$(BUILD)/sram_slew sram-slew

# The own checks of release 1.2.1: the CI gates, the GDS written twice, the
# layers that differ from release 1.2's GDS, and the spare check seen failing
# on a used spare left on its tie net
eco-checks: eco-gds eco-ci eco-layers eco-layers-bad
	$(ECO_MAKE) gds-repeat spare-used-bad

# Sign-off of release 1.2.1 into its own folder
eco-signoff: eco-gds eco-views $(ECO_SYNTH)
	status=0; signoff run signoff/$(ECO).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_LOG) 2>&1 || status=1; \
	cat $(ECO_SIGNOFF_LOG); exit $$status
