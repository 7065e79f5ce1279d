# Sign-off: both levels to GDS, signoff at each level, then our own checks

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 3600
STA_CHECK := timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

# The stage that signoff judges at each level, from the database named in its configuration
signoff_stage = $(basename $(shell python3 -c "import sys, tomllib; \
    print(tomllib.load(open(sys.argv[1], 'rb'))['files']['odb'])" signoff/$(1).toml))
TILE_FINAL := $(call signoff_stage,rc_tile)
TOP_FINAL := $(call signoff_stage,boarfish_rc)
FLAT_VIEWS := TILE_NETLIST=$(TILE_FINAL).v TILE_SPEF=$(TILE_FINAL).spef \
    TOP_NETLIST=$(TOP_FINAL).v TOP_SPEF=$(TOP_FINAL).spef

# Every check runs, even after a failure, so that one run lists every miss.
OWN_CHECKS := check-scan-tile check-scan-top check-four-state-tile check-four-state-top \
    check-cell-total check-clock-insertion-tile check-clock-insertion check-flat-timing \
    tile-checks top-checks check-floorplan check-slvt-final

.PHONY: signoff signoff-tile signoff-top own-checks own-checks-final check-slvt-final $(OWN_CHECKS)

signoff: signoff-tile signoff-top own-checks-final

# The own checks read only the final databases. The Makefile is .NOTPARALLEL, so they run after
# the top's sign-off.
own-checks-final: $(TILE_FINAL).gds tile-views $(TOP_FINAL).gds
	$(MAKE) --no-print-directory own-checks CHECK_FLAGS=--final-only

# Sign-off runs with the release bars, which leave nothing open. SIGNOFF_FLAGS= gives a plain run
# that also accepts the rows of signoff/pending.
SIGNOFF_FLAGS ?= --release

# Each level is built to the stage that its configuration names. The top's configuration takes the
# tile's GDS from the final stage, so that is built too.
signoff-tile: tile-final $(TILE_FINAL).gds
	signoff run signoff/rc_tile.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rc_tile

signoff-top: tile-views $(TOP_FINAL).gds
	signoff run signoff/boarfish_rc.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/boarfish_rc

own-checks:
	@mkdir -p $(CHECKS)/logs
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check 2>&1 | tee $(CHECKS)/logs/$$check.log \
	        || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Scan chain descriptions of the final netlists, for the hand-off
# The databases are hashed with the netlists but are not prerequisites, so that a check never
# starts the flow. The hand-off copy looks for its own database in the stamp.
SCAN_CHAINS := $(CHECKS)/scan_chains
rc_tile_SCAN_INPUTS := $(TILE_FINAL).v $(TILE_FINAL).odb
boarfish_rc_SCAN_INPUTS := $(TOP_FINAL).v $(TOP_FINAL).odb $(TILE_FINAL).v

define scan_chains
$(SCAN_CHAINS)/$(1).sha256: $(filter %.v,$($(1)_SCAN_INPUTS)) FORCE
	@$(STAMP) $$@ scripts/scan_chains scripts/scan_netlist.py scripts/cell_models.py $($(1)_SCAN_INPUTS)

$(SCAN_CHAINS)/$(1).scan: $(SCAN_CHAINS)/$(1).sha256
	scripts/scan_chains $(1) --output $$@
endef
$(foreach level,rc_tile boarfish_rc,$(eval $(call scan_chains,$(level))))

.PHONY: scan-chains
scan-chains: $(SCAN_CHAINS)/rc_tile.scan $(SCAN_CHAINS)/boarfish_rc.scan

# Scan shift through every chain, against the description where there is a final netlist
check-scan-tile: $(if $(wildcard $(TILE_FINAL).v),$(SCAN_CHAINS)/rc_tile.scan)
	timeout $(CHECK_TIMEOUT) scripts/scan_shift_sim rc_tile $(CHECK_FLAGS) --threads $(CHECK_THREADS) \
	    $(addprefix --chains ,$^)

check-scan-top: $(if $(wildcard $(TOP_FINAL).v),$(SCAN_CHAINS)/boarfish_rc.scan)
	timeout $(CHECK_TIMEOUT) scripts/scan_shift_sim boarfish_rc $(CHECK_FLAGS) --threads $(CHECK_THREADS) \
	    $(addprefix --chains ,$^)

# Reset from an unknown state, RTL and synthesized netlist
check-four-state-tile:
	timeout $(CHECK_TIMEOUT) scripts/four_state_sim rc_tile

check-four-state-top:
	timeout $(CHECK_TIMEOUT) scripts/four_state_sim boarfish_rc

# Placed cells against the plan, a figure for the target table with no bar
check-cell-total:
	timeout $(CHECK_TIMEOUT) scripts/cell_total $(CHECK_FLAGS) --threads $(CHECK_THREADS)

# Clock insertion, the whole block at 595 ps and the tile alone within its 250 ps share
check-clock-insertion-tile:
	status=0; \
	for corner in SS TT FF; do \
	    LEVEL=rc_tile CORNER=$$corner LIMIT_PS=250 $(FLAT_VIEWS) $(STA_CHECK) scripts/clock_insertion.tcl \
	        || status=1; \
	done; \
	exit $$status

check-clock-insertion:
	status=0; \
	for corner in SS TT FF; do \
	    LEVEL=boarfish_rc CORNER=$$corner LIMIT_PS=595 $(FLAT_VIEWS) $(STA_CHECK) scripts/clock_insertion.tcl \
	        || status=1; \
	done; \
	exit $$status

# Flat setup and hold across the hierarchy, one corner per session
check-flat-timing:
	status=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        LEVEL=boarfish_rc MODE=$$mode CORNER=$$corner REPORT_DIR=$(CHECKS)/flat_timing $(FLAT_VIEWS) \
	            $(STA_CHECK) scripts/flat_timing.tcl || status=1; \
	    done; \
	done; \
	exit $$status

# SLVT share of the final layouts, after every repair
check-slvt-final:
	status=0; \
	for level in rc_tile boarfish_rc; do \
	    stage=$$(if [ $$level = rc_tile ]; then echo $(TILE_FINAL); else echo $(TOP_FINAL); fi); \
	    LEVEL=$$level BUILD_DIR=$(BUILD) THREADS=$(THREADS) ODB=$$stage.odb \
	        $(OPENROAD) scripts/slvt_share.tcl || status=1; \
	done; \
	exit $$status

# Hold and repair buffers of each level's final database by the cause that added them (runs,
# Hold and repair buffers by cause). A report, not a check.
.PHONY: hold-causes
hold-causes:
	scripts/hold_causes rc_tile --build $(BUILD) --stage $(notdir $(TILE_FINAL))
	scripts/hold_causes boarfish_rc --build $(BUILD) --stage $(notdir $(TOP_FINAL))
