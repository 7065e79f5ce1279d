# Boarfish-RC implementation flow

THREADS ?= 4
BUILD ?= build

export TMPDIR := /tmp
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
# One tool run at a time, whatever -j says, to keep within the machine's share
.NOTPARALLEL:
.PHONY: FORCE

YOSYS := yosys
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
STAMP := python3 scripts/stamp.py

# The commit that a stage was built from, for the hand-off manifests
COMMIT := git describe --always --dirty --abbrev=40 2>/dev/null || echo unknown

PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
THREADS_ROUTE ?= 8
# The tile's ECO route runs alone, ahead of the top, so it takes most of the cores
TILE_ECO_THREADS_ROUTE ?= 14
LEFS := asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef
GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOOLS := yosys $(word 2,$(shell yosys -V)) openroad $(shell openroad -version)
KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

# Stage templates
# A stage reruns when the manifest of its inputs changes. The manifest is rewritten only when a
# hash in it differs, so file dates (a fresh checkout, a restored build folder) never matter.
# $(call yosys_stage,LEVEL,STAGE,OUTPUT,SCRIPT,INPUTS,ENVIRONMENT)
define yosys_stage
$(BUILD)/$(1)/$(2).sha256: $(filter $(BUILD)/%,$(5)) FORCE
	@$(STAMP) $$@ --value '$(strip $(TOOLS))' --value '$(strip $(6))' $(4) $(5)

$(BUILD)/$(1)/$(3): $(BUILD)/$(1)/$(2).sha256
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(6) \
	    $(YOSYS) -c $(4) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@{ $(COMMIT); } > $(BUILD)/$(1)/$(2).commit
endef

# $(call openroad_stage,LEVEL,STAGE,OUTPUT,SCRIPT,INPUTS[,ENVIRONMENT])
define openroad_stage
$(BUILD)/$(1)/$(2).sha256: $(filter $(BUILD)/%,$(5)) FORCE
	@$(STAMP) $$@ --value '$(strip $(TOOLS))' --value "THREADS=$(THREADS)" $(if $(strip $(6)),--value '$(strip $(6))') $(4) $(5)

$(BUILD)/$(1)/$(3): $(BUILD)/$(1)/$(2).sha256
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(6) \
	    $(OPENROAD) $(4) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@{ $(COMMIT); } > $(BUILD)/$(1)/$(2).commit
endef

# $(call stream_stage,LEVEL,STAGE): GDS of a stage from its DEF, with the kit's cells as instances
define stream_stage
$(BUILD)/$(1)/$(2)_gds.sha256: $(BUILD)/$(1)/$(2).odb FORCE
	@$(STAMP) $$@ --value 'klayout $(KLAYOUT_VERSION)' scripts/stream_gds.py $(BUILD)/$(1)/$(2).def

$(BUILD)/$(1)/$(2).gds: $(BUILD)/$(1)/$(2)_gds.sha256
	$(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/$(1)/$(2).def --top $(1) --output $$@ \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --lefs $(addprefix $(PLATFORM)/lef/,$(LEFS)) \
	    --gds $(GDS) > $(BUILD)/$(1)/logs/$(2)_gds.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)/logs/$(2)_gds.log; exit 1; }
endef

# Tile
TILE := $(BUILD)/rc_tile
rc_tile_RTL ?= $(sort $(wildcard rtl/rc_tile*.v)) rtl/rc_clock_gate.v
rc_tile_INCLUDE ?= rtl
rc_tile_SETUP := flow/common.tcl flow/rc_tile/config.tcl
rc_tile_SDC := constraints/rc_tile.func.sdc
rc_tile_BACKEND := $(rc_tile_SETUP) flow/backend.tcl flow/rc_tile/backend.tcl

