# Chestnut-EBU build: synthesis, layout stages and checks

TOP = ebu
THREADS = 8

# Blocks. ebu is the two-lane block, closed at 1.5 GHz and signed off at both
# speed grades; ebu64 is the one-lane derivative, the same RTL under a top of
# its own, at 1.41 GHz. Each builds into build/TOP.
BLOCKS = ebu ebu64
BLOCK_TOPS = rtl/ebu64.v
period_ebu = 667
period_ebu64 = 709
grades_ebu = ebu ebu_1500
grades_ebu64 = ebu64
# Instance path of the units in the block's flat netlist
unit_prefix_ebu64 = u_ebu.
UNIT_PREFIX = $(unit_prefix_$(TOP))
ifeq ($(filter $(TOP),$(BLOCKS)),)
$(error TOP=$(TOP) is not one of the blocks: $(BLOCKS))
endif
BUILD = build/$(TOP)
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
# The final database, DEF and netlist, which the GDS, the hand-off views and
# the own checks take
FINAL = $(BUILD)/recover/$(TOP)

RTL ?= $(sort $(filter-out $(BLOCK_TOPS),$(wildcard rtl/*.v)) $(filter rtl/$(TOP).v,$(BLOCK_TOPS)))

# Core period in ps that the layout closes at. Sign-off judges ebu's layout
# at both grades (709 ps and 667 ps). It is exported, so it is set here and
# not taken from the environment, where a make for the other block would
# find its parent's period.
CLK_PERIOD = $(period_$(TOP))
export CLK_PERIOD TOP

# Speed grades. Each is signed off by the configuration of its name, and its
# core period is the CLK_PERIOD that the modes of that configuration pass.
GRADES = $(grades_$(TOP))
grade_period = $(call one_period,$(1),$(shell sed -n 's/.*CLK_PERIOD *= *"\([0-9.]*\)".*/\1/p' signoff/$(1).toml | sort -u))
one_period = $(if $(filter 1,$(words $(2))),$(strip $(2)),$(error signoff/$(1).toml: its modes pass CLK_PERIOD '$(strip $(2))', not one value))
# Each grade's sign-off folder and printed log: SIGNOFF_OUT for $(TOP),
# SIGNOFF_OUT_1500 for $(TOP)_1500
signoff_out = $(SIGNOFF_OUT$(patsubst $(TOP)%,%,$(1)))
signoff_log = $(call signoff_out,$(1)).log

SDC_FUNC = constraints/ebu_func.sdc
SDC_FILES = $(sort $(wildcard constraints/*.sdc))

# Kit views, read where the kit keeps them
PLATFORM = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM)/lib/NLDM
VTS = LVT SLVT RVT
cell_libs = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
SLOW_LIBS = $(call cell_libs,SS) $(MACRO_LIBS)
FAST_LIBS = $(call cell_libs,FF) $(MACRO_LIBS)
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_256x32.lef
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS

include tools/tools.mk
include checks.mk

VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
CHECKER = openroad -no_splash -exit

.PHONY: all model model-bad synth floorplan scan pdn spares place picture early check check-bad cts route eco gds gds-repeat clock-arrivals final-picture doc-pictures handoff signoff own-checks ci ci-flow equiv check-route-bad versions clean FORCE
.DELETE_ON_ERROR:

all: place picture

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).def

# A stamp holds the hash of a stage's inputs and settings, and is written
# only when that hash changes: stages follow content, never dates alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1) $(CLK_PERIOD)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A step with its own log and time
define step
	@mkdir -p $(LOGS) $(dir $@)
	@echo "$(1) ..."
	@start=$$(date +%s); ( $(2) ) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

# Synthesis
$(STAMPS)/synth: $(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(TOP) $(THREADS) $(RTL) $(SLOW_LIBS) $(SYNTH_DONT_USE))

$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth
	$(call step,synth,$(SYNTH_ENV) SYNTH_NETLIST=$@ $(SYNTHESIZE))

# Reference model against cases worked out by hand, and the same self-test
# seen failing on a wrong expectation
MODEL_TEST = model/ebu_model.sv tests/cases/ebu_model_selftest.sv --top ebu_model_selftest

model:
	$(call step,model,$(SIMULATE) $(MODEL_TEST))
	@grep -q '^MODEL PASS' $(LOGS)/model.log

model-bad:
	@mkdir -p $(LOGS)
	@if $(SIMULATE) $(SIMULATE_DEFINE) BREAK_EXPECTED $(MODEL_TEST) > $(LOGS)/model_bad.log 2>&1; then \
		echo "the model self-test passed a wrong expectation"; exit 1; fi
	@grep -q 'MODEL FAIL deliberately wrong' $(LOGS)/model_bad.log
	@echo "the model self-test fails on a wrong expectation as expected"

# Layout stages, each from the database of the one before
$(STAMPS)/floorplan: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl flow/settings.tcl FORCE
	$(call stamp,$(THREADS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

$(BUILD)/floorplan/$(TOP).odb: $(STAMPS)/floorplan
	$(call step,floorplan,NETLIST=$(BUILD)/synth/$(TOP).v DB_OUT=$@ $(LAYOUT) flow/floorplan.tcl)

$(STAMPS)/scan: $(BUILD)/floorplan/$(TOP).odb flow/scan.tcl flow/settings.tcl FORCE
	$(call stamp,$(THREADS))

$(BUILD)/scan/$(TOP).odb: $(STAMPS)/scan
	$(call step,scan,DB_IN=$(BUILD)/floorplan/$(TOP).odb DB_OUT=$@ $(LAYOUT) flow/scan.tcl)

$(STAMPS)/pdn: $(BUILD)/scan/$(TOP).odb flow/pdn.tcl flow/settings.tcl FORCE
	$(call stamp,$(THREADS))

$(BUILD)/pdn/$(TOP).odb: $(STAMPS)/pdn
	$(call step,pdn,DB_IN=$(BUILD)/scan/$(TOP).odb DB_OUT=$@ $(LAYOUT) flow/pdn.tcl)

$(STAMPS)/global_place: $(BUILD)/pdn/$(TOP).odb flow/global_place.tcl flow/scan_stitch.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(call stamp,$(THREADS) $(SLOW_LIBS))

$(BUILD)/global_place/$(TOP).odb: $(STAMPS)/global_place
	$(call step,global_place,DB_IN=$(BUILD)/pdn/$(TOP).odb SDC=$(SDC_FUNC) REPORTS=$(BUILD)/global_place \
		DB_OUT=$@ $(LAYOUT) flow/global_place.tcl)

# Spare islands on the global placement, with their record
spares: $(BUILD)/spares/$(TOP).odb

$(STAMPS)/spares: $(BUILD)/global_place/$(TOP).odb flow/spares.tcl flow/settings.tcl FORCE
	$(call stamp,$(THREADS) $(SLOW_LIBS))

$(BUILD)/spares/$(TOP).odb: $(STAMPS)/spares
	$(call step,spares,DB_IN=$(BUILD)/global_place/$(TOP).odb SPARES_OUT=$(BUILD)/spares/spares.tsv \
		ISLANDS_OUT=$(BUILD)/spares/islands.tsv DB_OUT=$@ $(LAYOUT) flow/spares.tcl)

$(BUILD)/spares/spares.tsv $(BUILD)/spares/islands.tsv: $(BUILD)/spares/$(TOP).odb ;

$(STAMPS)/place: $(BUILD)/spares/$(TOP).odb flow/place.tcl flow/slvt_registers.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(call stamp,$(THREADS) $(SLOW_LIBS))

$(BUILD)/place/$(TOP).def: $(STAMPS)/place
	$(call step,place,DB_IN=$(BUILD)/spares/$(TOP).odb SDC=$(SDC_FUNC) REPORTS=$(BUILD)/place \
		DB_OUT=$(BUILD)/place/$(TOP).odb DEF_OUT=$@ $(LAYOUT) flow/place.tcl)

cts: $(BUILD)/cts/$(TOP).odb

$(STAMPS)/cts: $(BUILD)/place/$(TOP).def flow/cts.tcl flow/scan_order.tcl flow/hold_repair.tcl flow/slvt_registers.tcl $(LAYOUT_HOOKS) flow/settings.tcl $(SDC_FILES) FORCE
	$(call stamp,$(THREADS) $(SLOW_LIBS) $(FAST_LIBS))

$(BUILD)/cts/$(TOP).odb: $(STAMPS)/cts
	$(call step,cts,DB_IN=$(BUILD)/place/$(TOP).odb SDC=$(SDC_FUNC) REPORTS=$(BUILD)/cts \
		DB_OUT=$@ $(LAYOUT) flow/cts.tcl)

route: $(BUILD)/route/$(TOP).def

$(STAMPS)/route: $(BUILD)/cts/$(TOP).odb flow/route.tcl flow/hold_repair.tcl flow/slvt_registers.tcl $(LAYOUT_HOOKS) flow/settings.tcl $(SDC_FILES) FORCE
	$(call stamp,$(THREADS) $(SLOW_LIBS) $(FAST_LIBS))

$(BUILD)/route/$(TOP).def: $(STAMPS)/route
	$(call step,route,DB_IN=$(BUILD)/cts/$(TOP).odb SDC=$(SDC_FUNC) REPORTS=$(BUILD)/route \
		GRT_DB_OUT=$(BUILD)/route/$(TOP)_global.odb DB_OUT=$(BUILD)/route/$(TOP).odb \
		NETLIST_OUT=$(BUILD)/route/$(TOP).v DEF_OUT=$@ $(LAYOUT) flow/route.tcl)

# Picture of the placed layout
picture: $(BUILD)/place/$(TOP).png

$(STAMPS)/picture: $(BUILD)/place/$(TOP).def flow/picture.tcl FORCE
	$(call stamp,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

$(BUILD)/place/$(TOP).png: $(STAMPS)/picture
	$(call step,picture,DEF=$(BUILD)/place/$(TOP).def IMAGE=$@ $(VIEWER) flow/picture.tcl)

# Constraints and taps of the placed layout against the specification's
# limits, by default those of the 1.41 GHz grade (EARLY_GRADE=$(TOP)_1500 for 1.5 GHz)
EARLY_GRADE = $(TOP)
early: $(BUILD)/place/$(TOP).def
	$(call signoff_run,$(EARLY_GRADE)) --early $< --out build/$(EARLY_GRADE)-early

# Floorplan and scan targets of the placed layout, and the check seen failing on a bad case
check: $(BUILD)/place/$(TOP).def
	DEF=$< SETTINGS=flow/settings.tcl $(CHECKER) scripts/check_floorplan.tcl

check-bad:
	@mkdir -p $(LOGS)
	@if DEF=tests/cases/bad_floorplan.def SETTINGS=tests/cases/bad_settings.tcl \
		$(CHECKER) scripts/check_floorplan.tcl > $(LOGS)/check_bad.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep '^FAIL' $(LOGS)/check_bad.log
	@for expected in 'aspect ratio' 'macros of banks' 'off their edge' 'rows within' 'cells within' \
		'signal routing layers' 'signal pins on M1 to M7' ' scan flops'; do \
		grep -q "^FAIL.*$$expected" $(LOGS)/check_bad.log || { echo "no failure on: $$expected"; exit 1; }; done
	@echo "check_floorplan fails the bad floorplan as expected"

# The outline check seen failing on settings that fix the outline one site wider
check-outline-bad: $(BUILD)/place/$(TOP).def
	@mkdir -p $(LOGS)
	@status=0; DEF=$< SETTINGS=tests/cases/wrong_outline.tcl $(CHECKER) scripts/check_floorplan.tcl \
		> $(LOGS)/check_outline_bad.log 2>&1 || status=1; \
	grep -q '^PASS.*scan flops' $(LOGS)/check_outline_bad.log || status=0; \
	$(call expect_failure,check-outline-bad,$(LOGS)/check_outline_bad.log,'^FAIL outline .* fixed at RTL freeze as', \
		^FAIL outline .* fixed at RTL freeze as)

# ECO round on the routed database
eco: $(BUILD)/eco/$(TOP).def

$(STAMPS)/eco: $(BUILD)/route/$(TOP).def flow/eco.tcl flow/hold_repair.tcl flow/slvt_registers.tcl $(LAYOUT_HOOKS) flow/settings.tcl $(SDC_FILES) FORCE
	$(call stamp,$(THREADS) $(SLOW_LIBS) $(FAST_LIBS))

$(BUILD)/eco/$(TOP).def: $(STAMPS)/eco
	$(call step,eco,DB_IN=$(BUILD)/route/$(TOP).odb SDC=$(SDC_FUNC) REPORTS=$(BUILD)/eco \
		DB_OUT=$(BUILD)/eco/$(TOP).odb NETLIST_OUT=$(BUILD)/eco/$(TOP).v DEF_OUT=$@ $(LAYOUT) flow/eco.tcl)

# GDS: the final DEF with the kit's cell layouts; the SRAMs have none and stay black boxes
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(BUILD)/gds/$(TOP).gds

# The structures that the GDS writer generates carry the block's name in
# ebu64, so that both blocks can stand on one chip (make view-names)
structure_prefix_ebu64 = ebu64_
GDS_WRITE = CELL_GDS="$(CELL_GDS)" BLACK_BOXES='fakeram.*' STRUCTURE_PREFIX='$(structure_prefix_$(TOP))' \
	klayout -zz -r flow/gds.py

$(STAMPS)/gds: $(FINAL).def flow/gds.py FORCE
	$(call stamp,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) $(structure_prefix_$(TOP)))

$(BUILD)/gds/$(TOP).gds: $(STAMPS)/gds
	$(call step,gds,DEF=$(FINAL).def GDS=$@ $(GDS_WRITE))

# The GDS written a second time from the same DEF must match byte for byte,
# so that chip integration can rebuild it against the manifest
gds-repeat: $(BUILD)/gds/$(TOP).gds
	@mkdir -p $(BUILD)/gds_repeat
	$(call step,gds_repeat,DEF=$(FINAL).def GDS=$(BUILD)/gds_repeat/$(TOP).gds $(GDS_WRITE))
	@cmp $(BUILD)/gds/$(TOP).gds $(BUILD)/gds_repeat/$(TOP).gds || { echo "gds-repeat: FAIL, two GDS builds of one DEF differ"; exit 1; }
	@echo "gds-repeat: PASS, $$(sha256sum < $(BUILD)/gds/$(TOP).gds | cut -c1-16) twice"

# The ECO stage writes its database and netlist with the DEF
$(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).v: $(BUILD)/eco/$(TOP).def ;

# Vt recovery on the closed database of the ECO stage: cells with slack move
# up in Vt class in place. The libraries are prerequisites, so that the stamp
# follows their content.
recover: $(BUILD)/recover/$(TOP).def

$(STAMPS)/recover: $(BUILD)/eco/$(TOP).def flow/recover.tcl flow/settings.tcl $(SDC_FILES) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call stamp,$(THREADS) $(SLOW_LIBS) $(FAST_LIBS))

$(BUILD)/recover/$(TOP).def: $(STAMPS)/recover
	$(call step,recover,DB_IN=$(BUILD)/eco/$(TOP).odb SDC=$(SDC_FUNC) REPORTS=$(BUILD)/recover \
		DB_OUT=$(BUILD)/recover/$(TOP).odb NETLIST_OUT=$(BUILD)/recover/$(TOP).v DEF_OUT=$@ $(LAYOUT) flow/recover.tcl)

$(BUILD)/recover/$(TOP).odb $(BUILD)/recover/$(TOP).v: $(BUILD)/recover/$(TOP).def ;

# Clock arrival of the lookup port registers against the mean, and the stages
# of their clock path, at the slow and the fast corner, each in a session of
# its own so that no corner takes another's delays
CLOCK_ARRIVALS = $(foreach corner,slow fast,$(BUILD)/clock/arrivals_$(corner).txt)
clock-arrivals: $(CLOCK_ARRIVALS)

$(BUILD)/clock/arrivals_slow.txt: $(BUILD)/recover/$(TOP).def scripts/clock_arrivals.tcl
	$(call step,clock_arrivals_slow,CORNER=slow LIBS="$(SLOW_LIBS)" DB_IN=$(BUILD)/recover/$(TOP).odb SDC=$(SDC_FUNC) \
		$(LAYOUT) scripts/clock_arrivals.tcl)
	@sed -n '/^corner/,$$p' $(LOGS)/clock_arrivals_slow.log > $@

$(BUILD)/clock/arrivals_fast.txt: $(BUILD)/recover/$(TOP).def scripts/clock_arrivals.tcl
	$(call step,clock_arrivals_fast,CORNER=fast LIBS="$(FAST_LIBS)" DB_IN=$(BUILD)/recover/$(TOP).odb SDC=$(SDC_FUNC) \
		$(LAYOUT) scripts/clock_arrivals.tcl)
	@sed -n '/^corner/,$$p' $(LOGS)/clock_arrivals_fast.log > $@

# Slew at every SRAM input of the final layout at each corner, each in a
# session of its own. The macros' tables end at 227 ps, which some pins pass,
# so a layout that follows another is held to be no slower at any pin than
# the tables in SRAM_SLEW_COMPARE.
SRAM_SLEW_CORNERS = slow typical fast
SRAM_SLEW = $(foreach corner,$(SRAM_SLEW_CORNERS),$(BUILD)/sram_slew/sram_slew_$(corner).tsv)
SRAM_SLEW_COMPARE =

.PHONY: sram-slew

$(SRAM_SLEW): $(BUILD)/sram_slew/sram_slew_%.tsv: $(FINAL).def scripts/sram_slew.tcl
	$(call step,sram_slew_$*,CORNER=$* LIBS="$(handoff_libs_$*)" DB_IN=$(FINAL).odb SDC=$(SDC_FUNC) TABLE=$@.new \
		COMPARE=$(if $(SRAM_SLEW_COMPARE),$(SRAM_SLEW_COMPARE)/sram_slew_$*.tsv) $(LAYOUT) scripts/sram_slew.tcl)
	@grep -h '^SRAM SLEW' $(LOGS)/sram_slew_$*.log
	@mv $@.new $@

sram-slew: $(SRAM_SLEW)

# Picture of the final layout
final-picture: $(FINAL).png

$(FINAL).png: $(FINAL).def flow/picture.tcl
	$(call step,final_picture,DEF=$< IMAGE=$@ $(VIEWER) flow/picture.tcl)

# Hand-off views of the final layout for chip integration, all from one routed
# database, into $(HANDOFF): the GDS, the LEF abstract, the netlist, the SPEF
# at each corner, the Liberty model of each mode at each corner, the
# self-contained SDC of each grade, mode and corner, the Vt report and a
# manifest. One set of models serves every grade of a block: the core period
# moves no figure of theirs. Each model is written in a session
# of its own, with that corner's libraries alone, so that no view takes
# another corner's delays. The DEF beside the database holds the pins
# that the read-back check compares the LEF with; the GDS stage must come from
# the same layout. Switch HANDOFF_DB to take the views from another database.
# The LEF and the models come before sign-off (make handoff-views); the SDC
# of a grade takes its reference registers from that grade's sign-off run,
# and the manifest every grade's verdict, so run make handoff after the
# block's sign-off runs.
# Where STAMPS points elsewhere, point HANDOFF_DB and HANDOFF_GDS at copies
# too, because the database's own rule would otherwise find no stamps and
# build every layout stage again into $(BUILD).
HANDOFF_DB = $(FINAL).odb
HANDOFF_DEF = $(HANDOFF_DB:.odb=.def)
HANDOFF_GDS = $(BUILD)/gds/$(TOP).gds
HANDOFF = $(BUILD)/handoff
HANDOFF_CHECK = $(BUILD)/handoff_check
# Each block's Vt report, committed in runs/ by make vt-report
vt_report_ebu = runs/vt_report.rst
vt_report_ebu64 = runs/vt_report_ebu64.rst
VT_REPORT = $(vt_report_$(TOP))
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
handoff_libs_slow = $(SLOW_LIBS)
handoff_libs_typical = $(call cell_libs,TT) $(MACRO_LIBS)
handoff_libs_fast = $(FAST_LIBS)
handoff_signoff_slow = SS
handoff_signoff_typical = TT
handoff_signoff_fast = FF
# Both blocks read the same committed constraints of each mode
mode_sdc = constraints/ebu_$(1).sdc
# A hand-off SDC is named GRADE_MODE_CORNER (ebu_func_slow for 1.41 GHz,
# ebu_1500_func_slow for 1.5 GHz); these take its name apart
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(lastword $(filter $(HANDOFF_MODES),$(subst _, ,$(1))))
view_grade = $(patsubst %_$(call view_mode,$(1))_$(call view_corner,$(1)),%,$(1))
# The record of the constraints in the grade's sign-off run at that mode and
# corner, whose reference registers the hand-off SDC takes:
# $(call handoff_record,GRADE_MODE_CORNER)
handoff_record = $(call signoff_out,$(call view_grade,$(1)))/timing/$(call view_mode,$(1))/$(handoff_signoff_$(call view_corner,$(1)))/effective.sdc
HANDOFF_RUN = DB_IN=$(HANDOFF_DB) OUT=$(HANDOFF) $(LAYOUT) flow/handoff.tcl
HANDOFF_MODE_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_MODELS = $(foreach view,$(HANDOFF_MODE_VIEWS),$(HANDOFF)/$(TOP)_$(view).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_SDC_VIEWS = $(foreach grade,$(GRADES),$(addprefix $(grade)_,$(HANDOFF_MODE_VIEWS)))
HANDOFF_SDCS = $(foreach view,$(HANDOFF_SDC_VIEWS),$(HANDOFF)/$(view).sdc)
# The committed views (views/, compared by sign-off's [[rebuilt]]) and all views
HANDOFF_VIEWS = $(HANDOFF)/$(TOP).lef $(HANDOFF_MODELS)
HANDOFF_FILES = $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
	$(HANDOFF_MODELS) $(HANDOFF)/vt_report.rst $(HANDOFF)/spares.tsv
HANDOFF_READ_BACK = $(PYTHON3) scripts/handoff_check.py --top $(TOP) --tech-lef $(TECH_LEF) \
	--grades $(foreach grade,$(GRADES),$(grade)=$(call grade_period,$(grade))) \
	--lefs $(CELL_LEFS) $(MACRO_LEFS) --libs-slow $(handoff_libs_slow) --libs-typical $(handoff_libs_typical) \
	--libs-fast $(handoff_libs_fast) --supply-layer M9 --jobs $(THREADS)

.PHONY: handoff-views handoff-check handoff-check-bad handoff-manifest-bad views

# The abstract and the netlist, which no corner changes
$(STAMPS)/handoff_layout: $(HANDOFF_DB) flow/handoff.tcl flow/settings.tcl FORCE
	$(call stamp,$(TOP))

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v &: $(STAMPS)/handoff_layout
	$(call step,handoff_layout,VIEW=layout $(HANDOFF_RUN))

# The SDC of each grade, mode and corner from the committed files read at
# the grade's core period, with the budgets' reference registers that the
# grade's sign-off run picked in its session of that mode and corner (its
# record, read after its run)
$(addprefix $(STAMPS)/handoff_sdc_,$(HANDOFF_SDC_VIEWS)): $(STAMPS)/handoff_sdc_%: $(HANDOFF_DB) $(SDC_FILES) \
		flow/handoff_sdc.tcl flow/settings.tcl FORCE
	$(call stamp,$* $(call grade_period,$(call view_grade,$*)) $(handoff_libs_$(call view_corner,$*)) \
		$(if $(wildcard $(call handoff_record,$*)),$(shell sha256sum $(call handoff_record,$*))))

$(HANDOFF_SDCS): $(HANDOFF)/%.sdc: $(STAMPS)/handoff_sdc_%
	$(call step,handoff_sdc_$*,CLK_PERIOD=$(call grade_period,$(call view_grade,$*)) \
		GRADE=signoff/$(call view_grade,$*).toml MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
		LIBS="$(handoff_libs_$(call view_corner,$*))" SDC=$(call mode_sdc,$(call view_mode,$*)) \
		REFERENCE_SDC=$(call handoff_record,$*) SDC_OUT=$@ DB_IN=$(HANDOFF_DB) $(LAYOUT) flow/handoff_sdc.tcl)
	@grep -h '^NOTE' $(LOGS)/handoff_sdc_$*.log || true

# Each mode's model at each corner in a session of its own, from the committed
# SDC of that mode read without its driving cell. The functional session of a
# corner also writes its SPEF.
$(addprefix $(STAMPS)/handoff_model_,$(HANDOFF_MODE_VIEWS)): $(STAMPS)/handoff_model_%: $(HANDOFF_DB) \
		$(SDC_FILES) flow/handoff.tcl flow/settings.tcl FORCE
	$(call stamp,$* $(handoff_libs_$(lastword $(subst _, ,$*))))

$(HANDOFF_MODELS): $(HANDOFF)/$(TOP)_%.lib: $(STAMPS)/handoff_model_%
	$(call step,handoff_model_$*,VIEW=model MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
		LIBS="$(handoff_libs_$(lastword $(subst _, ,$*)))" SDC=$(call mode_sdc,$(firstword $(subst _, ,$*))) $(HANDOFF_RUN))

$(HANDOFF_SPEFS): $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/$(TOP)_func_%.lib ;

$(HANDOFF)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/vt_report.rst: $(VT_REPORT)
	@mkdir -p $(dir $@)
	cp $< $@

# The table of spare islands, generated from the final layout
$(HANDOFF)/spares.tsv: $(SPARE_TABLE)
	@mkdir -p $(dir $@)
	cp $< $@

# The views that sign-off compares with the committed ones ([[rebuilt]]), so
# they are built before its run
handoff-views: $(HANDOFF_VIEWS)

# The committed copies of the abstract and the six models, after a change of the layout
views: $(HANDOFF_VIEWS)
	@mkdir -p views
	cp $(HANDOFF_VIEWS) views/

# Read-back of every view in fresh sessions
$(HANDOFF_CHECK)/passed: $(HANDOFF_FILES) $(HANDOFF_DEF) scripts/handoff_check.py scripts/handoff_check.tcl scripts/handoff_pins.py
	@rm -f $@
	$(call step,handoff_check,$(HANDOFF_READ_BACK) --folder $(HANDOFF) --def $(HANDOFF_DEF) --work $(HANDOFF_CHECK)/good)
	@grep -h '^HANDOFF CHECK' $(LOGS)/handoff_check.log
	@touch $@

handoff-check: $(HANDOFF_CHECK)/passed

# The read-back seen failing on a damaged copy of the views: a pin moved in
# the LEF, a port misspelt in the typical shift SDC, a wrong period in the
# slow functional SDC of the last grade, a pin dropped from the fast
# functional model, the arcs of scan_out[3] dropped from the slow shift
# model, the slow delays of scan_out[0] put into the fast shift model, a
# capacitance changed in the typical SPEF, and a register of the netlist
# clocked from a spare island's tie net. The damage to shared views shows in
# the sessions of every grade. With two grades the last one's SDC gets the
# first one's period (ebu_1500 at 709 ps); a block with one grade gets the
# shift period in its functional SDC instead.
empty :=
space := $(empty) $(empty)
HANDOFF_BAD_FIRST = $(firstword $(GRADES))
HANDOFF_BAD_LAST = $(lastword $(GRADES))
HANDOFF_BAD_PERIOD_FROM = $(HANDOFF_BAD_FIRST)_$(if $(word 2,$(GRADES)),func,shift)_slow
HANDOFF_BAD_PERIOD = $(if $(word 2,$(GRADES)),$(call grade_period,$(HANDOFF_BAD_FIRST)),$(SHIFT_PERIOD))
SHIFT_PERIOD = $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' $(call mode_sdc,shift))
# (ebu|ebu_1500) in the pattern of the allowed failures
handoff_bad_grades = ($(subst $(space),|,$(strip $(GRADES))))
HANDOFF_BAD_EXPECTED = '^FAIL lef: pin lk_data\[5\] on M' '^FAIL netlist_$(HANDOFF_BAD_FIRST)_shift_typical: while reading sdc' \
	'^FAIL sdc_$(HANDOFF_BAD_LAST)_func_slow: .* clock clk has period $(HANDOFF_BAD_PERIOD) ps, not the grade.s $(call grade_period,$(HANDOFF_BAD_LAST)) ps' \
	'^FAIL lib_func_fast: pins differ' $(foreach grade,$(GRADES),'^FAIL models_$(grade)_func: ') \
	'^FAIL lib_shift_slow: scan_out\[3\] has no clock-to-output arc' \
	'^FAIL lib_shift: scan_out\[0\] clock-to-output' '^FAIL models_shift: the fast model' '^FAIL spef: the corners' \
	$(foreach grade,$(GRADES),'^FAIL netlist_$(grade)_func_slow: check_setup on $(grade)_func_slow.sdc: 1 register pins without a clock') \
	'HANDOFF CHECK FAIL'
HANDOFF_BAD_ALLOWED = '^FAIL (lef: pin lk_data\[5\] |netlist_$(HANDOFF_BAD_FIRST)_shift_typical: |sdc_$(HANDOFF_BAD_LAST)_func_slow: .* clock clk has period |lib_func_fast: |models_$(handoff_bad_grades)_func: |lib_shift_slow: scan_out\[3\] |lib_shift: scan_out\[(0|3)\] |models_shift: |spef: |netlist_$(handoff_bad_grades)_(func|shift)_(slow|typical|fast): check_setup on $(handoff_bad_grades)_(func|shift)_(slow|typical|fast).sdc: 1 register pins without a clock|netlist_$(handoff_bad_grades)_func_(slow|typical|fast): (while reading spef: .*u_out.out_valid.* not connected to net|[0-9]+ loaded nets without parasitics in $(TOP)_(slow|typical|fast).spef: spare_05_tie/L ))'

handoff-check-bad: $(HANDOFF_CHECK)/passed
	@rm -rf $(HANDOFF_CHECK)/bad && mkdir -p $(HANDOFF_CHECK)/bad
	$(PYTHON3) tests/cases/handoff_damage.py --folder $(HANDOFF) --top $(TOP) --out $(HANDOFF_CHECK)/bad/views \
		--period-sdc $(HANDOFF_BAD_LAST)_func_slow.sdc --period-from $(HANDOFF_BAD_PERIOD_FROM).sdc --unit-prefix '$(UNIT_PREFIX)'
	@if $(HANDOFF_READ_BACK) --folder $(HANDOFF_CHECK)/bad/views --def $(HANDOFF_DEF) --work $(HANDOFF_CHECK)/bad \
		> $(HANDOFF_CHECK)/bad/check.log 2>&1; then cat $(HANDOFF_CHECK)/bad/check.log; \
		echo "handoff-check-bad: FAIL, the read-back passed a damaged copy"; exit 1; fi
	@grep '^FAIL\|^HANDOFF CHECK' $(HANDOFF_CHECK)/bad/check.log
	@for expected in $(HANDOFF_BAD_EXPECTED); do \
		grep -q "$$expected" $(HANDOFF_CHECK)/bad/check.log || { echo "handoff-check-bad: FAIL, no line $$expected"; exit 1; }; done
	@if grep '^FAIL' $(HANDOFF_CHECK)/bad/check.log | grep -v -E $(HANDOFF_BAD_ALLOWED); then \
		echo "handoff-check-bad: FAIL, other failures than the damage's"; exit 1; fi
	@echo "handoff-check-bad: PASS, the read-back fails the damaged copy"

# The manifest: each file with its sha256, the commit, and the verdict of
# each grade's sign-off run on this layout; it fails without a verdict, on a
# verdict of another layout or grade, and where a hand-off SDC's clocks and
# budgets are not those of its grade's run
HANDOFF_MANIFEST = $(PYTHON3) scripts/handoff_manifest.py --folder $(HANDOFF) --files $(notdir $(HANDOFF_FILES)) \
	--db $(HANDOFF_DB) --def $(HANDOFF_DEF) --netlist $(HANDOFF)/$(TOP).v --top $(TOP)
handoff_runs = $(foreach grade,$(1),--run $(grade) $(call signoff_out,$(grade))/report.json $(call signoff_log,$(grade)))
HANDOFF_RECORDS = $(foreach view,$(HANDOFF_SDC_VIEWS),$(view).sdc=$(call handoff_record,$(view)))

$(HANDOFF)/manifest.tsv: $(HANDOFF_CHECK)/passed FORCE
	$(HANDOFF_MANIFEST) $(call handoff_runs,$(GRADES)) --records $(HANDOFF_RECORDS) --out $@

# The manifest seen failing on the last grade (ebu_1500, or ebu64 alone): its
# verdict missing, its record of the slow functional constraints missing, and
# that record swapped in a copy of its run's records. The swapped record is
# the first grade's where there are two, and the slow shift one of the same
# run where there is one grade, so that the clock's period differs.
MANIFEST_BAD = $(HANDOFF_CHECK)/manifest_bad
comma := ,
MANIFEST_BAD_GRADE = $(lastword $(GRADES))
MANIFEST_BAD_OTHERS = $(filter-out $(MANIFEST_BAD_GRADE),$(GRADES))
MANIFEST_BAD_VIEW = $(MANIFEST_BAD_GRADE)_func_slow
MANIFEST_SWAP_FROM = $(if $(MANIFEST_BAD_OTHERS),$(firstword $(MANIFEST_BAD_OTHERS))_func_slow,$(MANIFEST_BAD_GRADE)_shift_slow)
MANIFEST_SWAP_PERIOD = $(if $(MANIFEST_BAD_OTHERS),$(call grade_period,$(firstword $(MANIFEST_BAD_OTHERS))),$(SHIFT_PERIOD))
MANIFEST_BAD_OUT = $(call signoff_out,$(MANIFEST_BAD_GRADE))
manifest_bad_records = $(filter-out $(MANIFEST_BAD_VIEW).sdc=%,$(HANDOFF_RECORDS)) $(MANIFEST_BAD_VIEW).sdc=$(1)
# A record in the copy of the last grade's run folder, and the other grade's where they are
manifest_swapped = $(subst $(MANIFEST_BAD_OUT)/,$(MANIFEST_BAD)/swapped/,$(call handoff_record,$(1)))

handoff-manifest-bad: $(HANDOFF_CHECK)/passed
	@rm -rf $(MANIFEST_BAD) && mkdir -p $(MANIFEST_BAD)/swapped
	@status=0; $(HANDOFF_MANIFEST) $(call handoff_runs,$(MANIFEST_BAD_OTHERS)) --run $(MANIFEST_BAD_GRADE) $(MANIFEST_BAD)/no_run/report.json \
		$(MANIFEST_BAD)/no_run.log --records $(HANDOFF_RECORDS) --out $(MANIFEST_BAD)/verdict.tsv > $(MANIFEST_BAD)/verdict.log 2>&1 \
		|| status=1; test ! -e $(MANIFEST_BAD)/verdict.tsv || status=0; \
	$(call expect_failure,handoff-manifest-bad/verdict,$(MANIFEST_BAD)/verdict.log, \
		'^FAIL manifest: grade $(MANIFEST_BAD_GRADE): no verdict in ',^FAIL manifest: grade $(MANIFEST_BAD_GRADE): no verdict in )
	@status=0; $(HANDOFF_MANIFEST) $(call handoff_runs,$(GRADES)) \
		--records $(call manifest_bad_records,$(MANIFEST_BAD_OUT)/timing/func/SS/no_such.sdc) \
		--out $(MANIFEST_BAD)/record.tsv > $(MANIFEST_BAD)/record.log 2>&1 || status=1; test ! -e $(MANIFEST_BAD)/record.tsv || status=0; \
	$(call expect_failure,handoff-manifest-bad/record,$(MANIFEST_BAD)/record.log, \
		'^FAIL manifest: no record of .* for $(MANIFEST_BAD_VIEW).sdc ',^FAIL manifest: no record of .* for $(MANIFEST_BAD_VIEW).sdc )
	@ln -s $(abspath $(MANIFEST_BAD_OUT))/report.json $(MANIFEST_BAD)/swapped/report.json
	@$(foreach view,$(filter $(MANIFEST_BAD_GRADE)_%,$(HANDOFF_SDC_VIEWS)),mkdir -p $(dir $(call manifest_swapped,$(view))) && \
		cp $(call handoff_record,$(if $(filter $(MANIFEST_BAD_VIEW),$(view)),$(MANIFEST_SWAP_FROM),$(view))) \
		$(call manifest_swapped,$(view)) &&) true
	@status=0; $(HANDOFF_MANIFEST) $(call handoff_runs,$(MANIFEST_BAD_OTHERS)) --run $(MANIFEST_BAD_GRADE) $(MANIFEST_BAD)/swapped/report.json \
		$(call signoff_log,$(MANIFEST_BAD_GRADE)) --records $(foreach view,$(HANDOFF_SDC_VIEWS),$(view).sdc=$(call manifest_swapped,$(view))) \
		--out $(MANIFEST_BAD)/swapped.tsv > $(MANIFEST_BAD)/swapped.log 2>&1 || status=1; test ! -e $(MANIFEST_BAD)/swapped.tsv || status=0; \
	$(call expect_failure,handoff-manifest-bad/swapped,$(MANIFEST_BAD)/swapped.log, \
		'^FAIL manifest: $(MANIFEST_BAD_VIEW).sdc: clock clk: period $(call grade_period,$(MANIFEST_BAD_GRADE)) ps here$(comma) $(MANIFEST_SWAP_PERIOD) ps in sign-off.s' \
		'^FAIL manifest: $(MANIFEST_BAD_VIEW).sdc: [0-9]* clocks and port budgets differ', \
		^FAIL manifest: $(MANIFEST_BAD_VIEW).sdc: )

handoff: $(HANDOFF)/manifest.tsv
	@awk -F: '/^handoff/ { last[$$1] = $$0 } END { for (step in last) print last[step] }' $(LOGS)/times.txt | sort
	@ls $(HANDOFF)

# Names that the blocks' hand-off views define in common, beyond the kit's
# cells and SRAM macros as its LEFs and cell layouts give them: netlist
# modules, LEF macros, Liberty libraries and cells, and GDS structures. Both
# blocks stand on one chip, so a name must not be defined twice. It reads
# every block's hand-off folder, so it runs after make handoff of each.
VIEW_NAMES_BUILD = build/view_names
VIEW_NAMES_LOG = $(VIEW_NAMES_BUILD)/view_names.log
PYTHON_EXE ?= python3
VIEW_NAMES = $(PYTHON_EXE) -B scripts/view_names.py --kit-lef $(CELL_LEFS) $(MACRO_LEFS) --kit-gds $(CELL_GDS)
# Every block's hand-off folder, one of them replaced: $(call view_names_blocks,BLOCK,FOLDER)
view_names_blocks = $(foreach block,$(BLOCKS),--block $(block) $(if $(filter $(block),$(1)),$(2),build/$(block)/handoff))

.PHONY: view-names view-names-bad

view-names:
	@mkdir -p $(VIEW_NAMES_BUILD)
	@status=0; $(VIEW_NAMES) $(call view_names_blocks) > $(VIEW_NAMES_LOG) 2>&1 || status=1; \
	$(call verdict,view-names,$(VIEW_NAMES_LOG),^VIEW NAMES PASS)

# The check seen failing on a copy of ebu64's views in which one via
# structure takes ebu's name for it again and the netlist gains a module ebu
VIEW_NAMES_BAD = $(VIEW_NAMES_BUILD)/bad
VIEW_NAMES_BAD_EXPECTED = '^FAIL ebu: defined by ebu (.*) and by ebu64 (netlist module)$$' \
	'^FAIL VIA_[^:]*: defined by ebu (GDS structure) and by ebu64 (GDS structure)$$' '^VIEW NAMES FAIL: 2 findings'
VIEW_NAMES_BAD_ALLOWED = ^FAIL (ebu|VIA_[^:]*): defined by ebu \(.*\) and by ebu64 \(

view-names-bad:
	@rm -rf $(VIEW_NAMES_BAD) && mkdir -p $(VIEW_NAMES_BAD)
	$(PYTHON_EXE) -B tests/cases/view_names_damage.py --folder build/ebu64/handoff --top ebu64 \
		--prefix $(structure_prefix_ebu64) --other build/ebu/handoff --other-top ebu --out $(VIEW_NAMES_BAD)/ebu64
	@status=0; $(VIEW_NAMES) $(call view_names_blocks,ebu64,$(VIEW_NAMES_BAD)/ebu64) > $(VIEW_NAMES_BAD)/view_names.log 2>&1 \
		|| status=1; \
	$(call expect_failure,view-names-bad,$(VIEW_NAMES_BAD)/view_names.log,$(VIEW_NAMES_BAD_EXPECTED),$(VIEW_NAMES_BAD_ALLOWED))

# Small pictures of the placed and the final layout for the documents, of
# the final placement coloured by unit and of the placement's estimated
# congestion, committed with this rule as their
# generator. The unit picture runs in a GUI session, because the viewer keeps
# highlights and labels only there.
doc-pictures: $(BUILD)/place/$(TOP).def $(BUILD)/recover/$(TOP).def flow/picture.tcl flow/unit_picture.tcl flow/congestion_picture.tcl
	@mkdir -p doc/images
	DEF=$(BUILD)/place/$(TOP).def IMAGE=doc/images/$(TOP)_placed.png IMAGE_WIDTH=720 $(VIEWER) flow/picture.tcl
	DEF=$(BUILD)/recover/$(TOP).def IMAGE=doc/images/$(TOP)_final.png IMAGE_WIDTH=720 $(VIEWER) flow/picture.tcl
	DEF=$(BUILD)/recover/$(TOP).def IMAGE=doc/images/$(TOP)_units.png IMAGE_WIDTH=720 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/unit_picture.tcl
	DEF=$(BUILD)/place/$(TOP).def IMAGE=doc/images/$(TOP)_congestion.png IMAGE_WIDTH=720 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/congestion_picture.tcl

# Sign-off of a block at each of its grades on its one layout, the project's
# own checks of the final layout and netlist, and the hand-off views. Each
# grade's run prints its report into a log beside its folder, which every
# run empties.
SIGNOFF_OUT = build/$(TOP)-signoff
SIGNOFF_OUT_1500 = build/$(TOP)_1500-signoff
# A run sees its grade's core period in the environment too, so that no part
# of it reads the flow's CLK_PERIOD
signoff_run = CLK_PERIOD=$(call grade_period,$(1)) signoff run signoff/$(1).toml -j $(THREADS)
# From release 1.0 on, sign-off runs with the release bars, so nothing may
# be open, and compares its figures with runs/signoff.csv; ebu64 joins them
# in release 2.1. The hand-off views follow, with every grade's verdict in
# their manifest. Note that make -n block-signoff runs the recipe all the
# same, because it calls make.
signoff_flags_ebu = --release
signoff_flags_ebu64 = --release
SIGNOFF_FLAGS = $(signoff_flags_$(TOP))
SIGNOFF_HANDOFF = handoff handoff-check-bad handoff-manifest-bad
block-signoff: gds final-picture handoff-views
	status=0; \
	$(foreach grade,$(GRADES),$(call signoff_run,$(grade)) $(SIGNOFF_FLAGS) --out $(call signoff_out,$(grade)) \
		> $(call signoff_log,$(grade)) 2>&1 || status=1; cat $(call signoff_log,$(grade));) \
	$(MAKE) own-checks || status=1; \
	$(MAKE) $(SIGNOFF_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory signoff-verdicts; \
	exit $$status

signoff-verdicts:
	@$(foreach grade,$(GRADES),echo "$(grade): $$(tail -n 1 $(call signoff_log,$(grade)) 2>/dev/null || echo no log)";)

# Each block on its own, and both, then the names that their views define.
# A failing block does not stop the next one, and every grade's verdict is
# printed at the end.
signoff-ebu signoff-ebu64: signoff-%:
	$(MAKE) TOP=$* block-signoff

signoff:
	status=0; \
	$(foreach block,$(BLOCKS),$(MAKE) TOP=$(block) block-signoff || status=1;) \
	$(MAKE) view-names view-names-bad || status=1; \
	$(foreach block,$(BLOCKS),$(MAKE) --no-print-directory TOP=$(block) signoff-verdicts;) \
	grep -h '^VIEW NAMES' $(VIEW_NAMES_LOG) || echo "view-names: no verdict"; \
	exit $$status

own-checks: model model-bad ci-flow check check-outline-bad scan-shift reset-x vt-mix spare-check sram-slew gds-repeat check-bad check-route-bad scan-shift-bad reset-x-bad vt-mix-bad vt-report-bad spare-check-bad

# The one-lane derivative beside ebu: its layout to GDS into build/ebu64
.PHONY: ebu64 block-signoff signoff-verdicts signoff-ebu signoff-ebu64 ci-function ci-placed

ebu64:
	$(MAKE) TOP=ebu64 gds final-picture

# The function checks of sign-off, the layout to its CI gates, equivalence,
# constraints and taps of the placed layout, and the own checks on bad inputs.
# The 1.5 GHz grade has the same RTL and testbench, so its configuration is
# only held to the locked files and the design. ebu64 has the function checks
# and its placed layout held to the floorplan targets and to its limits.
ci: versions
	$(MAKE) ci-function
	$(call signoff_run,$(TOP)_1500) --only lock,design --out build/$(TOP)_1500-function
	$(MAKE) TOP=ebu64 ci-function ci-placed
	$(MAKE) recover
	$(MAKE) own-checks equiv early
	@echo "CI PASS"

ci-function:
	$(call signoff_run,$(TOP)) --only lock,design,bench,coverage,mutants --out build/$(TOP)-function

ci-placed: $(BUILD)/place/$(TOP).def
	$(call step,check_floorplan,DEF=$< SETTINGS=flow/settings.tcl $(CHECKER) scripts/check_floorplan.tcl)
	$(MAKE) early

# CI gates on the final routed database, after the ECO round and the Vt
# recovery: the route check in both modes and the floorplan check, then the
# final netlist proved equal to the RTL. The recovery changes no wire, so the
# router's report of the ECO round still holds.
ROUTE_DRC = $(BUILD)/eco/eco_drc.rpt
ROUTE_CHECK = DB=$(FINAL).odb DRC_REPORT=$(ROUTE_DRC) PENDING=tb/pending \
	REPORTS=$(dir $(FINAL)) $(LAYOUT) scripts/check_route.tcl

ci-flow: $(FINAL).def
	$(call step,check_route_func,MODE=func SDC=constraints/ebu_func.sdc $(ROUTE_CHECK))
	$(call step,check_route_shift,MODE=shift SDC=constraints/ebu_shift.sdc $(ROUTE_CHECK))
	$(call step,check_floorplan,DEF=$< SETTINGS=flow/settings.tcl $(CHECKER) scripts/check_floorplan.tcl)
	@grep -h '^FAIL\|^PENDING\|^NOTE' $(LOGS)/check_route_func.log $(LOGS)/check_route_shift.log || true

EQUIV_NETLIST = $(FINAL).v

equiv: $(EQUIV_NETLIST)
	$(call step,equiv,$(call EQUIVALENCE,$(realpath $<)))

# The route check seen failing on a damaged copy of the routed layout, with
# an empty pending list and with the committed one, which must list none of
# the damage; then with a list of rows that it cannot read, which fail, and
# one well-formed row, which lists the setup slack
ROUTE_BAD = CASE=tests/cases/bad_route.tcl MODE=func SDC="constraints/ebu_func.sdc tests/cases/bad_route.sdc" \
	DRC_REPORT=tests/cases/bad_route_drc.rpt REPORTS=$(BUILD)/route $(LAYOUT) scripts/check_route.tcl
ROUTE_BAD_EXPECTED = 'match nothing' 'router violations' 'unrouted nets' 'illegal' 'unconnected supply' \
	'unconstrained endpoints' 'setup slack' 'slew, capacitance and fanout violations' "over the repairs' slew aim"

check-route-bad: $(BUILD)/recover/$(TOP).odb
	@mkdir -p $(LOGS)
	@for run in empty:/dev/null committed:tb/pending; do \
		list=$${run#*:}; log=$(LOGS)/check_route_bad_$${run%%:*}.log; \
		if DB=$< PENDING=$$list $(ROUTE_BAD) > $$log 2>&1; then \
			echo "check_route passed a damaged layout with the pending list $$list"; exit 1; fi; \
		grep '^FAIL\|^PENDING' $$log; \
		for expected in $(ROUTE_BAD_EXPECTED); do \
			grep -q "^FAIL.*$$expected" $$log || { echo "no failure on: $$expected ($$list)"; exit 1; }; done; \
		! grep -q '^PENDING' $$log || { echo "the pending list $$list listed the damage"; exit 1; }; \
	done
	@log=$(LOGS)/check_route_bad_rows.log; \
	if DB=$< PENDING=tests/cases/bad_pending $(ROUTE_BAD) > $$log 2>&1; then \
		echo "check_route passed a pending list that it cannot read"; exit 1; fi; \
	grep '^FAIL.*pending\|^PENDING' $$log; \
	for line in 4 5 6; do \
		grep -q "^FAIL pending list line $$line " $$log || { echo "no failure on pending list line $$line"; exit 1; }; done; \
	[ $$(grep -c '^FAIL pending list' $$log) = 3 ] || { echo "a readable pending row failed"; exit 1; }; \
	grep -q '^PENDING func setup slack at slow .*, listed as .*:slack:setup/func/SS$$' $$log || \
		{ echo "the well-formed row did not list the setup slack"; exit 1; }; \
	! grep -q '^FAIL.*setup slack' $$log || { echo "setup slack failed under its row"; exit 1; }
	@echo "check_route fails the damaged layout as expected"

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD) $(foreach grade,$(GRADES),build/$(grade)-early build/$(grade)-function $(call signoff_out,$(grade)))

FORCE:
