SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export PDK_ROOT ?= /opt/pdk

BUILD := $(CURDIR)/build
ORFS_WORK := $(BUILD)/orfs
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)
SIGNOFF = signoff run -j $(NUM_CORES)

.PHONY: help
help:
	@echo "tile:     tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-global-route tile-route"
	@echo "          tile-final tile-timing tile-picture tile-abstract clean-tile"
	@echo "top:      top-synth top-floorplan top-global-place top-place top-cts top-global-route top-route"
	@echo "          top-final top-timing top-picture top-abstract top-clean"
	@echo "sign-off: signoff build-all signoff-tile signoff-top checks (xcheck window-share scan-shift"
	@echo "          tile-clock top-clock flat-timing) handoff handoff-check handoff-check-fails"
	@echo "          view-accuracy view-accuracy-fails handoff-1.1 handoff-1.2 handoff-1.3"
	@echo "ci:       ci bench early check-floorplan check-floorplan-fails"
	@echo "eco 1:    eco1-source eco1-xcheck eco1-synth eco1 eco1-picture eco1-checks signoff-eco1 eco1-abstract"
	@echo "eco 2:    eco2-tile eco2-tile-abstract eco2-top eco2 eco2-top-abstract signoff-eco2-tile signoff-eco2-top"
	@echo "          eco2-checks eco2-picture"

# GDS DATES
# KLayout stamps the time of writing into BGNLIB and every BGNSTR, and the ORFS merge script takes
# no save options, so each level's final GDS has those dates set to zero afterwards, as KLayout
# writes them with timestamps off.
CLEAR_GDS_DATES = python3 $(CURDIR)/scripts/clear_gds_dates.py

# SSS_TILE
TILE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sss_tile/config.mk
TILE_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/sss_tile/base
TILE_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/sss_tile/base
TILE_STAGE ?= 3_6_place_repair_timing

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-global-route tile-route tile-final
.PHONY: tile-timing tile-picture tile-abstract clean-tile
tile-synth:
	$(TILE) synth
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/common/cell_count.tcl RUN_LOG_NAME_STEM=cell_count \
	  SSS_ODB=$(TILE_RESULTS)/1_synth.odb SSS_REPORT=$(TILE_REPORTS)/cell_count.txt
	@cat $(TILE_REPORTS)/cell_count.txt

tile-floorplan: tile-synth
	$(TILE) floorplan

# Global placement ends in the placed check (flow/common/placed_check.tcl), which stops the flow.
tile-global-place: tile-floorplan
	$(TILE) $(TILE_RESULTS)/3_3_place_gp.odb

tile-place: tile-global-place
	$(TILE) place place_repair_timing

tile-cts: tile-place
	$(TILE) cts

tile-global-route: tile-cts
	$(TILE) $(TILE_RESULTS)/5_1_grt.odb

tile-route: tile-global-route
	$(TILE) route

tile-final: tile-route
	$(TILE) finish
	$(CLEAR_GDS_DATES) $(TILE_RESULTS)/6_final.gds

tile-timing:
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(TILE_STAGE) \
	  SSS_STAGE=$(TILE_STAGE)

tile-picture:
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_$(TILE_STAGE) \
	  SSS_STAGE=$(TILE_STAGE)

# One corner a session, so that the fast view keeps the fast clock-to-output, and no driver on
# clk. The views land in the results folder as sss_tile.lef and sss_tile_CORNER.lib, where the
# top's flow and sign-off read them. CI takes them from the global placement instead, with ideal
# clocks and placement parasitics.
TILE_ABSTRACT_SOURCE ?= 6_final
WRITE_VIEWS = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/scripts/write_views.tcl
tile-abstract:
	for corner in fast typ slow; do \
	  VIEWS_LEVEL=sss_tile VIEWS_CORNER=$$corner VIEWS_DB=$(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb \
	  VIEWS_SPEF=$(if $(filter 6_final,$(TILE_ABSTRACT_SOURCE)),$(TILE_RESULTS)/6_final.spef) \
	  VIEWS_OUT=$(TILE_RESULTS) VIEWS_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) $(WRITE_VIEWS) || exit 1; \
	done
	ls -l $(TILE_RESULTS)/sss_tile.lef $(TILE_RESULTS)/sss_tile_fast.lib $(TILE_RESULTS)/sss_tile_typ.lib \
	  $(TILE_RESULTS)/sss_tile_slow.lib

clean-tile:
	$(TILE) clean_all

# SSS_TOP
-include flow/sss_top/top.mk
TOP_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v

# CHECKS
# The placed tile against its floorplan targets, and a floorplan that must fail them.
FLOORPLAN_CHECK = openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-fails
check-floorplan:
	SSS_LEVEL=sss_tile SSS_ODB=$(TILE_RESULTS)/3_3_place_gp.odb $(FLOORPLAN_CHECK)

check-floorplan-fails:
	mkdir -p $(BUILD)/flow
	SSS_ODB=$(TILE_RESULTS)/3_3_place_gp.odb openroad -no_init -no_splash -threads $(NUM_CORES) -exit tests/cases/floorplan_bad_pins.tcl \
	  > $(BUILD)/flow/floorplan_bad_pins.log 2>&1
	! SSS_LEVEL=sss_tile SSS_ODB=$(BUILD)/flow/floorplan_bad_pins.odb $(FLOORPLAN_CHECK) \
	  > $(BUILD)/flow/floorplan_bad_check.log 2>&1
	grep -q "FAIL pin_side" $(BUILD)/flow/floorplan_bad_check.log
	@echo "check_floorplan.tcl rejects the bad pin placement, as it must"

