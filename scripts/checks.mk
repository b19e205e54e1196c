# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each judges the placed databases unless TILE_DB and TOP_DB
# name later ones (make check-vt-mix TILE_DB=build/flow/txc_tile/6_route.odb ...). The netlist written beside each
# database serves the scan simulation, and TILE_SPEF and TOP_SPEF, where given, the insertion check. The routed
# levels: make checks TILE_DB=build/flow/txc_tile/6_final.odb TOP_DB=build/flow/txc_top/6_final.odb
# TILE_SPEF=build/flow/txc_tile/6_final.spef TOP_SPEF=build/flow/txc_top/6_final.spef
# TILE_LIB=build/flow/txc_tile/views/txc_tile_SS.lib
CHECKS := build/checks
TILE_DB ?= $(TILE)/4_place.odb
TOP_DB ?= $(TOP)/4_place.odb
TILE_NETLIST ?= $(basename $(TILE_DB)).v
TOP_NETLIST ?= $(basename $(TOP_DB)).v
# The tile's timing model for the top's checks: the placed tile's abstract, or the routed tile's view.
TILE_LIB ?= $(TILE)/txc_tile_SS.lib
TILE_CENSUS := $(CHECKS)/txc_tile_$(notdir $(basename $(TILE_DB)))_census.txt
TOP_CENSUS := $(CHECKS)/txc_top_$(notdir $(basename $(TOP_DB)))_census.txt
FOUR_STATE_SIMULATION := tools/simulate.sh

.PHONY: checks checks-routed checks-bad check-vt-mix check-hold-area check-shift-shares check-insertion check-reset-x \
	check-scan-shift check-scan-shift-tile check-scan-shift-top check-vt-mix-bad check-hold-area-bad \
	check-shift-shares-bad check-insertion-bad check-reset-x-bad check-scan-shift-bad check-flat-timing \
	check-flat-timing-bad check-ir check-ir-bad check-shift-entry check-shift-entry-bad check-mode-ports-bad

checks: check-vt-mix check-hold-area check-shift-shares check-insertion check-reset-x check-scan-shift

# The same checks on the routed levels, with flat timing and the IR drop of the whole sign-off runs; -k runs
# every check, and the target fails if any of them fails.
ROUTED_CHECKS := TILE_DB=$(TILE)/6_final.odb TOP_DB=$(TOP)/6_final.odb TILE_SPEF=$(TILE)/6_final.spef \
	TOP_SPEF=$(TOP)/6_final.spef TILE_LIB=$(TILE)/views/txc_tile_SS.lib
checks-routed:
	$(MAKE) -k checks check-flat-timing check-ir $(ROUTED_CHECKS)

checks-bad: check-vt-mix-bad check-hold-area-bad check-shift-shares-bad check-insertion-bad check-reset-x-bad \
	check-scan-shift-bad check-flat-timing-bad check-ir-bad

# CELL CENSUS
# One report a database: cells by master with the hold buffers apart, the tiles placed in it, and the scan chains.
$(TILE_CENSUS): $(TILE_DB) scripts/census.tcl
	@mkdir -p $(@D)
	DATABASE=$< REPORT=$@ $(LAYOUT) scripts/census.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(TOP_CENSUS): $(TOP_DB) scripts/census.tcl
	@mkdir -p $(@D)
	DATABASE=$< REPORT=$@ $(LAYOUT) scripts/census.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# VT MIX, HOLD BUFFERS AND SHIFT SHARES
check-vt-mix: $(TILE_CENSUS) $(TOP_CENSUS)
	python3 scripts/check_vt_mix.py $^

check-hold-area: $(TILE_CENSUS) $(TOP_CENSUS)
	python3 scripts/check_hold_area.py $^

check-shift-shares: $(TILE_CENSUS) $(TOP_CENSUS)
	python3 scripts/check_shift_shares.py $^

