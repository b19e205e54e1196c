include tools/tools.mk

# SETTINGS
THREADS := 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export PLATFORM_DIR
FLOW := build/flow
TILE := $(FLOW)/txc_tile
TOP := $(FLOW)/txc_top
STAMP := scripts/stamp.sh
RTL_FILES := $(shell python3 scripts/rtl_order.py --top txc_top)
TILE_RTL_FILES := $(shell python3 scripts/rtl_order.py --top txc_tile)
LAYOUT_COMMON := flow/common.tcl flow/platform.tcl flow/scan_stitch.tcl $(LAYOUT_HOOK)
CORNERS := SS TT FF

.DELETE_ON_ERROR:
.PHONY: all FORCE ci lint bench macro-views signoff-design signoff-mutants synth-tile floorplan-tile power-tile scan-tile place-tile \
	abstract-tile synth-top floorplan-top power-top scan-top place-top early-tile early-top \
	check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-bad check-macro-straps check-macro-straps-bad check-timing mode-timing check-route \
	equiv equiv-tile equiv-top mutant-proofs mutant-proofs-bad signoff signoff-tile signoff-top clean

all: place-top

# FILE LISTS
# Each level reads its own RTL in dependency order. A list is rewritten only when it changes, so that adding an
# RTL file redoes synthesis.
define file_list
$(1): FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call file_list,$(TILE)/rtl_files.txt,$(TILE_RTL_FILES)))
$(eval $(call file_list,$(TOP)/rtl_files.txt,$(RTL_FILES)))

# TILE SYNTHESIS
synth-tile: $(TILE)/synth/netlist.v

$(TILE)/synth.stamp: $(TILE)/rtl_files.txt FORCE
	@$(STAMP) $@ $(TILE_RTL_FILES) $(TILE)/rtl_files.txt tools/synth.tcl flow/platform.tcl constraints/txc_tile_func.sdc

$(TILE)/synth/netlist.v: $(TILE)/synth.stamp
	@mkdir -p $(@D)
	$(SYNTHESIZE) txc_tile $(TILE)/synth constraints/txc_tile_func.sdc $(TILE)/rtl_files.txt \
		> $(TILE)/synth.log 2>&1 || { tail -30 $(TILE)/synth.log; exit 1; }
	@grep 'FLOW-040' $(TILE)/synth.log

# LAYOUT STAGES
# layout_stage DIR STAGE SCRIPT PREVIOUS ENVIRONMENT EXTRA_INPUTS
# The stage's environment is kept in a file of its own, so that a changed setting redoes the stage as well.
define layout_stage
$(1)/$(2).stamp: $(4) FORCE
	@mkdir -p $(1) && printf '%s\n' '$(strip $(5))' > $(1)/$(2).env.new
	@cmp -s $(1)/$(2).env.new $(1)/$(2).env && rm $(1)/$(2).env.new || mv $(1)/$(2).env.new $(1)/$(2).env
	@$$(STAMP) $$@ $(4) $(3) $$(LAYOUT_COMMON) $(6) $(1)/$(2).env

$(1)/$(2).odb: $(1)/$(2).stamp
	$(5) $$(LAYOUT) $(3) > $(1)/$(2).log 2>&1 || { tail -30 $(1)/$(2).log; exit 1; }
endef

TILE_ENV := DESIGN=txc_tile RESULTS=$(TILE) THREADS=$(THREADS) NETLIST=$(TILE)/synth/netlist.v \
	SDC=constraints/txc_tile_func.sdc TOP_LAYER=M6 LAYOUT_HOOK=$(LAYOUT_HOOK)
TILE_SDC := constraints/txc_tile_func.sdc

$(eval $(call layout_stage,$(TILE),1_floorplan,flow/tile_floorplan.tcl,$(TILE)/synth/netlist.v,$(TILE_ENV),$(TILE_SDC) flow/tile_grid.tcl))
$(eval $(call layout_stage,$(TILE),2_power,flow/tile_power.tcl,$(TILE)/1_floorplan.odb,$(TILE_ENV),$(TILE_SDC) flow/tile_grid.tcl))
$(eval $(call layout_stage,$(TILE),3_scan,flow/scan_swap.tcl,$(TILE)/2_power.odb,$(TILE_ENV),$(TILE_SDC)))
$(eval $(call layout_stage,$(TILE),4_place,flow/place.tcl,$(TILE)/3_scan.odb,$(TILE_ENV),$(TILE_SDC)))

