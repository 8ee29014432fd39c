include tools/tools.mk

DESIGN = sakaraha_ecc
BUILD = build
RTL_FILES ?= $(shell cat rtl/files.f)
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
FLOW = $(BUILD)/flow
FLOW_ENV = FLOW_BUILD=$(FLOW) FLOW_NETLIST=$(NETLIST)
FLOW_COMMON = flow/common.tcl flow/$(DESIGN)/setup.tcl constraints/func.sdc $(wildcard tools/hooks/*.tcl)

.PHONY: ci synth counts floorplan pdn place cts route picture early check-floorplan power-sources versions

# CONTINUOUS INTEGRATION
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench
	$(MAKE) route
	$(MAKE) early
	$(MAKE) check-floorplan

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

$(FLOW)/floorplan/$(DESIGN).odb: $(NETLIST) $(FLOW_COMMON) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl
	mkdir -p $(@D)
	$(FLOW_ENV) $(LAYOUT) flow/$(DESIGN)/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

$(FLOW)/pdn/$(DESIGN).odb: $(FLOW)/floorplan/$(DESIGN).odb flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/pdn.tcl
	mkdir -p $(@D)
	$(FLOW_ENV) $(LAYOUT) flow/$(DESIGN)/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

$(FLOW)/place/$(DESIGN).odb: $(FLOW)/pdn/$(DESIGN).odb $(FLOW_COMMON) flow/$(DESIGN)/place.tcl flow/$(DESIGN)/pins.tcl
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

# CHECKS AND VIEWS
CHECK_DEF ?= $(FLOW)/place/$(DESIGN).def

check-floorplan: $(FLOW)/place/$(DESIGN).odb
	CHECK_FLOORPLAN_DEF=$(FLOW)/floorplan/$(DESIGN).def CHECK_DEF=$(CHECK_DEF) \
		$(LAYOUT) scripts/check_floorplan.tcl > $(CHECK_DEF:.def=.check.log) 2>&1; \
		status=$$?; grep -E "^(pass|FAIL|SUMMARY|chain|lane band)" $(CHECK_DEF:.def=.check.log); exit $$status

power-sources: $(FLOW)/pdn/$(DESIGN).odb
	$(FLOW_ENV) $(LAYOUT) scripts/power_sources.tcl

early: $(FLOW)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(FLOW)/place/$(DESIGN).def

picture: $(BUILD)/picture/$(DESIGN)_place.png

$(BUILD)/picture/$(DESIGN)_place.png: $(FLOW)/place/$(DESIGN).odb flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/place/$(DESIGN).def PICTURE_PNG=$@ \
		openroad -exit flow/picture.tcl > $(@D)/picture.log 2>&1

versions:
	$(TOOL_VERSIONS)