# A bad input must fail its check, so these targets pass only when the check reports the fault.
# expect_failure LOG PATTERN COMMAND
define expect_failure
	@mkdir -p $(CHECKS)/bad
	@if $(3) > $(1) 2>&1; then cat $(1); echo "the check passed a bad input"; exit 1; fi
	@grep -E '$(2)' $(1)
endef

check-vt-mix-bad:
	$(call expect_failure,$(CHECKS)/bad/vt_mix.log,^FAIL  txc_tile: SLVT,\
		python3 scripts/check_vt_mix.py tests/cases/vt_mix/txc_tile_census.txt tests/cases/vt_mix/txc_top_census.txt)

check-hold-area-bad:
	$(call expect_failure,$(CHECKS)/bad/hold_area.log,^FAIL  txc_top: hold buffers,\
		python3 scripts/check_hold_area.py tests/cases/hold_area/txc_tile_census.txt tests/cases/hold_area/txc_top_census.txt)

check-shift-shares-bad:
	$(call expect_failure,$(CHECKS)/bad/shift_shares.log,^FAIL  (shift_ph3|txc_tile scan_in|txc_top scan_in),\
		python3 scripts/check_shift_shares.py tests/cases/shift_shares/txc_tile_census.txt tests/cases/shift_shares/txc_top_census.txt)

# INSERTION DELAY AND SKEW
# The tile's tree is judged alone, then the top's to the tile clock pins, with the tile's own insertion taken from
# the tile's report for the figures of the die.
INSERTION_TILE := LEVEL=txc_tile DATABASE=$(TILE_DB) SDC=constraints/txc_tile_func.sdc \
	REPORT=$(CHECKS)/txc_tile_insertion.txt LAYOUT_HOOK=$(LAYOUT_HOOK) $(if $(TILE_SPEF),SPEF=$(TILE_SPEF))
INSERTION_TOP := LEVEL=txc_top DATABASE=$(TOP_DB) SDC=constraints/txc_top_func.sdc \
	REPORT=$(CHECKS)/txc_top_insertion.txt TILE_LATENCY=$(CHECKS)/txc_tile_insertion.txt \
	BLOCK_LIBS=$(TILE_LIB) LAYOUT_HOOK=$(LAYOUT_HOOK) $(if $(TOP_SPEF),SPEF=$(TOP_SPEF))

check-insertion: $(TILE_DB) $(TOP_DB)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/txc_tile_insertion.txt $(CHECKS)/txc_top_insertion.txt
	@status=0; \
	$(INSERTION_TILE) $(LAYOUT) scripts/check_insertion.tcl > $(CHECKS)/insertion_tile.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE) |CHECK|rror' $(CHECKS)/insertion_tile.log; \
	$(INSERTION_TOP) $(LAYOUT) scripts/check_insertion.tcl > $(CHECKS)/insertion_top.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE) |CHECK|rror' $(CHECKS)/insertion_top.log; \
	exit $$status

check-insertion-bad:
	$(call expect_failure,$(CHECKS)/bad/insertion.log,^FAIL  txc_tile nominal insertion,\
		LEVEL=txc_tile DATABASE=tests/cases/insertion/chained_clock.def SDC=tests/cases/insertion/chained_clock.sdc \
		REPORT=$(CHECKS)/bad/insertion.txt LAYOUT_HOOK=$(LAYOUT_HOOK) $(LAYOUT) scripts/check_insertion.tcl)

# FLAT TIMING
# The routed die in every mode at SS and FF, the top's netlist with the tile's linked into each instance and the
# tile's parasitics read by instance path. One run at a time, because each holds the whole die.
FLAT := $(CHECKS)/flat_timing
FLAT_TOP ?= $(TOP)/6_final
FLAT_TILE ?= $(TILE)/6_final
# flat_timing MODE CORNER SDC REPORT
flat_timing = CORNER=$(2) MODE=$(1) SDC=$(3) TOP_NETLIST=$(FLAT_TOP).v TILE_NETLIST=$(FLAT_TILE).v \
	TOP_SPEF=$(FLAT_TOP).spef TILE_SPEF=$(FLAT_TILE).spef REPORT=$(4) $(LAYOUT) scripts/flat_timing.tcl