# SIGN-OFF
.PHONY: bench early
bench:
	$(SIGNOFF) signoff/sss_tile.toml --only lock,design,bench --out $(BUILD)/signoff-ci/sss_tile
	$(SIGNOFF) signoff/sss_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci/sss_top

early:
	$(SIGNOFF) signoff/sss_tile.toml -D tile=$(TILE_RESULTS) --early $(TILE_RESULTS)/3_3_place_gp.odb \
	  --out $(BUILD)/signoff-ci/sss_tile.early
	$(SIGNOFF) signoff/sss_top.toml -D tile=$(TILE_RESULTS) -D top=$(TOP_RESULTS) --early $(TOP_NETLIST) \
	  --out $(BUILD)/signoff-ci/sss_top.early

# ECO 1
# The error record's cause code. Release 1.1 stays in the checkout, and the ECO's changes to RTL,
# model, bench, cases and design description are one patch, applied to a copy in build/eco1/source.
# The copy is made again when the patch or a copied file changes in content: the sums file is
# rewritten only then, so dates alone never rebuild it. The patch must apply with no offset or fuzz.
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_FOLDER := $(patsubst $(CURDIR)/%,%,$(ECO1_SOURCE))
ECO1_PATCH := eco/eco1_error_cause.patch
ECO1_COPIED := rtl model tb tests designs flow constraints

.PHONY: eco1-source eco1-xcheck eco1-sums
eco1-source: $(ECO1)/source.stamp

eco1-sums:
	mkdir -p $(ECO1)
	set -o pipefail; find $(ECO1_COPIED) $(ECO1_PATCH) eco/relocate_design.py -type f ! -path '*/__pycache__/*' \
	  | LC_ALL=C sort | xargs sha256sum > $(ECO1)/inputs.sha256.new
	cmp -s $(ECO1)/inputs.sha256.new $(ECO1)/inputs.sha256 || mv $(ECO1)/inputs.sha256.new $(ECO1)/inputs.sha256
	rm -f $(ECO1)/inputs.sha256.new

$(ECO1)/inputs.sha256: eco1-sums ;

$(ECO1)/source.stamp: $(ECO1)/inputs.sha256
	rm -rf $(ECO1_SOURCE) $@
	mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO1_COPIED) $(ECO1_SOURCE)/
	find $(ECO1_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	cd $(ECO1_SOURCE) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(ECO1_PATCH) > $(ECO1)/patch.log \
	  || { cat $(ECO1)/patch.log; exit 1; }
	cat $(ECO1)/patch.log
	! grep -q "offset\|fuzz\|reversed" $(ECO1)/patch.log
	python3 eco/relocate_design.py $(ECO1_SOURCE)/designs/sss_top.json $(ECO1_FOLDER) \
	  $(ECO1_SOURCE)/designs/sss_top_eco1.json
	cp $< $@

# The four-state check on the patched RTL, in a work folder of its own.
eco1-xcheck: eco1-source
	XCHECK_WORK=$(ECO1)/xcheck scripts/xcheck/run.sh $(ECO1_SOURCE)/rtl

# The patched RTL is synthesized by the copy of the top's own flow configuration, so every
# synthesis setting is the release's. Its netlist is what the ECO's equivalence check compares.
ECO1_CORES ?= $(TOP_CORES)
ECO1_RESULTS := $(ECO1)/results
ECO1_REPORTS := $(ECO1)/reports
ECO1_SYNTH_RESULTS := $(ECO1)/synth/results/ihp-sg13g2/sss_top/base
ECO1_SYNTH = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO1_SOURCE)/flow/sss_top/config.mk \
  WORK_HOME=$(ECO1)/synth NUM_CORES=$(ECO1_CORES) SSS_TILE_VIEWS=$(TILE_RESULTS)

.PHONY: eco1-synth eco1 eco1-picture eco1-checks signoff-eco1
eco1-synth: eco1-source
	$(ECO1_SYNTH) synth
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_SYNTH_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v

# The physical ECO runs on release 1.1's routed top (eco/eco1_physical.tcl) in a flow folder of
# its own, and the top's finish steps then extract it and merge its GDS with the tile and SRAMs.
ECO1_FLOW_RESULTS := $(ECO1)/flow/results/ihp-sg13g2/sss_top/base
ECO1_FLOW = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/sss_top/config.mk \
  WORK_HOME=$(ECO1)/flow NUM_CORES=$(ECO1_CORES)
