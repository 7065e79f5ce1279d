# Top level and the tile's hand-off views

# Tile views
# Each view is written in an openroad session of its own, from TILE_VIEW_SOURCE (the routed
# tile after its ECO unless it is given). The Liberty corners run one after another, never side
# by side.
TILE_VIEW_SOURCE ?= $(TILE)/7_eco.odb
TILE_VIEW_INPUTS := flow/tile_views.tcl $(rc_tile_SETUP) $(rc_tile_SDC) $(TILE_VIEW_SOURCE)

# $(call tile_view,VIEW,OUTPUT)
define tile_view
$(TILE)/views/$(1).sha256: $(filter $(BUILD)/%,$(TILE_VIEW_INPUTS)) FORCE
	@$(STAMP) $$@ --value '$(strip $(TOOLS))' --value "THREADS=$(THREADS)" $(TILE_VIEW_INPUTS)

$(TILE)/views/$(2): $(TILE)/views/$(1).sha256
	@mkdir -p $(TILE)/logs
	LEVEL=rc_tile BUILD_DIR=$(BUILD) THREADS=$(THREADS) VIEW=$(1) ODB=$(TILE_VIEW_SOURCE) \
	    $(OPENROAD) -log $(TILE)/logs/views_$(1).log flow/tile_views.tcl > /dev/null
endef

$(eval $(call tile_view,lef,rc_tile.lef))
$(eval $(call tile_view,SS,rc_tile_SS.lib))
$(eval $(call tile_view,TT,rc_tile_TT.lib))
$(eval $(call tile_view,FF,rc_tile_FF.lib))
$(TILE)/views/rc_tile_SS.lib: | $(TILE)/views/rc_tile.lef
$(TILE)/views/rc_tile_TT.lib: | $(TILE)/views/rc_tile_SS.lib
$(TILE)/views/rc_tile_FF.lib: | $(TILE)/views/rc_tile_TT.lib

.PHONY: tile-views
tile-views: $(TILE)/views/rc_tile.lef $(TILE)/views/rc_tile_SS.lib $(TILE)/views/rc_tile_TT.lib \
    $(TILE)/views/rc_tile_FF.lib