check-flat-timing: $(FLAT_TOP).v $(FLAT_TILE).v
	@mkdir -p $(FLAT)
	@status=0; for mode in $(MODES); do for corner in SS FF; do \
		log=$(FLAT)/$${mode}_$$corner.log; \
		$(call flat_timing,$$mode,$$corner,constraints/txc_top_$$mode.sdc,$(FLAT)/$${mode}_$$corner.txt) > $$log 2>&1 \
			|| status=1; \
		grep -E '^(PASS|FAIL)  ' $$log || { echo "FAIL  $$mode $$corner: no verdict in $$log"; status=1; }; \
	done; done; exit $$status

check-flat-timing-bad: $(FLAT_TOP).v $(FLAT_TILE).v
	$(call expect_failure,$(CHECKS)/bad/flat_timing.log,^FAIL  func SS setup,\
		$(call flat_timing,func,SS,tests/cases/flat_timing/setup_uncertainty.sdc,$(CHECKS)/bad/flat_timing.txt))

# IR DROP AT 1.25 TIMES THE WORKLOAD'S POWER AND THE POWER OF SCAN SHIFT
# From the solver's reports of the whole sign-off runs of both levels, and the shift power of each routed level
# (scripts/shift_power.tcl, 0.1 mW a macro); see scripts/check_ir.py.
TILE_SIGNOFF ?= build/signoff/txc_tile
TOP_SIGNOFF ?= build/signoff/txc_top

SHIFT_POWER := $(CHECKS)/shift_power

$(SHIFT_POWER)/txc_tile.txt: $(TILE_DB) scripts/shift_power.tcl
	@mkdir -p $(@D)
	LEVEL=txc_tile DATABASE=$(TILE_DB) SPEF=$(TILE_SPEF) SDC=constraints/txc_tile_shift.sdc REPORT=$@ \
		$(LAYOUT) scripts/shift_power.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(SHIFT_POWER)/txc_top.txt: $(TOP_DB) scripts/shift_power.tcl
	@mkdir -p $(@D)
	LEVEL=txc_top DATABASE=$(TOP_DB) SPEF=$(TOP_SPEF) SDC=constraints/txc_top_shift.sdc BLOCK_LIBS=$(TILE_LIB) \
		REPORT=$@ $(LAYOUT) scripts/shift_power.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

check-ir: $(SHIFT_POWER)/txc_tile.txt $(SHIFT_POWER)/txc_top.txt
	python3 scripts/check_ir.py --tile $(TILE_SIGNOFF) --top $(TOP_SIGNOFF) --shift $^

check-ir-bad:
	$(call expect_failure,$(CHECKS)/bad/ir.log,^FAIL  VDD,\
		python3 scripts/check_ir.py --tile tests/cases/ir/tile --top tests/cases/ir/top \
		--shift tests/cases/ir/shift_tile.txt tests/cases/ir/shift_top.txt)

# RESET
# Four-state simulation of the top's RTL with the kit's models of the cells that the RTL instantiates.
RESET_X := $(CHECKS)/reset_x
KIT_RTL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101,\
	$(KIT_MODELS)/asap7sc7p5t_$(group).v)

# reset_x_files LIST RTL_FOLDER
define reset_x_files
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' $(RTL_FILES) | sed 's|^rtl/|$(2)/|'; ls tb/models/*.v; printf -- '-v %s\n' $(KIT_RTL_MODELS); \
		echo tests/reset_x/txc_reset_x_tb.sv; } > $(1)
endef

check-reset-x:
	$(call reset_x_files,$(RESET_X)/files.f,rtl)
	$(FOUR_STATE_SIMULATION) $(RESET_X)/files.f txc_reset_x_tb > $(RESET_X)/sim.log 2>&1 || { tail -30 $(RESET_X)/sim.log; exit 1; }
	@grep 'RESET X PASS' $(RESET_X)/sim.log

