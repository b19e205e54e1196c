# BACK END
.PHONY: cts-tile route-tile finish-tile gds-tile views-tile retime-tile cts-top route-top finish-top gds-top pictures pictures-placed

BACKEND_SCRIPTS := flow/corners.tcl
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)

# TILE
$(eval $(call layout_stage,$(TILE),5_cts,flow/cts.tcl,$(TILE)/4_place.odb,$(TILE_ENV),$(TILE_SDC) $(BACKEND_SCRIPTS)))
# Global routing with the functional repairs, the shift-mode hold repair in a session with the shift constraints
# alone, then detailed routing.
$(eval $(call layout_stage,$(TILE),6_groute,flow/global_route.tcl,$(TILE)/5_cts.odb,$(TILE_ENV),$(TILE_SDC) $(BACKEND_SCRIPTS)))
TILE_SHIFT_ENV := $(subst SDC=$(TILE_SDC),SDC=constraints/txc_tile_shift.sdc,$(TILE_ENV))
$(eval $(call layout_stage,$(TILE),6_shift,flow/shift_hold.tcl,$(TILE)/6_groute.odb,$(TILE_SHIFT_ENV),constraints/txc_tile_shift.sdc $(BACKEND_SCRIPTS)))
$(eval $(call layout_stage,$(TILE),6_route,flow/route.tcl,$(TILE)/6_shift.odb,$(TILE_ENV),$(TILE_SDC) $(BACKEND_SCRIPTS)))
$(eval $(call layout_stage,$(TILE),6_final,flow/finish.tcl,$(TILE)/6_route.odb,$(TILE_ENV),$(TILE_SDC) $(BACKEND_SCRIPTS)))

cts-tile: $(TILE)/5_cts.odb
route-tile: $(TILE)/6_route.odb
finish-tile: $(TILE)/6_final.odb
gds-tile: $(TILE)/6_final.gds

$(TILE)/6_final.gds: $(TILE)/6_final.odb flow/gds.py
	python3 flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TILE)/6_final.def --out $@ --lef $(KIT_LEFS) --gds $(KIT_GDS) \
		--empty 'fakeram.*' > $(TILE)/6_final_gds.log 2>&1 || { tail -20 $(TILE)/6_final_gds.log; exit 1; }

# RE-TIMING
# The routed tile timed again with the current constraints and layout settings, its database unchanged. An earlier
# build can be timed in a copy of its folder (make retime-tile TILE=FOLDER), at one corner alone (RETIME_CORNERS=SS)
# or on another extraction's parasitics (RETIME_SPEF=FILE).
RETIME_CORNERS ?=
RETIME_SPEF ?=
retime-tile:
	STAGE=6_final RETIME_CORNERS="$(RETIME_CORNERS)" RETIME_SPEF="$(RETIME_SPEF)" $(TILE_ENV) $(LAYOUT) flow/retime.tcl \
		> $(TILE)/6_final_retimed.log 2>&1 || { tail -30 $(TILE)/6_final_retimed.log; exit 1; }

# TILE VIEWS
# The routed tile's LEF and one timing model a corner, each written in a session with that corner alone.
TILE_VIEWS := $(TILE)/views
views-tile: $(foreach corner,$(CORNERS),$(TILE_VIEWS)/txc_tile_$(corner).lib) $(TILE_VIEWS)/txc_tile.lef

$(TILE_VIEWS)/views.stamp: $(TILE)/6_final.odb FORCE
	@$(STAMP) $@ $(TILE)/6_final.odb flow/views.tcl $(LAYOUT_COMMON) $(TILE_SDC)

$(TILE_VIEWS)/txc_tile_%.lib: $(TILE_VIEWS)/views.stamp
	CORNER=$* TIMING_MODEL=1 VIEWS=$(TILE_VIEWS) $(TILE_ENV) $(LAYOUT) flow/views.tcl \
		> $(TILE_VIEWS)/views_$*.log 2>&1 || { tail -30 $(TILE_VIEWS)/views_$*.log; exit 1; }

$(TILE_VIEWS)/txc_tile.lef: $(TILE_VIEWS)/txc_tile_SS.lib

# TOP
# The top's tree and repairs time the tiles by their routed views.
TOP_BACKEND_ENV := $(subst $(TILE)/txc_tile_SS.lib,$(TILE_VIEWS)/txc_tile_SS.lib,$(TOP_ENV)) \
	CLOCK_LAYERS=M6-M7
TOP_BACKEND_INPUTS := $(TOP_INPUTS) $(BACKEND_SCRIPTS) $(foreach corner,SS FF,$(TILE_VIEWS)/txc_tile_$(corner).lib)