# Top
# TILE_VIEWS may point at other views of the tile, for floorplan work before the tile is done.
TOP := $(BUILD)/boarfish_rc
TILE_VIEWS ?= $(TILE)/views
export TILE_VIEWS
boarfish_rc_RTL ?= $(filter-out rtl/rc_tile%,$(sort $(wildcard rtl/*.v)))
boarfish_rc_SETUP := flow/common.tcl flow/boarfish_rc/config.tcl
boarfish_rc_SDC := constraints/boarfish_rc.func.sdc
boarfish_rc_TILE := $(TILE_VIEWS)/rc_tile.lef $(TILE_VIEWS)/rc_tile_SS.lib

$(eval $(call yosys_stage,boarfish_rc,1_synth,1_synth.v,flow/boarfish_rc/synth.tcl, \
    flow/synth.tcl $(boarfish_rc_SETUP) $(boarfish_rc_RTL) rtl/rc_tile.v $(wildcard rtl/*.vh), \
    RTL_FILES="$(boarfish_rc_RTL)" INCLUDE_DIRS="rtl"))
$(eval $(call openroad_stage,boarfish_rc,2_floorplan,2_floorplan.odb,flow/boarfish_rc/floorplan.tcl, \
    $(boarfish_rc_SETUP) $(boarfish_rc_TILE) flow/scan.tcl $(TOP)/1_synth.v))
$(eval $(call openroad_stage,boarfish_rc,3_pdn,3_pdn.odb,flow/pdn.tcl, \
    $(boarfish_rc_SETUP) flow/boarfish_rc/pdn.tcl $(TOP)/2_floorplan.odb))
$(eval $(call openroad_stage,boarfish_rc,4_place,4_place.odb,flow/boarfish_rc/place.tcl, \
    $(boarfish_rc_SETUP) $(boarfish_rc_SDC) $(boarfish_rc_TILE) flow/scan.tcl $(TOP)/3_pdn.odb))

# Back end
# The clock tree balances the top's flops to the tile flops with the tile's own clock figures,
# from the report of the tile database that the views come from. TILE_GDS is the tile's layout
# in the top's GDS.
TILE_CLOCK_REPORT ?= $(TILE)/reports/eco_summary.txt
TILE_GDS ?= $(TILE)/7_eco.gds
boarfish_rc_BACKEND := $(boarfish_rc_SETUP) flow/backend.tcl flow/boarfish_rc/backend.tcl $(boarfish_rc_SDC) \
    $(TILE_VIEWS)/rc_tile_SS.lib $(TILE_VIEWS)/rc_tile_FF.lib
# The top's detailed routes run alone on the machine, so they take more threads than the tile's.
TOP_THREADS_ROUTE ?= 14
TOP_LEFS := $(addprefix $(PLATFORM)/lef/,$(LEFS)) $(abspath $(TILE_VIEWS)/rc_tile.lef)

$(eval $(call openroad_stage,boarfish_rc,5_cts,5_cts.odb,flow/boarfish_rc/cts.tcl, \
    $(boarfish_rc_BACKEND) $(TILE_CLOCK_REPORT) flow/scan.tcl flow/scan_order.tcl $(TOP)/4_place.odb,TILE_CLOCK_REPORT=$(TILE_CLOCK_REPORT)))
$(eval $(call openroad_stage,boarfish_rc,6_route,6_route.odb,flow/boarfish_rc/route.tcl, \
    $(boarfish_rc_BACKEND) $(TOP)/5_cts.odb,THREADS_ROUTE=$(TOP_THREADS_ROUTE)))
$(eval $(call openroad_stage,boarfish_rc,6_final,6_final.odb,flow/boarfish_rc/final.tcl, \
    $(boarfish_rc_BACKEND) $(TILE_CLOCK_REPORT) $(TOP)/6_route.odb,TILE_CLOCK_REPORT=$(TILE_CLOCK_REPORT)))
# The ECO in two sessions: repair and reroute, then SLVT and RVT twins on the rerouted top
$(eval $(call openroad_stage,boarfish_rc,7_eco_route,7_eco_route.odb,flow/boarfish_rc/eco.tcl, \
    $(boarfish_rc_BACKEND) flow/boarfish_rc/eco_common.tcl $(TILE_CLOCK_REPORT) $(TOP)/6_final.odb, \
    TILE_CLOCK_REPORT=$(TILE_CLOCK_REPORT) THREADS_ROUTE=$(TOP_THREADS_ROUTE)))
$(eval $(call openroad_stage,boarfish_rc,7_eco,7_eco.odb,flow/boarfish_rc/eco_twins.tcl, \
    $(boarfish_rc_BACKEND) flow/boarfish_rc/eco_common.tcl flow/vt_hold.tcl $(TILE_CLOCK_REPORT) \
    $(TOP)/7_eco_route.odb, \
    TILE_CLOCK_REPORT=$(TILE_CLOCK_REPORT)))

# $(call top_stream,STAGE)
define top_stream
$(TOP)/$(1).gds: $(TOP)/$(1).odb $(TILE_GDS) $(TILE_VIEWS)/rc_tile.lef flow/boarfish_rc/stream_gds.py
	$(PYTHON_EXE) flow/boarfish_rc/stream_gds.py --def $(TOP)/$(1).def --top boarfish_rc --output $$@ \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --lefs $(TOP_LEFS) --gds $(GDS) --macro rc_tile $(TILE_GDS) \
	    > $(TOP)/logs/$(1)_gds.log 2>&1 || { tail -n 20 $(TOP)/logs/$(1)_gds.log; exit 1; }
endef
$(eval $(call top_stream,6_final))
$(eval $(call top_stream,7_eco))

$(TOP)/6_final.png: $(TOP)/6_final.gds scripts/save_image.py
	klayout -b -r scripts/save_image.py -rd design=$(TOP)/6_final.def -rd image=$@ -rd lefs="$(TOP_LEFS)"

# Picture of the top's final layout, tiles included, on M2 to M6 (doc/images/boarfish_rc.png)
$(TOP)/7_eco_gds.png: $(TOP)/7_eco.gds scripts/gds_image.py
	klayout -b -r scripts/gds_image.py -rd gds=$< -rd image=$@ -rd layers="20 30 40 50 60"

.PHONY: top-image
top-image: $(TOP)/7_eco_gds.png

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-final top-eco check-floorplan
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-route: $(TOP)/6_route.odb
top-final: $(TOP)/6_final.gds $(TOP)/6_final.png
top-eco: $(TOP)/7_eco.gds

# Floorplan and scan targets of both levels
check-floorplan: $(TOP)/4_place.odb $(TILE)/4_place.odb
	LEVEL=boarfish_rc BUILD_DIR=$(BUILD) THREADS=$(THREADS) TOP_ODB=$(TOP)/4_place.odb \
	    TILE_ODB=$(TILE)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: clean-top
clean-top:
	rm -rf $(TOP)