floorplan-tile: $(TILE)/1_floorplan.odb
power-tile: $(TILE)/2_power.odb
scan-tile: $(TILE)/3_scan.odb
place-tile: $(TILE)/4_place.odb

# TILE ABSTRACT
# One session for each corner, because a model written with several corners loaded takes the slow clock-to-output.
abstract-tile: $(foreach corner,$(CORNERS),$(TILE)/txc_tile_$(corner).lib) $(TILE)/txc_tile.lef

$(TILE)/abstract.stamp: $(TILE)/4_place.odb FORCE
	@$(STAMP) $@ $(TILE)/4_place.odb flow/tile_abstract.tcl $(LAYOUT_COMMON) $(TILE_SDC)

$(TILE)/txc_tile_%.lib: $(TILE)/abstract.stamp
	CORNER=$* TIMING_MODEL=1 $(TILE_ENV) $(LAYOUT) flow/tile_abstract.tcl \
		> $(TILE)/abstract_$*.log 2>&1 || { tail -30 $(TILE)/abstract_$*.log; exit 1; }

$(TILE)/txc_tile.lef: $(TILE)/txc_tile_SS.lib

# TOP SYNTHESIS
synth-top: $(TOP)/synth/netlist.v

$(TOP)/synth.stamp: $(TOP)/rtl_files.txt $(TILE)/txc_tile_SS.lib FORCE
	@$(STAMP) $@ $(RTL_FILES) $(TOP)/rtl_files.txt tools/synth.tcl flow/platform.tcl \
		constraints/txc_top_func.sdc $(TILE)/txc_tile_SS.lib

$(TOP)/synth/netlist.v: $(TOP)/synth.stamp
	@mkdir -p $(@D)
	$(SYNTHESIZE) txc_top $(TOP)/synth constraints/txc_top_func.sdc $(TOP)/rtl_files.txt \
		blackbox=txc_tile lib=$(TILE)/txc_tile_SS.lib > $(TOP)/synth.log 2>&1 || { tail -30 $(TOP)/synth.log; exit 1; }
	@grep 'FLOW-040' $(TOP)/synth.log

# TOP LAYOUT
TOP_ENV := DESIGN=txc_top RESULTS=$(TOP) THREADS=$(THREADS) NETLIST=$(TOP)/synth/netlist.v \
	SDC=constraints/txc_top_func.sdc TOP_LAYER=M7 LAYOUT_HOOK=$(LAYOUT_HOOK) \
	BLOCK_LEFS=$(TILE)/txc_tile.lef BLOCK_LIBS=$(TILE)/txc_tile_SS.lib
TOP_INPUTS := constraints/txc_top_func.sdc $(TILE)/txc_tile.lef $(TILE)/txc_tile_SS.lib

$(eval $(call layout_stage,$(TOP),1_floorplan,flow/top_floorplan.tcl,$(TOP)/synth/netlist.v,$(TOP_ENV),$(TOP_INPUTS)))
$(eval $(call layout_stage,$(TOP),2_power,flow/top_power.tcl,$(TOP)/1_floorplan.odb,$(TOP_ENV),$(TOP_INPUTS)))
$(eval $(call layout_stage,$(TOP),3_scan,flow/scan_swap.tcl,$(TOP)/2_power.odb,$(TOP_ENV),$(TOP_INPUTS)))
$(eval $(call layout_stage,$(TOP),4_place,flow/place.tcl,$(TOP)/3_scan.odb,$(TOP_ENV),$(TOP_INPUTS)))

floorplan-top: $(TOP)/1_floorplan.odb
power-top: $(TOP)/2_power.odb
scan-top: $(TOP)/3_scan.odb
place-top: $(TOP)/4_place.odb

# CHECKS OF THE PLACED LEVELS
# Placed timing in every mode, each mode's constraints on the same database.
MODES := func shift capture mbist
MODE_TIMING := $(foreach level,$(TILE) $(TOP),$(foreach mode,$(MODES),$(level)/4_place_timing_$(mode).txt))