check-reset-x-bad:
	@rm -rf $(RESET_X)_bad
	@mkdir -p $(RESET_X)_bad
	@cp -r rtl $(RESET_X)_bad/rtl
	patch -s -p1 -d $(RESET_X)_bad < tests/cases/reset_x/tag_table_without_reset.patch
	$(call reset_x_files,$(RESET_X)_bad/files.f,$(RESET_X)_bad/rtl)
	$(call expect_failure,$(CHECKS)/bad/reset_x.log,RESET X stream_in_space unknown,\
		$(FOUR_STATE_SIMULATION) $(RESET_X)_bad/files.f txc_reset_x_tb)

# SCAN SHIFT
# The stitched netlists run with copies of the kit's cell models under the names of all three thresholds. The
# expected length and polarity of every chain come from the census of the same database.
SCAN_SHIFT := $(CHECKS)/scan_shift
CELL_MODELS := $(CHECKS)/models
KIT_CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
	SEQ_RVT_TT_220101,$(KIT_MODELS)/asap7sc7p5t_$(group).v)

$(CELL_MODELS)/primitives.v: scripts/threshold_models.py
	python3 scripts/threshold_models.py $(CELL_MODELS) $(KIT_CELL_MODELS)

$(SCAN_SHIFT)/%_chains.txt: $(TILE_CENSUS) $(TOP_CENSUS) scripts/scan_expect.py
	@mkdir -p $(@D)
	python3 scripts/scan_expect.py $(TILE_CENSUS) $(TOP_CENSUS) $* $@