eco1: eco1-synth
	rm -rf $(ECO1)/flow
	mkdir -p $(ECO1_REPORTS)
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco1_physical.tcl RUN_LOG_NAME_STEM=eco1_physical \
	  ECO1_START_DB=$(TOP_RESULTS)/6_final.odb ECO1_START_SDC=$(TOP_RESULTS)/6_final.sdc \
	  ECO1_NETLIST_DB=$(ECO1_SYNTH_RESULTS)/1_synth.odb ECO1_CHAINS=$(ECO1_REPORTS)/scan_chains.txt
	test -f $(ECO1_FLOW_RESULTS)/6_1_fill.odb
	$(ECO1_FLOW) do-6_report
	$(ECO1_FLOW) do-gds
	$(CLEAR_GDS_DATES) $(ECO1_FLOW_RESULTS)/6_final.gds
	cp $(ECO1_FLOW_RESULTS)/6_1_fill.sdc $(ECO1_FLOW_RESULTS)/6_final.sdc
	cd $(ECO1_FLOW_RESULTS) && cp 6_final.odb 6_final.v 6_final.def 6_final.gds 6_final.spef 6_final.sdc \
	  eco1_cells.txt $(ECO1_RESULTS)/

# The routed top with the ECO's cells marked, whole and around the new cells.
eco1-picture:
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco1_picture.tcl RUN_LOG_NAME_STEM=eco1_picture \
	  ECO1_DB=$(ECO1_RESULTS)/6_final.odb ECO1_CELLS=$(ECO1_RESULTS)/eco1_cells.txt \
	  ECO1_PICTURE=$(ECO1_REPORTS)/eco1_layout.png

# Sign-off of the ECO's top, in its own folder.
signoff-eco1:
	signoff run -j $(ECO1_CORES) signoff/sss_top_eco1.toml --out $(SIGNOFF_OUT)/sss_top_eco1 $(SIGNOFF_FLAGS)

# The project's own checks on the ECO's top: the four-state check on the patched RTL, the scan
# shift through every chain, both clock reports and the flat timing, which reads the netlist and
# SPEF of the ECO's sign-off run.
eco1-checks:
	status=0; \
	$(MAKE) eco1-xcheck || status=1; \
	scripts/scan_shift/run.sh --name eco1_top top $(ECO1_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v || status=1; \
	$(MAKE) tile-clock || status=1; \
	$(MAKE) top-clock TOP_WORK=$(ECO1)/flow || status=1; \
	FLAT_WORK=$(ECO1)/checks/flat_timing FLAT_SDC=$(ECO1_SOURCE)/constraints/sss_top.sdc \
	  FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/sss_top_eco1/layout/final.v \
	  FLAT_TOP_SPEF_SLOW=$(SIGNOFF_OUT)/sss_top_eco1/parasitics/slow_1p08V_125C.spef \
	  FLAT_TOP_SPEF_FAST=$(SIGNOFF_OUT)/sss_top_eco1/parasitics/fast_1p32V_m40C.spef \
	  $(MAKE) flat-timing || status=1; \
	exit $$status

# ECO 2
# The block timed and repaired with the kit's standard-cell Liberty, revision 0.1.4, in place of
# the flow platform's 0.1.3. The tile's ECO runs on release 1.1's routed tile, and the top's on
# release 1.2's routed top (ECO 1) with the ECO's tile views. eco/eco2_tile.mk and eco/eco2_top.mk
# are the levels' own flow settings with the Liberty swapped, and each stage works in a folder of
# its own under build/eco2.
ECO2 := $(BUILD)/eco2
ECO2_TILE_RESULTS := $(ECO2)/tile/results
ECO2_TOP_RESULTS := $(ECO2)/top/results
ECO2_TILE_FLOW_RESULTS := $(ECO2)/tile/flow/results/ihp-sg13g2/sss_tile/base
ECO2_TOP_FLOW_RESULTS := $(ECO2)/top/flow/results/ihp-sg13g2/sss_top/base
ECO2_TILE_FLOW = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/eco2_tile.mk \
  WORK_HOME=$(ECO2)/tile/flow NUM_CORES=$(NUM_CORES)
ECO2_TOP_FLOW = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/eco2_top.mk \
  WORK_HOME=$(ECO2)/top/flow NUM_CORES=$(TOP_CORES) SSS_TILE_VIEWS=$(ECO2_TILE_RESULTS) \
  ECO2_BLOCK_LEF=$(ECO2_TILE_RESULTS)/sss_tile.lef

.PHONY: eco2-tile eco2-tile-abstract eco2-top eco2-top-abstract signoff-eco2-tile signoff-eco2-top eco2
# $(call eco2_stage,FLOW,FLOW RESULTS,RESULTS,START RESULTS): the repair on a routed database, then
# the flow's own extraction, reports and GDS merge.
define eco2_stage
	rm -rf $(dir $(3))
	mkdir -p $(3)
	$(1) run RUN_SCRIPT=$(CURDIR)/eco/eco2_repair.tcl RUN_LOG_NAME_STEM=eco2_repair \
	  ECO2_START_DB=$(4)/6_final.odb ECO2_START_SDC=$(4)/6_final.sdc
	test -f $(2)/6_1_fill.odb
	$(1) do-6_report
	$(1) do-gds
	$(CLEAR_GDS_DATES) $(2)/6_final.gds
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
	cd $(2) && cp 6_final.odb 6_final.v 6_final.def 6_final.gds 6_final.spef 6_final.sdc eco2_cells.txt $(3)/
endef

eco2-tile:
	$(call eco2_stage,$(ECO2_TILE_FLOW),$(ECO2_TILE_FLOW_RESULTS),$(ECO2_TILE_RESULTS),$(TILE_RESULTS))

# The tile's views, one corner a session, timed with 0.1.4, in the hand-off's form: ECO 2's top is
# built and signed off with them.
eco2-tile-abstract:
	for corner in fast typ slow; do \
	  SSS_CELL_LIBERTY=kit VIEWS_HANDOFF=1 VIEWS_LEVEL=sss_tile VIEWS_CORNER=$$corner \
	  VIEWS_DB=$(ECO2_TILE_RESULTS)/6_final.odb VIEWS_SPEF=$(ECO2_TILE_RESULTS)/6_final.spef VIEWS_OUT=$(ECO2_TILE_RESULTS) \
	  VIEWS_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) $(WRITE_VIEWS) || exit 1; \
	done

