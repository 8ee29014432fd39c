# PROJECT CHECKS
# What the sign-off command does not measure, on the final routed database.
# CHECK_STAGE=route (or eco) takes an earlier stage's database instead.
CHECK_STAGE ?= final
CHECK_DB = $(FLOW)/$(CHECK_STAGE)/$(DESIGN).odb
CHECK_SPEF = $(wildcard $(FLOW)/$(CHECK_STAGE)/$(DESIGN).spef)
GATE = $(BUILD)/gate/$(CHECK_STAGE)
GATE_NETLIST = $(GATE)/$(DESIGN).v
CELL_MODELS = $(GATE)/cells.v
OWN_MODELS = tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v
BENCH_SOURCES = tb/bench_code_pkg.sv tb/sakaraha_ecc_tb.sv
POWER = $(BUILD)/power/$(CHECK_STAGE)
FIGURES = $(BUILD)/figures/own_figures.txt
# IR_SOURCE=signoff reads the whole sign-off run's grid analysis, IR_SOURCE=own
# runs one of our own at the workload's full load with the same bump sources.
# The power figures' activity serves the own analysis even where a ratio
# fails, as long as it is newer than the database.
IR_SOURCE ?= signoff
IR_SIGNOFF = $(BUILD)/signoff/$(DESIGN)/ir
IR_OWN = $(BUILD)/ir/$(CHECK_STAGE)
IR_PICTURE = $(BUILD)/picture/$(DESIGN)_ir.png
# Release 1.0's whole sign-off run bounds the full-load standard-cell power,
# and release 1.4's, the first at the 50 um bump array, each rail's drop at
# full load (VDD 2.086%, VSS 1.899%), so that no later layout takes the
# parent's share.
FULL_LOAD_CELL_MW = 42.532
IR_CEILINGS = --max-drop-pct VDD=2.09 --max-drop-pct VSS=1.90

.PHONY: scan-sim power-figures ir-map reset-xcheck own-figures clock-report

scan-sim power-figures ir-map own-figures clock-report $(GATE_NETLIST): THREADS = 4

