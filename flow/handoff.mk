# Hand-off views of both levels

# Each level's views are written to a folder of their own under HANDOFF_DIR from the stage that
# its sign-off judges. HANDOFF_TOP_STAGE can name an earlier stage of the top, to try the
# scripts before the top is routed, with HANDOFF_DIR pointing somewhere else.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_TILE_STAGE ?= $(notdir $(TILE_FINAL))
HANDOFF_TOP_STAGE ?= $(notdir $(TOP_FINAL))
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
SIGNOFF_SDC := /opt/signoff/sdc.tcl
STA := sta -no_init -no_splash -exit -threads $(THREADS)
STA_VERSION := $(shell sta -version)

rc_tile_HANDOFF_ODB = $(TILE)/$(HANDOFF_TILE_STAGE).odb
boarfish_rc_HANDOFF_ODB = $(TOP)/$(HANDOFF_TOP_STAGE).odb

# $(call handoff_inputs,LEVEL): what every session of flow/handoff.tcl reads
handoff_inputs = flow/handoff.tcl $($(1)_SETUP) flow/backend.tcl flow/$(1)/backend.tcl $($(1)_HANDOFF_ODB)

# $(call handoff_views,LEVEL): the files of a level's folder
handoff_views = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
    $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) $(1).scan

# View templates
# $(call handoff_view,LEVEL,NAME,OUTPUT,INPUTS,ENVIRONMENT): one openroad session of flow/handoff.tcl
define handoff_view
$(HANDOFF_STAMPS)/$(1)/$(2).sha256: $(filter $(BUILD)/% $(HANDOFF_DIR)/%,$(4)) FORCE
	@$(STAMP) $$@ --value '$(strip $(TOOLS))' --value 'THREADS=$(THREADS) $(strip $(5))' $(4)

$(HANDOFF_DIR)/$(1)/$(3): $(HANDOFF_STAMPS)/$(1)/$(2).sha256
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	LEVEL=$(1) BUILD_DIR=$(BUILD) THREADS=$(THREADS) ODB=$($(1)_HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	    $(5) $(OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)/$(2).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/$(1)/$(2).log; exit 1; }
endef

# $(call handoff_copy,LEVEL,NAME,OUTPUT,SOURCE[,SOURCE_STAMP])
# With SOURCE_STAMP, the copy is refused unless the stamp of the source's own inputs lists the
# level's hand-off database, so that views written from another stage are never handed off.
define handoff_copy
$(HANDOFF_STAMPS)/$(1)/$(2).sha256: $(filter $(BUILD)/%,$(4)) FORCE
	@$(STAMP) $$@ $(4)

$(HANDOFF_DIR)/$(1)/$(3): $(HANDOFF_STAMPS)/$(1)/$(2).sha256
	@mkdir -p $$(@D)
	$(if $(5),@grep -qxF "$$$$(sha256sum $($(1)_HANDOFF_ODB) | cut -c1-64)  $($(1)_HANDOFF_ODB)" $(5) \
	    || { echo "$(strip $(4)) was not written from $($(1)_HANDOFF_ODB)"; exit 1; })
	cp $(strip $(4)) $$@
endef

# $(call handoff_check,LEVEL,MODE): the hand-off SDC read back against the project's SDC
define handoff_check
$(1)_$(2)_CHECK_INPUTS := flow/handoff_check.tcl $($(1)_SETUP) flow/backend.tcl flow/$(1)/backend.tcl \
    constraints/$(1).$(2).sdc $(SIGNOFF_SDC) $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v .spef .$(2).sdc) \
    $(if $(filter boarfish_rc,$(1)),$(HANDOFF_DIR)/rc_tile/rc_tile_SS.lib $(HANDOFF_DIR)/rc_tile/rc_tile.lef)

$(HANDOFF_STAMPS)/$(1)/$(2)_check.sha256: $$(filter $(HANDOFF_DIR)/%,$$($(1)_$(2)_CHECK_INPUTS)) FORCE
	@$(STAMP) $$@ --value '$(strip $(TOOLS))' --value 'THREADS=$(THREADS)' $$($(1)_$(2)_CHECK_INPUTS)

$(HANDOFF_REPORTS)/$(1).$(2)_sdc.txt: $(HANDOFF_STAMPS)/$(1)/$(2)_check.sha256
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	LEVEL=$(1) BUILD_DIR=$(BUILD) MODE=$(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) REPORT=$$@ \
	    TILE_LIBERTY=$(HANDOFF_DIR)/rc_tile/rc_tile_SS.lib TILE_LEF=$(HANDOFF_DIR)/rc_tile/rc_tile.lef \
	    $(OPENROAD) flow/handoff_check.tcl > $(HANDOFF_LOGS)/$(1)/$(2)_check.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/$(1)/$(2)_check.log; exit 1; }
	@cat $$@