eco2-top:
	$(call eco2_stage,$(ECO2_TOP_FLOW),$(ECO2_TOP_FLOW_RESULTS),$(ECO2_TOP_RESULTS),$(ECO1_RESULTS))

# Each level after ECO 2, with the added cells in the first highlight colour and the resized ones
# in the second.
.PHONY: eco2-picture
eco2-picture:
	$(ECO2_TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2_picture.tcl RUN_LOG_NAME_STEM=eco2_picture \
	  ECO2_DB=$(ECO2_TILE_RESULTS)/6_final.odb ECO2_CELLS=$(ECO2_TILE_RESULTS)/eco2_cells.txt \
	  ECO2_PICTURE=$(ECO2)/eco2_tile.png
	$(ECO2_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2_picture.tcl RUN_LOG_NAME_STEM=eco2_picture \
	  ECO2_DB=$(ECO2_TOP_RESULTS)/6_final.odb ECO2_CELLS=$(ECO2_TOP_RESULTS)/eco2_cells.txt \
	  ECO2_PICTURE=$(ECO2)/eco2_top.png

signoff-eco2-tile:
	$(SIGNOFF) signoff/sss_tile_eco2.toml --out $(SIGNOFF_OUT)/sss_tile_eco2 $(SIGNOFF_FLAGS)

signoff-eco2-top:
	signoff run -j $(TOP_CORES) signoff/sss_top_eco2.toml --out $(SIGNOFF_OUT)/sss_top_eco2 $(SIGNOFF_FLAGS)

# The tile's ECO and sign-off need only release 1.1's tile, the top's ECO also release 1.2's top.
eco2:
	$(MAKE) eco2-tile
	$(MAKE) eco2-tile-abstract
	$(MAKE) eco2-top

# The project's own checks on ECO 2's levels, every timing script reading 0.1.4: the four-state
# check on the release's RTL (ECO 1's), the window share, the scan shift through every chain, both
# clock reports and the flat timing, which reads the netlists and SPEF of the ECO's sign-off runs.
ECO2_CHECKS := $(ECO2)/checks
.PHONY: eco2-checks
eco2-checks: export SSS_CELL_LIBERTY = kit
eco2-checks:
	mkdir -p $(ECO2_CHECKS)
	status=0; \
	XCHECK_WORK=$(ECO2_CHECKS)/xcheck scripts/xcheck/run.sh $(ECO1_SOURCE)/rtl || status=1; \
	WINDOW_SHARE_DESIGN=$(ECO2_TILE_RESULTS)/6_final.odb openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
	  scripts/window_share.tcl || status=1; \
	scripts/scan_shift/run.sh --name eco2_tile tile $(ECO2_TILE_RESULTS)/6_final.v || status=1; \
	scripts/scan_shift/run.sh --name eco2_top top $(ECO2_TOP_RESULTS)/6_final.v $(ECO2_TILE_RESULTS)/6_final.v || status=1; \
	set -o pipefail; CLOCK_REPORT_DB=$(ECO2_TILE_RESULTS)/6_final.odb CLOCK_REPORT_SPEF=$(ECO2_TILE_RESULTS)/6_final.spef \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl | tee $(ECO2_CHECKS)/tile_clock.log \
	  || status=1; \
	$(MAKE) top-clock TOP_WORK=$(ECO2)/top/flow TOP_TILE_VIEWS=$(ECO2_TILE_RESULTS) \
	  TOP_TILE_INSERTION=$$(awk '/^tile_insertion_max_ns/ { print $$2 }' $(ECO2_CHECKS)/tile_clock.log) || status=1; \
	FLAT_WORK=$(ECO2_CHECKS)/flat_timing FLAT_SDC=$(ECO1_SOURCE)/constraints/sss_top.sdc \
	  FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/sss_top_eco2/layout/final.v \
	  FLAT_TOP_SPEF_SLOW=$(SIGNOFF_OUT)/sss_top_eco2/parasitics/slow_1p08V_125C.spef \
	  FLAT_TOP_SPEF_FAST=$(SIGNOFF_OUT)/sss_top_eco2/parasitics/fast_1p32V_m40C.spef \
	  FLAT_TILE_NETLIST=$(SIGNOFF_OUT)/sss_tile_eco2/layout/final.v \
	  FLAT_TILE_SPEF_SLOW=$(SIGNOFF_OUT)/sss_tile_eco2/parasitics/slow_1p08V_125C.spef \
	  FLAT_TILE_SPEF_FAST=$(SIGNOFF_OUT)/sss_tile_eco2/parasitics/fast_1p32V_m40C.spef \
	  $(MAKE) flat-timing || status=1; \
	exit $$status

# CI
# The top is synthesized against views of the tile's global placement. CI builds in folders of
# its own, so that its placement-stage views never replace those of the routed tile.
CI_WORK := $(BUILD)/ci
CI_VARS = ORFS_WORK=$(CI_WORK)/orfs TOP_WORK=$(CI_WORK)/top \
  SSS_TILE_VIEWS=$(CI_WORK)/orfs/results/ihp-sg13g2/sss_tile/base

.PHONY: ci ci-flow
ci: bench
	$(MAKE) eco1-source
	$(SIGNOFF) signoff/sss_top_eco1.toml --only lock,design,bench --out $(BUILD)/signoff-ci/sss_top_eco1
	$(SIGNOFF) signoff/sss_tile_eco2.toml --only lock,design --out $(BUILD)/signoff-ci/sss_tile_eco2
	$(SIGNOFF) signoff/sss_top_eco2.toml --only lock,design --out $(BUILD)/signoff-ci/sss_top_eco2
	$(MAKE) ci-flow $(CI_VARS)

ci-flow: tile-global-place
	$(MAKE) tile-abstract TILE_ABSTRACT_SOURCE=3_3_place_gp
	$(MAKE) top-synth
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails

# CLEAN BUILD AND SIGN-OFF
# make signoff rebuilds both levels from the checkout to GDS, writes the tile's views, and then
# runs the stages below side by side as their inputs become ready: the top's flow, ECO 1 and ECO 2,
# the sign-off command on each of the five levels, the project's own checks of each release and
# the hand-off of the three releases. It takes hours and runs outside CI. A failed check never
# stops a later stage: it is noted in build/failed, and the target fails at the end if any did.
SIGNOFF_OUT := $(BUILD)/signoff
FAILED := $(BUILD)/failed

.PHONY: signoff build-all signoff-tile signoff-top checks
signoff:
	rm -rf $(FAILED)
	$(MAKE) tile-final
	$(MAKE) tile-abstract
	status=0; \
	$(MAKE) -j 3 -k signoff-stages || status=1; \
	$(MAKE) handoff || status=1; \
	if [ -n "$$(ls -A $(FAILED) 2>/dev/null)" ]; then echo "failed: $$(ls $(FAILED))"; status=1; fi; \
	exit $$status

# STAGES
# A stage that builds a database stops the stages that need it when it fails. A check only records
# its failure. ORFS is always called with -j 1 within a stage, since its steps are not safe to run
# in parallel, and each stage has its own work folder.
SIGNOFF_STAGES := stage-signoff-tile stage-checks stage-signoff-eco1 stage-eco1-checks stage-signoff-eco2-tile \
  stage-signoff-eco2-top stage-eco2-checks
.PHONY: signoff-stages $(SIGNOFF_STAGES) stage-top-final stage-signoff-top stage-eco1 stage-eco2-tile stage-eco2-top
signoff-stages: $(SIGNOFF_STAGES)

define check_stage
	mkdir -p $(FAILED)
	$(MAKE) $(1) || touch $(FAILED)/$(1)
endef

stage-top-final:
	$(MAKE) top-final

stage-eco1: stage-top-final
	$(MAKE) eco1

stage-eco2-tile:
	$(MAKE) eco2-tile
	$(MAKE) eco2-tile-abstract

stage-eco2-top: stage-eco1 stage-eco2-tile
	$(MAKE) eco2-top

stage-signoff-tile:
	$(call check_stage,signoff-tile)

# The top's sign-off takes the tile's GDS as clean only once the tile's own sign-off has passed.
stage-signoff-top: stage-top-final stage-signoff-tile
	$(call check_stage,signoff-top)

# The release checks and ECO 1's share the tile's clock report, so they run one after the other.
stage-checks: stage-signoff-tile stage-signoff-top
	$(call check_stage,checks)

stage-signoff-eco1: stage-eco1 stage-signoff-tile
	$(call check_stage,signoff-eco1)

stage-eco1-checks: stage-signoff-eco1 stage-checks
	$(call check_stage,eco1-checks)

stage-signoff-eco2-tile: stage-eco2-tile
	$(call check_stage,signoff-eco2-tile)

stage-signoff-eco2-top: stage-eco2-top stage-signoff-eco2-tile
	$(call check_stage,signoff-eco2-top)

stage-eco2-checks: stage-signoff-eco2-tile stage-signoff-eco2-top
	$(call check_stage,eco2-checks)

build-all:
	$(MAKE) tile-final
	$(MAKE) tile-abstract
	$(MAKE) top-final

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, against which every later
# run's record check compares.
SIGNOFF_FLAGS ?=
signoff-tile:
	$(SIGNOFF) signoff/sss_tile.toml --out $(SIGNOFF_OUT)/sss_tile $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) signoff/sss_top.toml --out $(SIGNOFF_OUT)/sss_top $(SIGNOFF_FLAGS)

# The flat timing reads the netlists and SPEF files that the two sign-off runs wrote.
checks:
	status=0; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) window-share || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) tile-clock || status=1; \
	$(MAKE) top-clock || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty (slow, typical, fast), netlists with and without supply pins, SPEF