$(TILE)/4_place_timing_%.txt: $(TILE)/4_place.odb constraints/txc_tile_%.sdc flow/mode_timing.tcl
	MODE=$* MODE_SDC=constraints/txc_tile_$*.sdc $(TILE_ENV) $(LAYOUT) flow/mode_timing.tcl \
		> $(TILE)/4_place_timing_$*.log 2>&1 || { tail -20 $(TILE)/4_place_timing_$*.log; exit 1; }

$(TOP)/4_place_timing_%.txt: $(TOP)/4_place.odb constraints/txc_top_%.sdc flow/mode_timing.tcl
	MODE=$* MODE_SDC=constraints/txc_top_$*.sdc $(TOP_ENV) $(LAYOUT) flow/mode_timing.tcl \
		> $(TOP)/4_place_timing_$*.log 2>&1 || { tail -20 $(TOP)/4_place_timing_$*.log; exit 1; }

mode-timing: $(MODE_TIMING)

check-timing: $(MODE_TIMING)
	python3 scripts/check_timing.py $(MODE_TIMING)

# CHECKS OF THE ROUTED LEVELS
check-route: $(TILE)/6_route.odb $(TOP)/6_route.odb
	python3 scripts/check_route.py $(TILE) $(TOP)

check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: $(TILE)/4_place.odb
	LEVEL=txc_tile DEF=$(TILE)/4_place.def TOP_LAYER=M6 $(LAYOUT) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/4_place.odb
	LEVEL=txc_top DEF=$(TOP)/4_place.def TOP_LAYER=M7 BLOCK_LEFS=$(TILE)/txc_tile.lef \
		$(LAYOUT) scripts/check_floorplan.tcl

# The bad floorplan must fail the check, so this target passes only when the check reports the faults.
check-floorplan-bad:
	@mkdir -p $(FLOW)
	@if LEVEL=txc_tile DEF=tests/cases/bad_tile_floorplan.def TOP_LAYER=M6 $(LAYOUT) scripts/check_floorplan.tcl \
		> $(FLOW)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep 'FAIL' $(FLOW)/check_floorplan_bad.log

# MACRO PIN EDGES AND STRAPS
# Each macro's pin edge keeps 0.3 um from the tile's M5 straps; the bad case must fail.
FAKERAM_LEFS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
check-macro-straps: $(TILE)/2_power.odb
	python3 scripts/check_macro_straps.py $(TILE)/2_power.def $(FAKERAM_LEFS)

check-macro-straps-bad:
	@if python3 scripts/check_macro_straps.py tests/cases/bad_macro_straps.def $(FAKERAM_LEFS) \
		> $(FLOW)/check_macro_straps_bad.log 2>&1; then \
		echo "check_macro_straps passed a bad placement"; exit 1; fi
	@grep 'FAIL' $(FLOW)/check_macro_straps_bad.log

# SRAM VIEWS FOR SIGN-OFF
# Copies of the kit's fakeram Liberty with the power groups removed and the timing unchanged.
MACRO_VIEWS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(FLOW)/macros/$(macro).lib)
macro-views: $(MACRO_VIEWS)

$(FLOW)/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/macro_view.py
	@mkdir -p $(@D)
	python3 scripts/macro_view.py $< $@

# SIGN-OFF CHECKS
signoff-design: $(MACRO_VIEWS)
	signoff run signoff/txc_top.toml --only lock,design,bench,coverage

signoff-mutants: $(MACRO_VIEWS)
	signoff run signoff/txc_top.toml --only mutants

early-tile: $(TILE)/4_place.odb $(MACRO_VIEWS)
	signoff run signoff/txc_tile.toml --early $(TILE)/4_place.def

early-top: $(TOP)/4_place.odb abstract-tile $(MACRO_VIEWS)
	python3 scripts/bump_sources.py --check $(TOP)/4_place.def signoff/txc_top.toml
	signoff run signoff/txc_top.toml --early $(TOP)/4_place.def -D tile_views=$(TILE)