$(eval $(call yosys_stage,rc_tile,1_synth,1_synth.v,flow/synth.tcl, \
    $(rc_tile_SETUP) $(rc_tile_RTL) $(wildcard $(rc_tile_INCLUDE)/*.vh), \
    RTL_FILES="$(rc_tile_RTL)" INCLUDE_DIRS="$(rc_tile_INCLUDE)"))
$(eval $(call openroad_stage,rc_tile,2_floorplan,2_floorplan.odb,flow/floorplan.tcl, \
    $(rc_tile_SETUP) $(rc_tile_SDC) flow/scan.tcl flow/rc_tile/floorplan.tcl $(TILE)/1_synth.v))
$(eval $(call openroad_stage,rc_tile,3_pdn,3_pdn.odb,flow/pdn.tcl, \
    $(rc_tile_SETUP) $(rc_tile_SDC) flow/rc_tile/pdn.tcl $(TILE)/2_floorplan.odb))
$(eval $(call openroad_stage,rc_tile,4_place,4_place.odb,flow/place.tcl, \
    $(rc_tile_SETUP) $(rc_tile_SDC) flow/scan.tcl $(TILE)/3_pdn.odb))

$(eval $(call openroad_stage,rc_tile,5_cts,5_cts.odb,flow/cts.tcl, \
    $(rc_tile_BACKEND) $(rc_tile_SDC) flow/scan.tcl flow/scan_order.tcl flow/gate_split.tcl \
    $(TILE)/4_place.odb))
$(eval $(call openroad_stage,rc_tile,6_route,6_route.odb,flow/route.tcl, \
    $(rc_tile_BACKEND) $(rc_tile_SDC) $(TILE)/5_cts.odb,THREADS_ROUTE=$(THREADS_ROUTE)))
$(eval $(call openroad_stage,rc_tile,6_final,6_final.odb,flow/final.tcl, \
    $(rc_tile_BACKEND) $(rc_tile_SDC) $(TILE)/6_route.odb))
$(eval $(call stream_stage,rc_tile,6_final))
$(eval $(call openroad_stage,rc_tile,7_eco,7_eco.odb,flow/eco.tcl, \
    $(rc_tile_BACKEND) $(rc_tile_SDC) flow/vt_hold.tcl $(TILE)/6_final.odb, \
    THREADS_ROUTE=$(TILE_ECO_THREADS_ROUTE)))
$(eval $(call stream_stage,rc_tile,7_eco))

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-route tile-final tile-eco \
    tile-checks tile-image
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-place: $(TILE)/4_place.odb
tile-cts: $(TILE)/5_cts.odb
tile-route: $(TILE)/6_route.odb
tile-final: $(TILE)/6_final.gds $(TILE)/6_final.png
tile-eco: $(TILE)/7_eco.gds

tile-checks: $(TILE)/4_place.odb
	LEVEL=rc_tile BUILD_DIR=$(BUILD) THREADS=$(THREADS) ODB=$< \
	    $(OPENROAD) scripts/slvt_share.tcl
	LEVEL=rc_tile BUILD_DIR=$(BUILD) THREADS=$(THREADS) ODB=$< \
	    $(OPENROAD) scripts/register_loads.tcl

$(TILE)/6_final.png: $(TILE)/6_final.gds
	klayout -b -r scripts/save_image.py -rd design=$(TILE)/6_final.def -rd image=$@ \
	    -rd lefs="$(addprefix $(PLATFORM)/lef/,$(LEFS))"

tile-image: $(TILE)/4_place.png
$(TILE)/4_place.png: $(TILE)/4_place.odb scripts/save_image.py
	echo "read_db $<; write_def $(TILE)/4_place.def" | $(OPENROAD) > $(TILE)/logs/4_place_def.log 2>&1
	klayout -b -r scripts/save_image.py -rd design=$(TILE)/4_place.def -rd image=$@ \
	    -rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(LEFS))"

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE)

-include flow/boarfish_rc.mk
-include flow/ci.mk
-include flow/checks.mk flow/handoff.mk flow/formal.mk
-include flow/unit.mk