# (slow and fast) and SDC (func and shift, budgets resolved) of each level, gathered in one
# folder a release and read back once: build/handoff holds release 1.1 (the design as the
# checkout builds it), build/handoff-1.2 release 1.2 (the same tile, and the top after ECO 1),
# build/handoff-1.3 release 1.3 (both levels after ECO 2).
# The top's views are written like the tile's, one corner a session.
HANDOFF := $(BUILD)/handoff
HANDOFF_ECO1 := $(BUILD)/handoff-1.2
WRITE_SDC = openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/write_sdc.tcl
SRAM_SLOW_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: handoff handoff-1.1 handoff-1.2 top-abstract eco1-abstract tile-handoff-views
# Hand-off views differ from the views that the top's flow reads (scripts/write_views.tcl with
# VIEWS_HANDOFF=1): their check arcs carry the derates, outputs get earliest clock-to-output arcs,
# the LEF carries antenna areas and the netlist the antenna diodes. The tile's flow views of
# releases 1.1 and 1.2 stay as those releases were built, so the hand-off writes the tile's views
# again into a folder of their own.
TILE_HANDOFF_VIEWS := $(BUILD)/handoff-views/sss_tile
tile-handoff-views:
	for corner in fast typ slow; do \
	  VIEWS_HANDOFF=1 VIEWS_LEVEL=sss_tile VIEWS_CORNER=$$corner VIEWS_DB=$(TILE_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(TILE_RESULTS)/6_final.spef VIEWS_OUT=$(TILE_HANDOFF_VIEWS) \
	  VIEWS_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) $(WRITE_VIEWS) || exit 1; \
	done