# WHOLE SIGN-OFF RUNS
# Every check on the routed levels, the tile first, since the top's run reads the tile's report from
# build/signoff/txc_tile. Each takes the machine's memory for tens of minutes, so they run one at a time and
# outside CI; --record adds the figures to runs/signoff.csv.
# Sign-off hands its twelve timing sessions (four modes, three corners) to -j workers, and every session of a
# mode waits on that mode's constraint audit, which is one single-threaded timer run of up to 100 minutes. Ten
# workers are the fewest that start all four audits together. At 8 the MBIST audit waited for a free worker.
SIGNOFF_JOBS := 10
# The top runs even when the tile's run fails, because its levels check carries the tile's verdict.
signoff:
	-$(MAKE) signoff-tile
	$(MAKE) signoff-top

signoff-tile: $(TILE)/6_final.gds views-tile $(MACRO_VIEWS)
	signoff run signoff/txc_tile.toml -j $(SIGNOFF_JOBS) --record

signoff-top: $(TOP)/6_final.gds views-tile $(MACRO_VIEWS)
	signoff run signoff/txc_top.toml -j $(SIGNOFF_JOBS) --record

# EQUIVALENCE
equiv: equiv-tile equiv-top

equiv-tile: $(TILE)/4_place.odb
	$(EQUIVALENCE) txc_tile $(TILE)/rtl_files.txt $(TILE)/4_place.v $(TILE)/synth/stages $(TILE)/equiv

equiv-top: $(TOP)/4_place.odb
	$(EQUIVALENCE) txc_top $(TOP)/rtl_files.txt $(TOP)/4_place.v $(TOP)/synth/stages $(TOP)/equiv txc_tile

# MUTANT SURVIVORS
# Each survivor of the top's mutant draw that no bench run reaches is proved to change no output of its module.
MUTANT_PROOFS := build/mutant_proofs
mutant-proofs:
	python3 scripts/mutant_proof.py --list scripts/mutant_proofs/survivors.toml --work $(MUTANT_PROOFS) \
		--equivalence $(EQUIVALENCE_MODULE)

# Both bad mutants show at their module's ports and must fail, each with a difference found by its prover.
mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOFS)
	@if python3 scripts/mutant_proof.py --list tests/cases/mutant_proofs_bad/survivors.toml --work $(MUTANT_PROOFS)/bad \
		--equivalence $(EQUIVALENCE_MODULE) > $(MUTANT_PROOFS)/bad.log 2>&1; then \
		cat $(MUTANT_PROOFS)/bad.log; echo "the mutant proof passed observable mutants"; exit 1; fi
	@cat $(MUTANT_PROOFS)/bad.log
	@test $$(grep -c -E '^FAIL .*(golden RTL \(exit 1\)|networks are not equivalent)' $(MUTANT_PROOFS)/bad.log) -eq 2

# LINT
# The kit's cell models stand in for the clock gate and the clock mux cells that the RTL instantiates.
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
lint:
	verilator --lint-only --top-module txc_top -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $(RTL_FILES) tb/models/*.v \
		-v $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v -v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
		-v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	python3 scripts/rtl_order.py --check

bench: signoff-design

# CONTINUOUS INTEGRATION
# Two heavy runs at most go side by side, as the machine is shared: the mutants beside the layout flow, then the
# two early sign-off runs. The back end then takes both levels to GDS. The timing and route checks, which hold
# placed slack and the routed levels' violations and slack to signoff/pending, and the shift entry check of the
# routed top come last and all run.
ci: lint signoff-design
	$(MAKE) -j2 signoff-mutants place-top
	$(MAKE) -j4 mode-timing
	$(MAKE) check-floorplan check-floorplan-bad check-macro-straps check-macro-straps-bad equiv
	$(MAKE) mutant-proofs mutant-proofs-bad check-mode-ports-bad
	$(MAKE) -j2 early-tile early-top
	$(MAKE) gds-top views-tile
	$(MAKE) -k check-timing check-route check-shift-entry check-shift-entry-bad

clean:
	rm -rf $(FLOW)/txc_tile $(FLOW)/txc_top $(FLOW)/macros

# BACK END STAGES
include flow/backend.mk

# PROJECT CHECKS
include scripts/checks.mk