$(eval $(call layout_stage,$(TOP),5_cts,flow/top_cts.tcl,$(TOP)/4_place.odb,$(TOP_BACKEND_ENV),$(TOP_BACKEND_INPUTS)))
$(eval $(call layout_stage,$(TOP),6_groute,flow/global_route.tcl,$(TOP)/5_cts.odb,$(TOP_BACKEND_ENV),$(TOP_BACKEND_INPUTS)))
TOP_SHIFT_ENV := $(subst SDC=constraints/txc_top_func.sdc,SDC=constraints/txc_top_shift.sdc,$(TOP_BACKEND_ENV)) SHIFT_HOLD_WIDE=1
$(eval $(call layout_stage,$(TOP),6_shift,flow/shift_hold.tcl,$(TOP)/6_groute.odb,$(TOP_SHIFT_ENV),\
	constraints/txc_top_shift.sdc $(TOP_BACKEND_INPUTS)))
$(eval $(call layout_stage,$(TOP),6_route,flow/route.tcl,$(TOP)/6_shift.odb,$(TOP_BACKEND_ENV),$(TOP_BACKEND_INPUTS)))
# Hold at the tiles' pins after routing, a scripted change of the routed database: first with the functional
# constraints (capture and MBIST time the same paths on the same clock), then with the shift constraints alone, in a
# session of its own.
ECO_HOLD_MARGIN := 20
$(eval $(call layout_stage,$(TOP),6_eco_func,flow/eco_hold.tcl,$(TOP)/6_route.odb,\
	ECO_INPUT=6_route ECO_OUTPUT=6_eco_func ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(TOP_BACKEND_ENV),$(TOP_BACKEND_INPUTS)))
$(eval $(call layout_stage,$(TOP),6_eco_shift,flow/eco_hold.tcl,$(TOP)/6_eco_func.odb,\
	ECO_INPUT=6_eco_func ECO_OUTPUT=6_eco_shift ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(subst SDC=constraints/txc_top_func.sdc,SDC=constraints/txc_top_shift.sdc,$(TOP_BACKEND_ENV)),\
	constraints/txc_top_shift.sdc $(TOP_BACKEND_INPUTS)))
$(eval $(call layout_stage,$(TOP),6_final,flow/finish.tcl,$(TOP)/6_eco_shift.odb,FINISH_INPUT=6_eco_shift $(TOP_BACKEND_ENV),$(TOP_BACKEND_INPUTS)))

cts-top: $(TOP)/5_cts.odb
route-top: $(TOP)/6_route.odb
finish-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TILE)/6_final.gds $(TILE_VIEWS)/txc_tile.lef flow/gds.py
	python3 flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP)/6_final.def --out $@ --lef $(KIT_LEFS) $(TILE_VIEWS)/txc_tile.lef \
		--gds $(KIT_GDS) $(TILE)/6_final.gds --empty 'fakeram.*' > $(TOP)/6_final_gds.log 2>&1 \
		|| { tail -20 $(TOP)/6_final_gds.log; exit 1; }

# PICTURES
# Small pictures of the placed levels for the documents, and of the routed levels, drawn from their DEF files
# without the supply straps. The pictures in doc/images are made by 'make pictures-placed' and 'make pictures'.
pictures-placed: doc/images/txc_tile_placed.png doc/images/txc_top_placed.png

doc/images/txc_tile_placed.png: $(TILE)/4_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TILE)/4_place.def IMAGE=$@ WIDTH=900 openroad -exit flow/picture.tcl \
		> $(TILE)/picture.log 2>&1 || { tail -20 $(TILE)/picture.log; exit 1; }

doc/images/txc_top_placed.png: $(TOP)/4_place.odb $(TILE)/txc_tile.lef flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/4_place.def BLOCK_LEFS=$(TILE)/txc_tile.lef IMAGE=$@ WIDTH=900 \
		openroad -exit flow/picture.tcl > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; exit 1; }

PICTURE_LOGS := build/backend
pictures: doc/images/txc_tile_routed.png doc/images/txc_top_routed.png

doc/images/txc_tile_routed.png: $(TILE)/6_final.odb flow/picture.tcl
	@mkdir -p $(PICTURE_LOGS)
	QT_QPA_PLATFORM=offscreen DEF=$(TILE)/6_final.def IMAGE=$@ WIDTH=900 openroad -exit flow/picture.tcl \
		> $(PICTURE_LOGS)/txc_tile_picture.log 2>&1 || { tail -20 $(PICTURE_LOGS)/txc_tile_picture.log; exit 1; }

doc/images/txc_top_routed.png: $(TOP)/6_final.odb $(TILE_VIEWS)/txc_tile.lef flow/picture.tcl
	@mkdir -p $(PICTURE_LOGS)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/6_final.def BLOCK_LEFS=$(TILE_VIEWS)/txc_tile.lef IMAGE=$@ WIDTH=900 \
		openroad -exit flow/picture.tcl > $(PICTURE_LOGS)/txc_top_picture.log 2>&1 \
		|| { tail -20 $(PICTURE_LOGS)/txc_top_picture.log; exit 1; }

# The top's tree and everything after it time the tiles by their routed views.
$(TOP)/5_cts.stamp: $(foreach corner,SS FF,$(TILE_VIEWS)/txc_tile_$(corner).lib) $(TILE_VIEWS)/txc_tile.lef