# $(call top_views,RESULTS,TILE VIEWS): the top's hand-off views from RESULTS/6_final.odb and
# .spef, into RESULTS.
define top_views
	for corner in fast typ slow; do \
	  VIEWS_HANDOFF=1 VIEWS_LEVEL=sss_top VIEWS_CORNER=$$corner VIEWS_DB=$(1)/6_final.odb VIEWS_SPEF=$(1)/6_final.spef \
	  VIEWS_TILE=$(2) VIEWS_OUT=$(1) VIEWS_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(WRITE_VIEWS) || exit 1; \
	done
endef

top-abstract: tile-handoff-views
	$(call top_views,$(TOP_RESULTS),$(TILE_HANDOFF_VIEWS))

# The ECO's top keeps the release's constraints (the patch does not change them).
eco1-abstract: tile-handoff-views
	$(call top_views,$(ECO1_RESULTS),$(TILE_HANDOFF_VIEWS))

# $(call handoff_level,LEVEL,RESULTS,VIEWS,REPORTS,LIBRARIES FOR THE SDC,HAND-OFF FOLDER,SIGN-OFF FOLDER)
define handoff_level
	mkdir -p $(6)/$(1)
	cp $(2)/6_final.gds $(6)/$(1)/$(1).gds
	cp $(4)/scan_chains.txt $(6)/$(1)/$(1)_scan_chains.txt
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typ.lib $(3)/$(1)_fast.lib $(3)/$(1).v $(3)/$(1).pg.v $(6)/$(1)/
	cp $(7)/parasitics/slow_1p08V_125C.spef $(6)/$(1)/$(1)_slow.spef
	cp $(7)/parasitics/fast_1p32V_m40C.spef $(6)/$(1)/$(1)_fast.spef
	for mode in func shift; do \
	  HANDOFF_MODE=$$mode HANDOFF_DB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef \
	  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_OUT=$(6)/$(1)/$(1)_$$mode.sdc HANDOFF_LIBS="$(5)" \
	  $(WRITE_SDC) || exit 1; \
	done
endef

# Every release. Release 1.2 needs ECO 1's routed top and its sign-off run (make eco1,
# make signoff-eco1), release 1.3 both levels of ECO 2 and their sign-off runs.
handoff:
	$(MAKE) -j 3 -k handoff-1.1 handoff-1.2 handoff-1.3

# $(call handoff_release,FOLDER,TILE RESULTS,TILE VIEWS,TILE SIGN-OFF FOLDER,TOP RESULTS,TOP REPORTS,
#   TOP SIGN-OFF FOLDER,ACCURACY FOLDER,ACCURACY LEVELS): one release's views of both levels, read
#   back and judged by view accuracy.
define handoff_release
	rm -rf $(1)
	$(call handoff_level,sss_tile,$(2),$(3),$(TILE_REPORTS),,$(1),$(4))
	$(call handoff_level,sss_top,$(5),$(5),$(6),$(3)/sss_tile_slow.lib $(SRAM_SLOW_LIB),$(1),$(7))
	ls -l $(1)/sss_tile $(1)/sss_top
	status=0; \
	$(MAKE) handoff-check HANDOFF=$(1) || status=1; \
	$(MAKE) view-accuracy HANDOFF=$(1) VIEW_ACCURACY_OUT=$(8) VIEW_ACCURACY_LEVELS="$(9)" || status=1; \
	exit $$status
endef

handoff-1.1: top-abstract
	$(call handoff_release,$(HANDOFF),$(TILE_RESULTS),$(TILE_HANDOFF_VIEWS),$(SIGNOFF_OUT)/sss_tile,$(TOP_RESULTS),$(TOP_REPORTS),$(SIGNOFF_OUT)/sss_top,$(BUILD)/view_accuracy,sss_tile sss_top)