# scan_shift_files LIST BENCH NETLISTS
define scan_shift_files
	@mkdir -p $(dir $(1))
	@{ echo rtl/txc_pkg.sv; echo $(2); printf '%s\n' $(3); ls tb/models/*.v $(CELL_MODELS)/*.v; } > $(1)
endef

check-scan-shift: check-scan-shift-tile check-scan-shift-top

check-scan-shift-tile: $(TILE_DB) $(SCAN_SHIFT)/txc_tile_chains.txt $(CELL_MODELS)/primitives.v
	$(call scan_shift_files,$(SCAN_SHIFT)/tile_files.f,tests/scan_shift/txc_tile_scan_shift_tb.sv,$(TILE_NETLIST))
	$(FOUR_STATE_SIMULATION) $(SCAN_SHIFT)/tile_files.f txc_tile_scan_shift_tb +chains=$(SCAN_SHIFT)/txc_tile_chains.txt \
		> $(SCAN_SHIFT)/tile.log 2>&1 || { grep 'SCAN SHIFT' $(SCAN_SHIFT)/tile.log || tail -30 $(SCAN_SHIFT)/tile.log; exit 1; }
	@grep 'SCAN SHIFT PASS' $(SCAN_SHIFT)/tile.log

check-scan-shift-top: $(TILE_DB) $(TOP_DB) $(SCAN_SHIFT)/txc_top_chains.txt $(CELL_MODELS)/primitives.v
	$(call scan_shift_files,$(SCAN_SHIFT)/top_files.f,tests/scan_shift/txc_scan_shift_tb.sv,$(TOP_NETLIST) $(TILE_NETLIST))
	$(FOUR_STATE_SIMULATION) $(SCAN_SHIFT)/top_files.f txc_scan_shift_tb +chains=$(SCAN_SHIFT)/txc_top_chains.txt \
		> $(SCAN_SHIFT)/top.log 2>&1 || { grep 'SCAN SHIFT' $(SCAN_SHIFT)/top.log || tail -30 $(SCAN_SHIFT)/top.log; exit 1; }
	@grep 'SCAN SHIFT PASS' $(SCAN_SHIFT)/top.log

check-scan-shift-bad: $(CELL_MODELS)/primitives.v
	$(call scan_shift_files,$(CHECKS)/bad/scan_shift_files.f,tests/scan_shift/txc_tile_scan_shift_tb.sv,\
		tests/cases/scan_shift/txc_tile.v)
	$(call expect_failure,$(CHECKS)/bad/scan_shift.log,SCAN SHIFT scan_out\[7\],\
		$(FOUR_STATE_SIMULATION) $(CHECKS)/bad/scan_shift_files.f txc_tile_scan_shift_tb \
		+chains=tests/cases/scan_shift/txc_tile_chains.txt)

# SHIFT ENTRY
# The routed top under the shift entry constraints, setup at SS and hold at FF; see scripts/check_shift_entry.tcl.
SHIFT_ENTRY := $(CHECKS)/shift_entry
# shift_entry CORNER SDC REPORT
shift_entry = CORNER=$(1) DATABASE=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef SDC=$(2) \
	BLOCK_LIBS=$(TILE_VIEWS)/txc_tile_$(1).lib REPORT=$(3) LAYOUT_HOOK=$(LAYOUT_HOOK) $(LAYOUT) scripts/check_shift_entry.tcl

check-shift-entry: $(TOP)/6_final.odb $(TILE_VIEWS)/txc_tile_SS.lib $(TILE_VIEWS)/txc_tile_FF.lib
	@mkdir -p $(SHIFT_ENTRY)
	@status=0; for corner in SS FF; do \
		log=$(SHIFT_ENTRY)/$$corner.log; \
		$(call shift_entry,$$corner,constraints/txc_top_shift_entry.sdc,$(SHIFT_ENTRY)/$$corner.txt) > $$log 2>&1 \
			|| status=1; \
		grep -E '^FAIL  |^PASS  (SS|FF) ' $$log; \
		grep -q '^SHIFT ENTRY PASS' $$log || { echo "FAIL  $$corner: no pass in $$log"; status=1; }; \
	done; exit $$status

# With the mode ports held as case constants, as in the shift constraints, no path is timed; with the ports changing
# half a period before a rising edge of the running clock, setup misses.
check-shift-entry-bad: $(TOP)/6_final.odb $(TILE_VIEWS)/txc_tile_SS.lib
	$(call expect_failure,$(CHECKS)/bad/shift_entry_case.log,^FAIL  scan_en -> .*: no timed path,\
		$(call shift_entry,SS,constraints/txc_top_shift.sdc,$(CHECKS)/bad/shift_entry_case.txt))
	$(call expect_failure,$(CHECKS)/bad/shift_entry_running.log,^FAIL  SS setup: [1-9],\
		$(call shift_entry,SS,tests/cases/shift_entry/running_clock.sdc,$(CHECKS)/bad/shift_entry_running.txt))

# MODE PORT RULE
# The bench asserts the rule that the shift entry constraints assume. A copy of the bench that changes scan_en and
# test_mode with clk running must report it, and the bench reports a failure in its log, not in its exit status.
MODE_PORTS_BAD := $(CHECKS)/mode_ports_bad
check-mode-ports-bad:
	@rm -rf $(MODE_PORTS_BAD)
	@mkdir -p $(MODE_PORTS_BAD)/tb
	@cp tb/txc_tb.sv $(MODE_PORTS_BAD)/tb/
	patch -s -p1 -d $(MODE_PORTS_BAD) < tests/cases/mode_ports/running_clock.patch
	@{ printf '%s\n' $(RTL_FILES); ls tb/models/*.v; printf -- '-v %s\n' $(KIT_RTL_MODELS); \
		echo $(MODE_PORTS_BAD)/tb/txc_tb.sv; } > $(MODE_PORTS_BAD)/files.f
	$(call expect_failure,$(CHECKS)/bad/mode_ports.log,BENCH ERROR .*clk rose .* after scan_en or test_mode changed,\
		sh -c 'timeout 1200 $(FOUR_STATE_SIMULATION) $(MODE_PORTS_BAD)/files.f txc_tb +test=reset_core \
		| tee $(MODE_PORTS_BAD)/sim.log; grep -q "^BENCH PASS" $(MODE_PORTS_BAD)/sim.log')
