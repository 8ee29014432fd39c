include tools/tools.mk

DESIGN = sakaraha_ecc
BUILD = build
RTL_FILES ?= $(shell cat rtl/files.f)
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
FLOW = $(BUILD)/flow

FLOW_ENV = FLOW_BUILD=$(FLOW) FLOW_NETLIST=$(NETLIST)
FLOW_COMMON = flow/common.tcl flow/$(DESIGN)/setup.tcl constraints/func.sdc $(wildcard tools/hooks/*.tcl)
PLATFORM = $(FLOW_HOME)/platforms/asap7
SIGNOFF_JOBS = 4
# The ECO's layout is judged against its start as well.
SIGNOFF_CONFIG = signoff/$(DESIGN)$(if $(filter patch,$(ECO)),_eco).toml

.PHONY: ci ci-function ci-layout signoff synth counts floorplan pdn place cts route eco final gds views lef liberty netlist spef sdc \
	picture early check-floorplan check-flow equiv power-sources check-power-sources versions

# CONTINUOUS INTEGRATION
# The function checks and the layout share no files, so they run side by side:
# seven sign-off jobs beside the flow's eight threads fill the machine's 15
# cores while the flow runs, and the mutant check, the longest, keeps them after.
CI_SIGNOFF_JOBS = 7

ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(MAKE) unit
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci

ci-layout:
	$(MAKE) final
	$(MAKE) check-flow
	$(MAKE) check-power-sources
	$(MAKE) early
	$(MAKE) equiv
	$(MAKE) check-floorplan

# SIGN-OFF
# Every stage is built again from the sources. The project's own scripts run
# even when the command fails, and any failure fails the target.
# SIGNOFF_FLAGS adds options to the whole run, such as --record.
signoff:
	rm -rf $(BUILD)/synth $(FLOW) $(START)
	$(MAKE) gds views
	$(MAKE) check-power-sources
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN) || status=1; \
	$(MAKE) -k scan-sim power-figures ir-map reset-xcheck own-figures clock-report check-model || status=1; \
	exit $$status

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(DESIGN) $(RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(@D)/synth.log

counts: $(NETLIST)
	python3 scripts/count_cells.py $(NETLIST) $(addprefix --lib ,$(SYNTH_LIBS)) | tee $(BUILD)/synth/unit_counts.txt

# LAYOUT
floorplan: $(FLOW)/floorplan/$(DESIGN).odb
pdn: $(FLOW)/pdn/$(DESIGN).odb
place: $(FLOW)/place/$(DESIGN).odb
cts: $(FLOW)/clock/$(DESIGN).odb
route: $(FLOW)/route/$(DESIGN).odb
eco: $(FLOW)/eco/$(DESIGN).odb
final: $(FLOW)/final/$(DESIGN).odb

$(FLOW)/floorplan/$(DESIGN).odb: $(NETLIST) $(FLOW_COMMON) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl
	mkdir -p $(@D)
	$(FLOW_ENV) $(LAYOUT) flow/$(DESIGN)/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

$(FLOW)/pdn/$(DESIGN).odb: $(FLOW)/floorplan/$(DESIGN).odb flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/pdn.tcl flow/$(DESIGN)/grid.tcl
	mkdir -p $(@D)
	$(FLOW_ENV) $(LAYOUT) flow/$(DESIGN)/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

$(FLOW)/place/$(DESIGN).odb: $(FLOW)/pdn/$(DESIGN).odb $(FLOW_COMMON) flow/$(DESIGN)/place.tcl flow/$(DESIGN)/pins.tcl \
		flow/$(DESIGN)/regions.tcl
	mkdir -p $(@D)
	$(FLOW_ENV) $(LAYOUT) flow/$(DESIGN)/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	head -3 $(@D)/timing.rpt

$(FLOW)/clock/$(DESIGN).odb: $(FLOW)/place/$(DESIGN).odb $(FLOW_COMMON) flow/$(DESIGN)/clock.tcl
	mkdir -p $(@D)
	$(FLOW_ENV) $(LAYOUT) flow/$(DESIGN)/clock.tcl > $(@D)/clock.log 2>&1 || (tail -20 $(@D)/clock.log; exit 1)
	head -3 $(@D)/timing.rpt

$(FLOW)/route/$(DESIGN).odb: $(FLOW)/clock/$(DESIGN).odb $(FLOW_COMMON) flow/$(DESIGN)/route.tcl
	mkdir -p $(@D)
	$(FLOW_ENV) $(LAYOUT) flow/$(DESIGN)/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)
	head -3 $(@D)/timing.rpt

$(FLOW)/eco/$(DESIGN).odb: $(FLOW)/route/$(DESIGN).odb $(FLOW_COMMON) flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/grid.tcl \
		flow/$(DESIGN)/rails.tcl
	mkdir -p $(@D)
	$(FLOW_ENV) $(LAYOUT) flow/$(DESIGN)/eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)
	head -3 $(@D)/before.rpt $(@D)/timing.rpt

# FUNCTIONAL ECO
# The released layout is release 1.2's routed database with the RTL change of
# eco/rtl.patch made by eco/patch.tcl (the patch stage). The start is built by
# the same flow, in its own build folder, from the RTL with the patch taken
# back out, which must be release 1.2's RTL file for file. The leakage stage
# (eco/leakage.tcl) then swaps SLVT logic cells with setup slack to spare for
# their RVT twins in place. ECO=none lays out the RTL from synthesis instead.
ECO ?= patch
START = $(BUILD)/start
START_RTL = $(addprefix $(START)/,$(RTL_FILES))
FINAL_FROM = $(if $(filter patch,$(ECO)),leakage,eco)
# The floorplan, placement and route that the ECO keeps are the start's.
LAYOUT_FLOW = $(if $(filter patch,$(ECO)),$(START)/flow,$(FLOW))
PLACED = $(if $(filter patch,$(ECO)),$(START)/flow/final/$(DESIGN).odb,$(FLOW)/place/$(DESIGN).odb)

$(START)/rtl/files.f: $(RTL_FILES) rtl/files.f eco/rtl.patch eco/start_rtl.md5
	rm -rf $(START)/rtl
	mkdir -p $(START)/rtl
	cp $(RTL_FILES) rtl/files.f $(START)/rtl/
	patch -s -R -p1 -d $(START) < eco/rtl.patch
	cd $(START) && md5sum --quiet -c $(CURDIR)/eco/start_rtl.md5

# The start's own make decides what to build again; its database keeps its
# date when nothing changed.
$(START)/flow/final/$(DESIGN).odb: $(START)/rtl/files.f FORCE
	FLOW_RELEASE_1_2_GRID=1 $(MAKE) --no-print-directory final BUILD=$(START) ECO=none RTL_FILES="$(START_RTL)"

$(FLOW)/patch/$(DESIGN).odb: $(START)/flow/final/$(DESIGN).odb $(NETLIST) $(FLOW_COMMON) eco/patch.tcl
	mkdir -p $(@D)
	FLOW_START=$(START)/flow $(FLOW_ENV) $(LAYOUT) eco/patch.tcl > $(@D)/patch.log 2>&1 || (tail -20 $(@D)/patch.log; exit 1)
	grep "^patch:" $(@D)/patch.log
	head -3 $(@D)/timing.rpt

$(FLOW)/leakage/$(DESIGN).odb: $(FLOW)/patch/$(DESIGN).odb $(FLOW_COMMON) eco/leakage.tcl
	mkdir -p $(@D)
	$(FLOW_ENV) $(LAYOUT) eco/leakage.tcl > $(@D)/leakage.log 2>&1 || (tail -20 $(@D)/leakage.log; exit 1)
	grep "^leakage:" $(@D)/leakage.log

$(FLOW)/final/$(DESIGN).odb: $(FLOW)/$(FINAL_FROM)/$(DESIGN).odb $(FLOW_COMMON) flow/$(DESIGN)/final.tcl
	mkdir -p $(@D)
	FLOW_FINAL_FROM=$(FINAL_FROM) $(FLOW_ENV) $(LAYOUT) flow/$(DESIGN)/final.tcl > $(@D)/final.log 2>&1 \
		|| (tail -20 $(@D)/final.log; exit 1)
	head -3 $(@D)/timing.rpt

.PHONY: FORCE eco-files
FORCE:

# The patch and the start's checksums are generated from release 1.2's commit.
RELEASE_1_2 = 1127e0a

eco-files:
	(echo "Generated by make eco-files: git diff $(RELEASE_1_2) -- rtl/. Do not edit."; git diff $(RELEASE_1_2) -- rtl/) > eco/rtl.patch
	rm -rf $(BUILD)/release_1_2 && mkdir -p $(BUILD)/release_1_2 && git archive $(RELEASE_1_2) rtl | tar -x -C $(BUILD)/release_1_2
	cd $(BUILD)/release_1_2 && md5sum $$(cat rtl/files.f) rtl/files.f > $(CURDIR)/eco/start_rtl.md5

# HAND-OFF VIEWS
# The timing models are written one corner a session.
VIEWS = $(FLOW)/views
GDS = $(FLOW)/final/$(DESIGN).gds
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
GDS_CELLS = $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
# The kit's SRAM stand-ins have no layout and stay empty cells.
GDS_EMPTY = fake(ram|regfile)_.*
VIEW_ENV = $(FLOW_ENV) $(LAYOUT) flow/$(DESIGN)/views.tcl

gds: $(GDS)
views: gds lef liberty netlist spef sdc released-views
lef: $(VIEWS)/$(DESIGN).lef
liberty: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_typ.lib $(VIEWS)/$(DESIGN)_fast.lib
netlist: $(VIEWS)/$(DESIGN).v
spef: $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_typ.spef $(VIEWS)/$(DESIGN)_fast.spef
sdc: $(VIEWS)/$(DESIGN).sdc

$(GDS): $(FLOW)/final/$(DESIGN).odb flow/stream_gds.py
	python3 flow/stream_gds.py --def $(FLOW)/final/$(DESIGN).def --out $@ --top $(DESIGN) \
		--tech $(PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty '$(GDS_EMPTY)' > $(FLOW)/final/gds.log 2>&1 || (tail -20 $(FLOW)/final/gds.log; exit 1)
	tail -1 $(FLOW)/final/gds.log

$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).sdc $(VIEWS)/$(DESIGN).v &: \
		$(FLOW)/final/$(DESIGN).odb $(FLOW_COMMON) flow/$(DESIGN)/views.tcl
	mkdir -p $(VIEWS)
	VIEW_CORNER=slow $(VIEW_ENV) > $(VIEWS)/slow.log 2>&1 || (tail -20 $(VIEWS)/slow.log; exit 1)

$(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_fast.spef &: $(FLOW)/final/$(DESIGN).odb $(FLOW_COMMON) flow/$(DESIGN)/views.tcl
	mkdir -p $(VIEWS)
	VIEW_CORNER=fast $(VIEW_ENV) > $(VIEWS)/fast.log 2>&1 || (tail -20 $(VIEWS)/fast.log; exit 1)

$(VIEWS)/$(DESIGN)_typ.lib $(VIEWS)/$(DESIGN)_typ.spef &: $(FLOW)/final/$(DESIGN).odb $(FLOW_COMMON) flow/$(DESIGN)/views.tcl
	mkdir -p $(VIEWS)
	VIEW_CORNER=typ $(VIEW_ENV) > $(VIEWS)/typ.log 2>&1 || (tail -20 $(VIEWS)/typ.log; exit 1)

# RELEASED VIEWS
# The abstract and the timing models as they are committed in views/. The
# first line names the generator in place of the layout tool's own line.
.PHONY: released-views update-views check-model
RELEASED = $(VIEWS)/released
RELEASED_VIEWS = $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_typ.lib $(DESIGN)_fast.lib
GENERATED_BY = Generated file, written by make views (flow/$(DESIGN)/views.tcl) from the final database. Do not edit.

released-views: $(addprefix $(RELEASED)/,$(RELEASED_VIEWS))

$(RELEASED)/%.lib: $(VIEWS)/%.lib
	mkdir -p $(@D)
	(echo '/* $(GENERATED_BY) */'; $(VIEW_HEADER_STRIP) $<) > $@

$(RELEASED)/%.lef: $(VIEWS)/%.lef
	mkdir -p $(@D)
	(echo '# $(GENERATED_BY)'; $(VIEW_HEADER_STRIP) $<) > $@

update-views: released-views
	mkdir -p views
	cp $(addprefix $(RELEASED)/,$(RELEASED_VIEWS)) views/

# TIMING MODEL CHECK
# Each timing model in a parent of its own against the flat block on the same
# parasitics, under the same port constraints, one session a corner and view.
# MODEL_LIBS=DIR checks the models and abstract in DIR instead.
MODEL_CHECK = $(BUILD)/model_check
MODEL_LIBS ?= $(RELEASED)
MODEL_CORNERS = slow typ fast
MODEL_TOLERANCE = 5
# A parent must see no port group under 0 ps at the slow and fast corners.
MODEL_MIN_SLACK = 0
MODEL_ENV = MODEL_OUT=$(MODEL_CHECK) MODEL_LIBS=$(MODEL_LIBS) MODEL_CORNERS="$(MODEL_CORNERS)" MODEL_TOLERANCE=$(MODEL_TOLERANCE) \
	MODEL_MIN_SLACK=$(MODEL_MIN_SLACK)

check-model: THREADS = 4
check-model: $(FLOW)/final/$(DESIGN).odb scripts/check_timing_model.tcl $(MODEL_LIBS)/$(DESIGN).lef \
		$(foreach corner,$(MODEL_CORNERS),$(MODEL_LIBS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)
	rm -rf $(MODEL_CHECK)
	mkdir -p $(MODEL_CHECK)
	for corner in $(MODEL_CORNERS); do \
		for view in flat model; do \
			MODEL_VIEW=$$view MODEL_CORNER=$$corner MODEL_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef $(MODEL_ENV) \
				$(FLOW_ENV) $(LAYOUT) scripts/check_timing_model.tcl > $(MODEL_CHECK)/$${corner}_$$view.log 2>&1 \
				|| (echo "$$corner $$view session failed:"; grep -hE "FAIL|Error" $(MODEL_CHECK)/$${corner}_$$view.log; true); \
		done; \
	done
	MODEL_VIEW=compare $(MODEL_ENV) tclsh scripts/check_timing_model.tcl > $(MODEL_CHECK)/compare.txt; \
		status=$$?; cat $(MODEL_CHECK)/compare.txt; exit $$status

# CHECKS
CHECK_DEF ?= $(LAYOUT_FLOW)/place/$(DESIGN).def

check-floorplan: $(PLACED)
	CHECK_FLOORPLAN_DEF=$(LAYOUT_FLOW)/floorplan/$(DESIGN).def CHECK_DEF=$(CHECK_DEF) \
		CHECK_CONGESTION=$(if $(wildcard $(LAYOUT_FLOW)/route/$(DESIGN).odb),$(LAYOUT_FLOW)/route/first_congestion.rpt) \
		CHECK_CONGESTION_REPAIRED=$(if $(wildcard $(LAYOUT_FLOW)/route/$(DESIGN).odb),$(LAYOUT_FLOW)/route/congestion.rpt) \
		$(LAYOUT) scripts/check_floorplan.tcl > $(CHECK_DEF:.def=.check.log) 2>&1; \
		status=$$?; grep -E "^(pass|pending|FAIL|SUMMARY|lane band|west column|apb_pclk|region|outside|congestion)" $(CHECK_DEF:.def=.check.log); exit $$status

FLOW_REPORTS ?= $(FLOW)/final

check-flow: $(FLOW)/final/$(DESIGN).odb
	python3 scripts/check_flow.py --reports $(FLOW_REPORTS) --pending tb/pending --design $(DESIGN)

early: $(PLACED)
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --early $(LAYOUT_FLOW)/place/$(DESIGN).def --out $(BUILD)/signoff/early

equiv: $(FLOW)/final/$(DESIGN).odb
	$(EQUIVALENCE) $(BUILD)/equiv $(DESIGN) $(BUILD)/synth/hints $(FLOW)/final/$(DESIGN).v $(RTL_FILES)

# The sign-off's IR check feeds the grid at the bumps' points in the [power]
# table, which is written from the final database and checked against it.
power-sources: $(FLOW)/final/$(DESIGN).odb
	$(FLOW_ENV) $(LAYOUT) scripts/power_sources.tcl

check-power-sources: $(FLOW)/final/$(DESIGN).odb
	POWER_SOURCES_CHECK=1 $(FLOW_ENV) $(LAYOUT) scripts/power_sources.tcl > $(FLOW)/final/power_sources.log 2>&1; \
		status=$$?; grep -E "power sources|Error" $(FLOW)/final/power_sources.log; exit $$status

picture: $(BUILD)/picture/$(DESIGN)_place.png

$(BUILD)/picture/$(DESIGN)_place.png: $(PLACED) flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_FLOW)/place/$(DESIGN).def PICTURE_PNG=$@ \
		openroad -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# The README's picture, with the cells coloured by unit
layout-picture: $(BUILD)/picture/$(DESIGN)_final.png
	cp $< runs/layout.png

PICTURE_COMMIT = $(shell git log -1 --format=%h -- rtl)

$(BUILD)/picture/$(DESIGN)_final.png: $(FLOW)/final/$(DESIGN).odb flow/picture.py
	test -n "$(PICTURE_COMMIT)"
	mkdir -p $(@D)
	python3 flow/picture.py --def $(FLOW)/final/$(DESIGN).def $(addprefix --lef ,$(GDS_LEFS)) --out $@ \
		--title "$(DESIGN) routed layout of the RTL of commit $(PICTURE_COMMIT), flow at final stage" \
		> $(@D)/picture_final.log 2>&1 || (cat $(@D)/picture_final.log; exit 1)
	cat $(@D)/picture_final.log

versions:
	$(TOOL_VERSIONS)

include scripts/checks.mk