# Release 1.2: the tile's views as release 1.1's, the top's from the ECO's database, its SPEF from
# the ECO's sign-off run and its chain file from the ECO stage. View accuracy is judged on the top
# alone, since the tile's files are release 1.1's.
handoff-1.2: eco1-abstract
	$(call handoff_release,$(HANDOFF_ECO1),$(TILE_RESULTS),$(TILE_HANDOFF_VIEWS),$(SIGNOFF_OUT)/sss_tile,$(ECO1_RESULTS),$(ECO1_REPORTS),$(SIGNOFF_OUT)/sss_top_eco1,$(BUILD)/view_accuracy-1.2,sss_top)

# Release 1.3: both levels after ECO 2, every view written and judged with the kit's 0.1.4
# Liberty. ECO 2's tile views are hand-off views already, since ECO 2's top is built and signed off
# with them. ECO 2 changes no scan chain, so the chain files are those of releases 1.1 and 1.2.
HANDOFF_ECO2 := $(BUILD)/handoff-1.3
.PHONY: handoff-1.3 eco2-top-abstract
eco2-top-abstract: export SSS_CELL_LIBERTY = kit
eco2-top-abstract:
	$(call top_views,$(ECO2_TOP_RESULTS),$(ECO2_TILE_RESULTS))

handoff-1.3: export SSS_CELL_LIBERTY = kit
handoff-1.3: eco2-top-abstract
	$(call handoff_release,$(HANDOFF_ECO2),$(ECO2_TILE_RESULTS),$(ECO2_TILE_RESULTS),$(SIGNOFF_OUT)/sss_tile_eco2,$(ECO2_TOP_RESULTS),$(ECO1_REPORTS),$(SIGNOFF_OUT)/sss_top_eco2,$(BUILD)/view_accuracy-1.3,sss_tile sss_top)

# HAND-OFF READ-BACK
# Every view of both levels is read once by the tool that consumes it: LEF and Liberty in
# OpenROAD, netlist, SDC and SPEF in OpenSTA (func with the slow SPEF, shift with the fast one),
# GDS in KLayout. One log per tool and level, and the target fails if any read fails.
HANDOFF_LOGS = $(HANDOFF)/logs
PYTHON_EXE ?= python3
READ_VIEWS = openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/scripts/read_views.tcl
READ_SDC = sta -no_init -exit -threads $(NUM_CORES) $(CURDIR)/scripts/read_sdc.tcl
READ_GDS = $(PYTHON_EXE) $(CURDIR)/scripts/read_gds.py

.PHONY: handoff-check handoff-check-fails
handoff-check:
	mkdir -p $(HANDOFF_LOGS)
	status=0; \
	for level in sss_tile sss_top; do \
	  export HANDOFF_LEVEL=$$level HANDOFF_VIEWS=$(HANDOFF)/$$level HANDOFF_TILE_VIEWS=$(HANDOFF)/sss_tile; \
	  $(READ_VIEWS) > $(HANDOFF_LOGS)/openroad_$$level.log 2>&1 || status=1; \
	  HANDOFF_MODE=func HANDOFF_CORNER=slow $(READ_SDC) > $(HANDOFF_LOGS)/sta_$$level.log 2>&1 || status=1; \
	  HANDOFF_MODE=shift HANDOFF_CORNER=fast $(READ_SDC) >> $(HANDOFF_LOGS)/sta_$$level.log 2>&1 || status=1; \
	  $(READ_GDS) > $(HANDOFF_LOGS)/klayout_$$level.log 2>&1 || status=1; \
	done; \
	grep -h "^FAIL\|^read_[a-z]*: " $(HANDOFF_LOGS)/openroad_*.log $(HANDOFF_LOGS)/sta_*.log $(HANDOFF_LOGS)/klayout_*.log; \
	exit $$status