endef

# Tile
# The tile's GDS, LEF and Liberty are the ones its own flow writes.
$(eval $(call handoff_copy,rc_tile,gds,rc_tile.gds,$(TILE)/$(HANDOFF_TILE_STAGE).gds))
$(eval $(call handoff_copy,rc_tile,lef,rc_tile.lef,$(TILE)/views/rc_tile.lef,$(TILE)/views/lef.sha256))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,rc_tile,$(corner),rc_tile_$(corner).lib, \
    $(TILE)/views/rc_tile_$(corner).lib,$(TILE)/views/$(corner).sha256)))

# Top
$(eval $(call handoff_copy,boarfish_rc,gds,boarfish_rc.gds,$(TOP)/$(HANDOFF_TOP_STAGE).gds))
$(eval $(call handoff_view,boarfish_rc,lef,boarfish_rc.lef,$(call handoff_inputs,boarfish_rc),VIEW=lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,boarfish_rc,$(corner),boarfish_rc_$(corner).lib, \
    $(call handoff_inputs,boarfish_rc) $(boarfish_rc_SDC) $(SIGNOFF_SDC) $(TILE_VIEWS)/rc_tile_$(corner).lib \
    $(HANDOFF_DIR)/boarfish_rc/boarfish_rc.spef,VIEW=liberty CORNER=$(corner))))

# Both levels: scan chains, netlist, parasitics, constraints and their read-back
$(foreach level,rc_tile boarfish_rc,$(eval $(call handoff_copy,$(level),scan,$(level).scan, \
    $(SCAN_CHAINS)/$(level).scan,$(SCAN_CHAINS)/$(level).sha256)))
$(foreach level,rc_tile boarfish_rc, \
    $(eval $(call handoff_view,$(level),verilog,$(level).v,$(call handoff_inputs,$(level)),VIEW=verilog)) \
    $(eval $(call handoff_view,$(level),spef,$(level).spef,$(call handoff_inputs,$(level)),VIEW=spef)) \
    $(foreach mode,$(HANDOFF_MODES), \
        $(eval $(call handoff_view,$(level),$(mode)_sdc,$(level).$(mode).sdc, \
            $(call handoff_inputs,$(level)) constraints/$(level).$(mode).sdc $(SIGNOFF_SDC) \
            $(if $(filter boarfish_rc,$(level)),$(TILE_VIEWS)/rc_tile_SS.lib) $(HANDOFF_DIR)/$(level)/$(level).spef,VIEW=sdc MODE=$(mode))) \
        $(eval $(call handoff_check,$(level),$(mode)))))

# Manifests
$(HANDOFF_DIR)/rc_tile/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/rc_tile/,$(call handoff_views,rc_tile)) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/rc_tile.$(mode)_sdc.txt) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --level rc_tile --database $(rc_tile_HANDOFF_ODB) --output $@ \
	    --note "Latency: 4 clk cycles from the rs_in pins to the rs_out pins, the same for every pixel." \
	    rc_tile.gds=$(TILE)/$(HANDOFF_TILE_STAGE).gds rc_tile.lef=$(TILE)/views/rc_tile.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),rc_tile_$(corner).lib=$(TILE)/views/rc_tile_$(corner).lib) \
	    rc_tile.v rc_tile.spef $(foreach mode,$(HANDOFF_MODES),rc_tile.$(mode).sdc) \
	    rc_tile.scan=$(SCAN_CHAINS)/rc_tile.scan

$(HANDOFF_DIR)/boarfish_rc/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/boarfish_rc/,$(call handoff_views,boarfish_rc)) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/boarfish_rc.$(mode)_sdc.txt) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --level boarfish_rc --database $(boarfish_rc_HANDOFF_ODB) --output $@ \
	    --note "Latency: 37 clk cycles from the inN pins to the outN pins, the same for every pixel." \
	    --note "A pixel sampled at clk edge n is driven on outN after edge n + 36 and sampled by the ROP at edge n + 37." \
	    --note "After rst_n rises, the first pixel is accepted at clk edge 12 (edge 1 samples rst_n high)." \
	    boarfish_rc.gds=$(TOP)/$(HANDOFF_TOP_STAGE).gds \
	    $(filter-out boarfish_rc.gds boarfish_rc.scan,$(call handoff_views,boarfish_rc)) \
	    boarfish_rc.scan=$(SCAN_CHAINS)/boarfish_rc.scan

.PHONY: handoff handoff-tile handoff-top
handoff: handoff-tile handoff-top
handoff-tile: $(HANDOFF_DIR)/rc_tile/MANIFEST.txt
handoff-top: $(HANDOFF_DIR)/boarfish_rc/MANIFEST.txt