# GATE-LEVEL NETLIST
$(GATE_NETLIST): $(CHECK_DB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	GATE_DB=$(CHECK_DB) GATE_NETLIST=$@ $(LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
		|| (tail -20 $(@D)/write_netlist.log; exit 1)

$(CELL_MODELS): $(GATE_NETLIST) scripts/cell_models.py $(OWN_MODELS)
	python3 scripts/cell_models.py --kit $(PLATFORM)/verilog/stdcell --own $(OWN_MODELS) --netlist $(GATE_NETLIST) --out $@

# SCAN SHIFT
scan-sim: $(CELL_MODELS) scripts/scan_sim.py scripts/scan_shift_tb.sv
	python3 scripts/scan_sim.py --netlist $(GATE_NETLIST) --models $(CELL_MODELS) $(OWN_MODELS) \
		--bench scripts/scan_shift_tb.sv --simulator "$(GATE_SIMULATION)" --out $(BUILD)/scan/$(CHECK_STAGE)

# POWER OF THE THREE PHASES
power-figures: $(CELL_MODELS) scripts/power_figures.py scripts/power_report.tcl
	python3 scripts/power_figures.py --netlist $(GATE_NETLIST) --models $(CELL_MODELS) $(OWN_MODELS) \
		--bench $(BENCH_SOURCES) --db $(CHECK_DB) --spef "$(CHECK_SPEF)" --simulator "$(GATE_SIMULATION)" \
		--layout "$(LAYOUT)" --out $(POWER) --max-full-load-mw $(FULL_LOAD_CELL_MW)

# IR MAP
ifeq ($(IR_SOURCE),own)
ir-map: scripts/ir_grid.tcl scripts/ir_map.py
	test $(POWER)/full_load.saif -nt $(CHECK_DB) || $(MAKE) power-figures || test $(POWER)/full_load.saif -nt $(CHECK_DB)
	mkdir -p $(IR_OWN)
	IR_OUT=$(IR_OWN) IR_DB=$(CHECK_DB) IR_SPEF=$(if $(CHECK_SPEF),$(CHECK_SPEF),$(POWER)/$(DESIGN).spef) \
		IR_SAIF=$(POWER)/full_load.saif IR_CONFIG=signoff/$(DESIGN).toml \
		$(LAYOUT) scripts/ir_grid.tcl > $(IR_OWN)/ir_grid.log 2>&1 || (tail -20 $(IR_OWN)/ir_grid.log; exit 1)
	grep -E "Worstcase IR drop|Percentage drop|ir grid" $(IR_OWN)/ir_grid.log
	python3 scripts/ir_map.py --ir $(IR_OWN) --out $(IR_PICTURE) $(IR_CEILINGS) \
		--source "own grid analysis of $(CHECK_DB), the workload's full load at the typical corner"
else
ir-map: scripts/ir_map.py
	python3 scripts/ir_map.py --ir $(IR_SIGNOFF) --out $(IR_PICTURE) $(IR_CEILINGS) \
		--source "sign-off grid analysis in $(IR_SIGNOFF)"
endif

# FOUR-STATE RESET
RESET_XCHECK_LOG = $(BUILD)/xcheck/reset_xcheck.log

reset-xcheck:
	mkdir -p $(dir $(RESET_XCHECK_LOG))
	$(call SIMULATION,reset_xcheck_tb,-f rtl/files.f $(OWN_MODELS) tests/reset_xcheck_tb.sv $(RESET_XCHECK_ARGS)) \
		> $(RESET_XCHECK_LOG) 2>&1; status=$$?; \
		grep -E "RESET XCHECK|ERROR" $(RESET_XCHECK_LOG) | tail -5; \
		test $$status -eq 0 && grep -qx "RESET XCHECK PASS" $(RESET_XCHECK_LOG)

# UTILIZATION, VT MIX AND CLOCK GATING
own-figures: $(CHECK_DB) scripts/own_figures.tcl flow/$(DESIGN)/rails.tcl
	mkdir -p $(dir $(FIGURES))
	FIGURES_DB=$(CHECK_DB) FIGURES_OUT=$(FIGURES) $(LAYOUT) scripts/own_figures.tcl > $(FIGURES:.txt=.log) 2>&1; \
		status=$$?; grep -E "^(FIGURE|OWN FIGURES|core)" $(FIGURES:.txt=.log); exit $$status

# CLOCK INSERTION AND SKEW
# Late clock arrivals at the port registers, the macros and all registers,
# one corner a session, from the database and its extracted parasitics.
CLOCK_REPORTS = $(BUILD)/figures/clock_slow.txt $(BUILD)/figures/clock_fast.txt

clock-report: $(CLOCK_REPORTS)

$(BUILD)/figures/clock_%.txt: $(CHECK_DB) scripts/clock_report.tcl
	mkdir -p $(@D)
	CLOCK_DB=$(CHECK_DB) CLOCK_SPEF=$(FLOW)/$(CHECK_STAGE)/$(DESIGN).spef CLOCK_CORNER=$* CLOCK_OUT=$@ \
		$(LAYOUT) scripts/clock_report.tcl > $(@:.txt=.log) 2>&1; \
		status=$$?; grep -E "^(#|group|clk|apb_pclk|macros|CLOCK REPORT)" $(@:.txt=.log); exit $$status

# UNIT TESTBENCHES
# Every testbench in tb/unit/ runs with its top, X_tb from X_tb.f, and the
# inputs that it reads. It passes only on a clean exit and a last verdict line
# of PASS, because some benches end with BENCH FAIL and a clean exit.
UNIT_BENCHES = $(patsubst tb/unit/%_tb.f,%,$(wildcard tb/unit/*_tb.f))
UNIT = $(BUILD)/unit
UNIT_ARGS_ecc_lane = +vectors=tests/cases/code_vectors
UNIT_ARGS_ecc_decoder_unit = +cases=$(UNIT)/decoder_cases.hex

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

unit-ecc_decoder_unit: $(UNIT)/decoder_cases.hex

$(UNIT)/decoder_cases.hex: tb/unit/ecc_decoder_unit_cases.py model/ecc_model.py
	mkdir -p $(@D)
	python3 tb/unit/ecc_decoder_unit_cases.py $(@D)

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	mkdir -p $(UNIT)
	$(call SIMULATION,$*_tb,-f tb/unit/$*_tb.f $(UNIT_ARGS_$*)) > $(UNIT)/$*.log 2>&1; status=$$?; \
		verdict=$$(grep -E "^(BENCH )?(PASS|FAIL)" $(UNIT)/$*.log | tail -1); \
		echo "$*_tb: exit $$status, $${verdict:-no verdict line}"; \
		test $$status -eq 0 && echo "$$verdict" | grep -qE "^(BENCH )?PASS"