# Each script once more on a broken copy of the tile's views, where it must fail: a LEF pin
# removed, an SDC that names a port the netlist does not have, and the tile's GDS in place of
# the top's.
HANDOFF_BAD = $(HANDOFF_LOGS)/bad
handoff-check-fails:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/sss_tile $(HANDOFF_BAD)/sss_top
	ln -s $(HANDOFF)/sss_tile/* $(HANDOFF_BAD)/sss_tile/
	rm $(HANDOFF_BAD)/sss_tile/sss_tile.lef $(HANDOFF_BAD)/sss_tile/sss_tile_func.sdc
	sed '/^  PIN east_in\[0\]$$/,/^  END east_in\[0\]$$/d' $(HANDOFF)/sss_tile/sss_tile.lef > $(HANDOFF_BAD)/sss_tile/sss_tile.lef
	sed 's/get_ports {rst_n}/get_ports {reset_n}/' $(HANDOFF)/sss_tile/sss_tile_func.sdc > $(HANDOFF_BAD)/sss_tile/sss_tile_func.sdc
	ln -s $(HANDOFF)/sss_tile/sss_tile.gds $(HANDOFF_BAD)/sss_top/sss_top.gds
	ln -s $(HANDOFF)/sss_top/sss_top.lef $(HANDOFF_BAD)/sss_top/sss_top.lef
	! HANDOFF_LEVEL=sss_tile HANDOFF_VIEWS=$(HANDOFF_BAD)/sss_tile $(READ_VIEWS) > $(HANDOFF_BAD)/openroad_pin.log 2>&1
	grep -q "^FAIL lib_pins_slow" $(HANDOFF_BAD)/openroad_pin.log
	! HANDOFF_LEVEL=sss_tile HANDOFF_VIEWS=$(HANDOFF_BAD)/sss_tile HANDOFF_MODE=func HANDOFF_CORNER=slow \
	  $(READ_SDC) > $(HANDOFF_BAD)/sta_port.log 2>&1
	grep -q "^FAIL sdc_objects" $(HANDOFF_BAD)/sta_port.log
	! HANDOFF_LEVEL=sss_top HANDOFF_VIEWS=$(HANDOFF_BAD)/sss_top $(READ_GDS) > $(HANDOFF_BAD)/klayout_top.log 2>&1
	grep -q "^FAIL top_cell" $(HANDOFF_BAD)/klayout_top.log
	@echo "read_views.tcl, read_sdc.tcl and read_gds.py reject the broken views, as they must"

# VIEW ACCURACY
# Each level's slow and fast Liberty views against its hand-off netlist and SPEF, port by port,
# both timed with the SDC's 5% derates, the view as an instance that a parent derates. No arc may
# be optimistic, and clock-to-output arcs must agree within 10 ps. The failing cases pass the
# slow view off as the fast one, with one hold arc made optimistic, and then leave out a SPEF.
VIEW_ACCURACY = python3 $(CURDIR)/scripts/view_accuracy.py
VIEW_ACCURACY_BAD = $(BUILD)/view_accuracy_bad

.PHONY: view-accuracy view-accuracy-fails
VIEW_ACCURACY_OUT ?= $(BUILD)/view_accuracy
VIEW_ACCURACY_LEVELS ?= sss_tile sss_top
view-accuracy:
	ACCURACY_HANDOFF=$(HANDOFF) ACCURACY_OUT_DIR=$(VIEW_ACCURACY_OUT) ACCURACY_LEVELS="$(VIEW_ACCURACY_LEVELS)" \
	  $(VIEW_ACCURACY)

view-accuracy-fails:
	rm -rf $(VIEW_ACCURACY_BAD)
	mkdir -p $(VIEW_ACCURACY_BAD)/handoff/sss_tile
	ln -s $(HANDOFF)/sss_tile/* $(VIEW_ACCURACY_BAD)/handoff/sss_tile/
	rm $(VIEW_ACCURACY_BAD)/handoff/sss_tile/sss_tile_fast.lib $(VIEW_ACCURACY_BAD)/handoff/sss_tile/sss_tile_slow.lib
	cp $(HANDOFF)/sss_tile/sss_tile_slow.lib $(VIEW_ACCURACY_BAD)/handoff/sss_tile/sss_tile_fast.lib
	sed '/pin("lane_data\[16\]")/,/timing_type : setup_rising/ s/values("[-0-9.]*")/values("-5.00000")/' \
	  $(HANDOFF)/sss_tile/sss_tile_slow.lib > $(VIEW_ACCURACY_BAD)/handoff/sss_tile/sss_tile_slow.lib
	! ACCURACY_HANDOFF=$(VIEW_ACCURACY_BAD)/handoff ACCURACY_OUT_DIR=$(VIEW_ACCURACY_BAD) ACCURACY_LEVELS=sss_tile \
	  $(VIEW_ACCURACY) > $(VIEW_ACCURACY_BAD)/bad.log 2>&1
	grep -q "^FAIL sss_tile fast: .* output_m" $(VIEW_ACCURACY_BAD)/bad.log
	grep -q "^FAIL sss_tile slow: lane_data\[16\] hold rise optimistic" $(VIEW_ACCURACY_BAD)/bad.log
	rm $(VIEW_ACCURACY_BAD)/handoff/sss_tile/sss_tile_fast.spef
	! ACCURACY_HANDOFF=$(VIEW_ACCURACY_BAD)/handoff ACCURACY_OUT_DIR=$(VIEW_ACCURACY_BAD) ACCURACY_LEVELS=sss_tile \
	  $(VIEW_ACCURACY) > $(VIEW_ACCURACY_BAD)/missing.log 2>&1
	grep -q "^FAIL sss_tile fast: netlist: missing .*sss_tile_fast.spef" $(VIEW_ACCURACY_BAD)/missing.log
	@echo "view_accuracy.py rejects a slow view given as the fast one, an optimistic hold arc and a missing SPEF, as it must"

# PROJECT CHECKS
# Checks that the sign-off command does not make (doc/checks.rst, doc/scan.rst).
.PHONY: xcheck window-share scan-shift
xcheck:
	scripts/xcheck/run.sh

window-share:
	WINDOW_SHARE_DESIGN=$(TILE_RESULTS)/6_final.odb openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/window_share.tcl

scan-shift:
	scripts/scan_shift/run.sh tile $(TILE_RESULTS)/6_final.v
	scripts/scan_shift/run.sh top $(TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v

# Insertion delay and skew of the tile's tree (doc/checks.rst). The top's is make top-clock.
.PHONY: tile-clock flat-timing
tile-clock:
	mkdir -p $(BUILD)/checks
	set -o pipefail; CLOCK_REPORT_DB=$(TILE_RESULTS)/6_final.odb CLOCK_REPORT_SPEF=$(TILE_RESULTS)/6_final.spef \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl | tee $(BUILD)/checks/tile_clock.log

flat-timing:
	sta -no_init -exit -threads $(NUM_CORES) scripts/flat_timing.tcl
