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
	@echo "top:      top-synth top-floorplan top-global-place top-detail-place top-place top-cts top-global-route top-route"
	@echo "          top-final top-timing top-picture top-abstract top-clean"
	@echo "sign-off: signoff build-all signoff-tile signoff-top checks (xcheck window-share scan-shift"
	@echo "          tile-clock top-clock flat-timing) flat-timing-fails"
	@echo "hand-off: handoff handoff-check handoff-check-fails view-accuracy view-accuracy-fails"
	@echo "          lef-pins lef-pins-fails wire-order-fails"
	@echo "power:    power-report (power-strips power-breakdown) power-breakdown-fails"
	@echo "ci:       ci bench early check-floorplan check-floorplan-fails"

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

# The extractor's tree rebuild (orderWires) splits a few routed nets for some orders of the
# router's paths; flow/common/wire_order.py writes those nets' paths in another order, shapes
# unchanged, before the final stage extracts them.
WIRE_ORDER = openroad -python -no_splash -exit $(CURDIR)/flow/common/wire_order.py

tile-final: tile-route
	$(WIRE_ORDER) $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.odb $(TILE_REPORTS)/5_4_wire_order.txt
	@cat $(TILE_REPORTS)/5_4_wire_order.txt
	$(TILE) finish
	$(CLEAR_GDS_DATES) $(TILE_RESULTS)/6_final.gds

tile-timing:
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(TILE_STAGE) \
	  SSS_STAGE=$(TILE_STAGE)

tile-picture:
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_$(TILE_STAGE) \
	  SSS_STAGE=$(TILE_STAGE)

# One corner a session, so that the fast view keeps the fast clock-to-output, and no driver on
# clk. The views land in the results folder (sss_tile.lef, sss_tile_CORNER.lib, sss_tile.v and
# sss_tile.pg.v), where the top's flow, its sign-off and the hand-off read them. CI takes them
# from the global placement instead, with ideal clocks and placement parasitics.
TILE_ABSTRACT_SOURCE ?= 6_final
WRITE_VIEWS = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/scripts/write_views.tcl
tile-abstract:
	for corner in fast typ slow; do \
	  VIEWS_LEVEL=sss_tile VIEWS_CORNER=$$corner VIEWS_DB=$(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb \
	  VIEWS_SPEF=$(if $(filter 6_final,$(TILE_ABSTRACT_SOURCE)),$(TILE_RESULTS)/6_final.spef) \
	  VIEWS_OUT=$(TILE_RESULTS) VIEWS_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) $(WRITE_VIEWS) || exit 1; \
	done
	ls -l $(TILE_RESULTS)/sss_tile.lef $(TILE_RESULTS)/sss_tile_fast.lib $(TILE_RESULTS)/sss_tile_typ.lib \
	  $(TILE_RESULTS)/sss_tile_slow.lib $(TILE_RESULTS)/sss_tile.v $(TILE_RESULTS)/sss_tile.pg.v

clean-tile:
	$(TILE) clean_all

# SSS_TOP
-include flow/sss_top/top.mk
TOP_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v

# The top's views, written like the tile's into its results folder.
.PHONY: top-abstract
top-abstract:
	for corner in fast typ slow; do \
	  VIEWS_LEVEL=sss_top VIEWS_CORNER=$$corner VIEWS_DB=$(TOP_RESULTS)/6_final.odb VIEWS_SPEF=$(TOP_RESULTS)/6_final.spef \
	  VIEWS_TILE=$(TILE_RESULTS) VIEWS_OUT=$(TOP_RESULTS) VIEWS_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(WRITE_VIEWS) || exit 1; \
	done

# CHECKS
# Both placed levels against their floorplan targets, and floorplans that must fail them.
FLOORPLAN_CHECK = openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-fails
check-floorplan:
	status=0; \
	SSS_LEVEL=sss_tile SSS_ODB=$(TILE_RESULTS)/3_3_place_gp.odb $(FLOORPLAN_CHECK) || status=1; \
	SSS_LEVEL=sss_top SSS_ODB=$(TOP_RESULTS)/3_place.odb $(FLOORPLAN_CHECK) || status=1; \
	exit $$status

# A level with the spare group nearest its core centre removed and its chain closed around the
# flop, so that the spare items alone fail.
# $(call no_spare_group,LEVEL,DATABASE)
define no_spare_group
	SSS_ODB=$(2) openroad -no_init -no_splash -threads $(NUM_CORES) -exit tests/cases/floorplan_no_spare_group.tcl \
	  > $(BUILD)/flow/floorplan_no_spare_group_$(1).log 2>&1
	! SSS_LEVEL=$(1) SSS_ODB=$(BUILD)/flow/floorplan_no_spare_group_$(1).odb $(FLOORPLAN_CHECK) \
	  > $(BUILD)/flow/floorplan_no_spare_check_$(1).log 2>&1
	grep -q "^FAIL spare_groups" $(BUILD)/flow/floorplan_no_spare_check_$(1).log
	grep -q "^FAIL spare_distance" $(BUILD)/flow/floorplan_no_spare_check_$(1).log
	! grep "^FAIL" $(BUILD)/flow/floorplan_no_spare_check_$(1).log | grep -qv "^FAIL spare_\(groups\|distance\)"
endef

check-floorplan-fails:
	mkdir -p $(BUILD)/flow
	SSS_ODB=$(TILE_RESULTS)/3_3_place_gp.odb openroad -no_init -no_splash -threads $(NUM_CORES) -exit tests/cases/floorplan_bad_pins.tcl \
	  > $(BUILD)/flow/floorplan_bad_pins.log 2>&1
	! SSS_LEVEL=sss_tile SSS_ODB=$(BUILD)/flow/floorplan_bad_pins.odb $(FLOORPLAN_CHECK) \
	  > $(BUILD)/flow/floorplan_bad_check.log 2>&1
	grep -q "FAIL pin_side" $(BUILD)/flow/floorplan_bad_check.log
	$(call no_spare_group,sss_tile,$(TILE_RESULTS)/3_3_place_gp.odb)
	$(call no_spare_group,sss_top,$(TOP_RESULTS)/3_place.odb)
	@echo "check_floorplan.tcl rejects the bad pin placement and a missing spare group, as it must"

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

# CI
# The top is synthesized against views of the tile's global placement, and placed itself for the
# floorplan check. Its check reads the detailed placement, since global placement leaves some
# cells over the tiles and SRAMs. CI builds in folders of its own, so that its placement-stage views
# never replace those of the routed tile.
CI_WORK := $(BUILD)/ci
CI_VARS = ORFS_WORK=$(CI_WORK)/orfs TOP_WORK=$(CI_WORK)/top \
  SSS_TILE_VIEWS=$(CI_WORK)/orfs/results/ihp-sg13g2/sss_tile/base

.PHONY: ci ci-flow
ci: bench
	$(MAKE) ci-flow $(CI_VARS)

ci-flow: tile-global-place
	$(MAKE) tile-abstract TILE_ABSTRACT_SOURCE=3_3_place_gp
	$(MAKE) top-synth
	$(MAKE) early
	$(MAKE) top-detail-place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails

# CLEAN BUILD AND SIGN-OFF
# make signoff rebuilds both levels from the checkout to GDS, writes the tile's views, and then
# runs the stages below side by side as their inputs become ready: the top's flow, the sign-off
# command on each level, the project's own checks, and last the hand-off. It takes hours and runs
# outside CI. A failed check never stops a later stage: it is noted in build/failed, and the
# target fails at the end if any did.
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
# in parallel.
SIGNOFF_STAGES := stage-signoff-tile stage-signoff-top stage-checks stage-power
.PHONY: signoff-stages $(SIGNOFF_STAGES) stage-top-final
signoff-stages: $(SIGNOFF_STAGES)

define check_stage
	mkdir -p $(FAILED)
	$(MAKE) $(1) || touch $(FAILED)/$(1)
endef

stage-top-final:
	$(MAKE) top-final

stage-signoff-tile:
	$(call check_stage,signoff-tile)

# The top's LVS takes the tile's GDS as clean, so the top's sign-off runs only once the tile's own
# has passed. Otherwise it is noted as failed without a run.
stage-signoff-top: stage-top-final stage-signoff-tile
	mkdir -p $(FAILED)
	if [ -e $(FAILED)/signoff-tile ]; then \
	  echo "signoff-top: not run, since the tile's sign-off failed"; touch $(FAILED)/signoff-top; \
	else \
	  $(MAKE) signoff-top || touch $(FAILED)/signoff-top; \
	fi

# The flat timing reads the netlists and SPEF files of both sign-off runs.
stage-checks: stage-signoff-tile stage-signoff-top
	$(call check_stage,checks)

stage-power: stage-signoff-tile stage-signoff-top
	$(call check_stage,power-report)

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
# GDS, abstract LEF with antenna areas, Liberty, netlists with and without supply pins, SPEF (one
# file a corner, from the sign-off run), SDC (func and shift, budgets resolved), the scan chains
# and the spare cells of each level, gathered in build/handoff, read back once and judged by view
# accuracy. It needs both routed levels, the tile's views and both sign-off runs.
HANDOFF := $(BUILD)/handoff
WRITE_SDC = openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/write_sdc.tcl
SPARE_LIST = openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/scripts/spare_list.tcl
SRAM_SLOW_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# An ECO's top marks its used spare cells by the ECO's mapping table (HANDOFF_SPARES_USED).
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/sss_top
HANDOFF_SPARES_USED ?=
spares_used = $(if $(and $(filter sss_top,$(1)),$(HANDOFF_SPARES_USED)),SPARE_LIST_USED=$(HANDOFF_SPARES_USED))

.PHONY: handoff
# $(call handoff_level,LEVEL,RESULTS,REPORTS,LIBRARIES FOR THE SDC,SIGN-OFF FOLDER)
define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(3)/scan_chains.txt $(HANDOFF)/$(1)/$(1)_scan_chains.txt
	SPARE_LIST_DB=$(2)/6_final.odb SPARE_LIST_OUT=$(HANDOFF)/$(1)/$(1)_spares.txt $(call spares_used,$(1)) $(SPARE_LIST)
	cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typ.lib $(2)/$(1)_fast.lib $(2)/$(1).v $(2)/$(1).pg.v $(HANDOFF)/$(1)/
	cp $(5)/parasitics/slow_1p08V_125C.spef $(HANDOFF)/$(1)/$(1)_slow.spef
	cp $(5)/parasitics/typ_1p20V_25C.spef $(HANDOFF)/$(1)/$(1)_typ.spef
	cp $(5)/parasitics/fast_1p32V_m40C.spef $(HANDOFF)/$(1)/$(1)_fast.spef
	for mode in func shift; do \
	  HANDOFF_MODE=$$mode HANDOFF_DB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef \
	  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc HANDOFF_LIBS="$(4)" \
	  $(WRITE_SDC) || exit 1; \
	done
endef

handoff: top-abstract
	rm -rf $(HANDOFF)
	$(call handoff_level,sss_tile,$(TILE_RESULTS),$(TILE_REPORTS),,$(SIGNOFF_OUT)/sss_tile)
	$(call handoff_level,sss_top,$(TOP_RESULTS),$(TOP_REPORTS),$(TILE_RESULTS)/sss_tile_slow.lib $(SRAM_SLOW_LIB),$(HANDOFF_TOP_SIGNOFF))
	ls -l $(HANDOFF)/sss_tile $(HANDOFF)/sss_top
	status=0; \
	$(MAKE) handoff-check || status=1; \
	$(MAKE) lef-pins || status=1; \
	$(MAKE) view-accuracy || status=1; \
	exit $$status

# HAND-OFF READ-BACK
# Every view of both levels is read once by the tool that consumes it: LEF and Liberty in
# OpenROAD, netlist, SDC and SPEF in OpenSTA (func with the slow and the typical SPEF, shift with
# the fast one), GDS in KLayout. The spare list is held to the hand-off netlist and to the final
# database. One log per tool and level, and the target fails if any read fails.
HANDOFF_LOGS = $(HANDOFF)/logs
PYTHON_EXE ?= python3
READ_VIEWS = openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/scripts/read_views.tcl
READ_SDC = sta -no_init -exit -threads $(NUM_CORES) $(CURDIR)/scripts/read_sdc.tcl
READ_GDS = $(PYTHON_EXE) $(CURDIR)/scripts/read_gds.py
# $(call read_spares,LEVEL,RESULTS,LIST)
read_spares = SPARE_LIST_DB=$(2)/6_final.odb SPARE_LIST_CHECK=$(3) SPARE_LIST_NETLIST=$(HANDOFF)/$(1)/$(1).v \
  $(call spares_used,$(1)) $(SPARE_LIST)

.PHONY: handoff-check handoff-check-fails
handoff-check:
	mkdir -p $(HANDOFF_LOGS)
	status=0; \
	for level in sss_tile sss_top; do \
	  export HANDOFF_LEVEL=$$level HANDOFF_VIEWS=$(HANDOFF)/$$level HANDOFF_TILE_VIEWS=$(HANDOFF)/sss_tile; \
	  $(READ_VIEWS) > $(HANDOFF_LOGS)/openroad_$$level.log 2>&1 || status=1; \
	  HANDOFF_MODE=func HANDOFF_CORNER=slow $(READ_SDC) > $(HANDOFF_LOGS)/sta_$$level.log 2>&1 || status=1; \
	  HANDOFF_MODE=func HANDOFF_CORNER=typ $(READ_SDC) >> $(HANDOFF_LOGS)/sta_$$level.log 2>&1 || status=1; \
	  HANDOFF_MODE=shift HANDOFF_CORNER=fast $(READ_SDC) >> $(HANDOFF_LOGS)/sta_$$level.log 2>&1 || status=1; \
	  $(READ_GDS) > $(HANDOFF_LOGS)/klayout_$$level.log 2>&1 || status=1; \
	done; \
	$(call read_spares,sss_tile,$(TILE_RESULTS),$(HANDOFF)/sss_tile/sss_tile_spares.txt) \
	  > $(HANDOFF_LOGS)/spares_sss_tile.log 2>&1 || status=1; \
	$(call read_spares,sss_top,$(TOP_RESULTS),$(HANDOFF)/sss_top/sss_top_spares.txt) \
	  > $(HANDOFF_LOGS)/spares_sss_top.log 2>&1 || status=1; \
	grep -h "^FAIL\|^read_[a-z]*: \|^spare_list: " $(HANDOFF_LOGS)/openroad_*.log $(HANDOFF_LOGS)/sta_*.log \
	  $(HANDOFF_LOGS)/klayout_*.log $(HANDOFF_LOGS)/spares_*.log; \
	exit $$status

# Each script once more on a broken copy of the tile's views, where it must fail: a LEF pin
# removed, an SDC that names a port the netlist does not have, the tile's GDS in place of the
# top's, and spare lists with a line removed or a master changed.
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
	sed '2d' $(HANDOFF)/sss_tile/sss_tile_spares.txt > $(HANDOFF_BAD)/spares_line.txt
	! $(call read_spares,sss_tile,$(TILE_RESULTS),$(HANDOFF_BAD)/spares_line.txt) > $(HANDOFF_BAD)/spares_line.log 2>&1
	grep -q "^FAIL group_cells" $(HANDOFF_BAD)/spares_line.log
	sed '0,/ sg13g2_mux2_1 /s// sg13g2_mux2_2 /' $(HANDOFF)/sss_tile/sss_tile_spares.txt > $(HANDOFF_BAD)/spares_master.txt
	grep -q " sg13g2_mux2_2 " $(HANDOFF_BAD)/spares_master.txt
	! $(call read_spares,sss_tile,$(TILE_RESULTS),$(HANDOFF_BAD)/spares_master.txt) > $(HANDOFF_BAD)/spares_master.log 2>&1
	grep -q "^FAIL netlist_cells" $(HANDOFF_BAD)/spares_master.log
	@echo "read_views.tcl, read_sdc.tcl, read_gds.py and spare_list.tcl reject the broken views, as they must"

# VIEW ACCURACY
# Each level's slow, typical and fast Liberty views against its hand-off netlist and SPEF, port by
# port, both timed with the SDC's 5% derates, the view as an instance that a parent derates. No
# arc may be optimistic, and clock-to-output arcs must agree within 10 ps. The failing cases pass
# the slow view off as the fast one and the fast view as the typical one, with one hold arc made
# optimistic, and then leave out a SPEF.
VIEW_ACCURACY = python3 $(CURDIR)/scripts/view_accuracy.py
VIEW_ACCURACY_BAD = $(BUILD)/view_accuracy_bad

.PHONY: view-accuracy view-accuracy-fails
VIEW_ACCURACY_OUT ?= $(BUILD)/view_accuracy
view-accuracy:
	ACCURACY_HANDOFF=$(HANDOFF) ACCURACY_OUT_DIR=$(VIEW_ACCURACY_OUT) ACCURACY_LEVELS="sss_tile sss_top" $(VIEW_ACCURACY)

view-accuracy-fails:
	rm -rf $(VIEW_ACCURACY_BAD)
	mkdir -p $(VIEW_ACCURACY_BAD)/handoff/sss_tile
	ln -s $(HANDOFF)/sss_tile/* $(VIEW_ACCURACY_BAD)/handoff/sss_tile/
	rm $(VIEW_ACCURACY_BAD)/handoff/sss_tile/sss_tile_fast.lib $(VIEW_ACCURACY_BAD)/handoff/sss_tile/sss_tile_typ.lib \
	  $(VIEW_ACCURACY_BAD)/handoff/sss_tile/sss_tile_slow.lib
	cp $(HANDOFF)/sss_tile/sss_tile_slow.lib $(VIEW_ACCURACY_BAD)/handoff/sss_tile/sss_tile_fast.lib
	cp $(HANDOFF)/sss_tile/sss_tile_fast.lib $(VIEW_ACCURACY_BAD)/handoff/sss_tile/sss_tile_typ.lib
	sed '/pin("lane_data\[16\]")/,/timing_type : setup_rising/ s/values("[-0-9.]*")/values("-5.00000")/' \
	  $(HANDOFF)/sss_tile/sss_tile_slow.lib > $(VIEW_ACCURACY_BAD)/handoff/sss_tile/sss_tile_slow.lib
	! ACCURACY_HANDOFF=$(VIEW_ACCURACY_BAD)/handoff ACCURACY_OUT_DIR=$(VIEW_ACCURACY_BAD) ACCURACY_LEVELS=sss_tile \
	  $(VIEW_ACCURACY) > $(VIEW_ACCURACY_BAD)/bad.log 2>&1
	grep -q "^FAIL sss_tile fast: .* output_m" $(VIEW_ACCURACY_BAD)/bad.log
	grep -q "^FAIL sss_tile typ: .* output_m" $(VIEW_ACCURACY_BAD)/bad.log
	grep -q "^FAIL sss_tile slow: lane_data\[16\] hold rise optimistic" $(VIEW_ACCURACY_BAD)/bad.log
	rm $(VIEW_ACCURACY_BAD)/handoff/sss_tile/sss_tile_fast.spef
	! ACCURACY_HANDOFF=$(VIEW_ACCURACY_BAD)/handoff ACCURACY_OUT_DIR=$(VIEW_ACCURACY_BAD) ACCURACY_LEVELS=sss_tile \
	  $(VIEW_ACCURACY) > $(VIEW_ACCURACY_BAD)/missing.log 2>&1
	grep -q "^FAIL sss_tile fast: netlist: missing .*sss_tile_fast.spef" $(VIEW_ACCURACY_BAD)/missing.log
	@echo "view_accuracy.py rejects a slow view given as the fast one, a fast view given as the typical one, an optimistic hold arc and a missing SPEF, as it must"

# RELEASE 2.2 PINS
# The chip takes release 3.0 in place of release 2.2 with no change, so the hand-off LEF of both
# levels must keep release 2.2's SIZE and every pin's name, direction, use, layer and rectangle,
# supply pins included (the specification, section "Power recovery (release 3.0)"). The two lists
# were written by lef_pins.py list from the LEF files of release 2.2's hand-off in run clean_16.
LEF_PINS = python3 $(CURDIR)/scripts/lef_pins.py
LEF_PINS_BAD = $(BUILD)/lef_pins_bad

.PHONY: lef-pins lef-pins-fails
lef-pins:
	status=0; \
	for level in sss_tile sss_top; do \
	  $(LEF_PINS) check $(HANDOFF)/$$level/$$level.lef flow/$$level/release_2_2_pins.txt || status=1; \
	done; \
	exit $$status

# A copy of the tile's LEF with east_in[0] one Metal3 track (0.42 um) higher on the east edge, and
# one with the tile a row (3.78 um) taller.
lef-pins-fails:
	rm -rf $(LEF_PINS_BAD)
	mkdir -p $(LEF_PINS_BAD)
	awk '/^  PIN east_in\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.42); $$5 = sprintf("%.3f", $$5 + 0.42) } \
	  /^  END east_in\[0\]$$/ { pin = 0 } { print }' $(HANDOFF)/sss_tile/sss_tile.lef > $(LEF_PINS_BAD)/moved_pin.lef
	! $(LEF_PINS) check $(LEF_PINS_BAD)/moved_pin.lef flow/sss_tile/release_2_2_pins.txt > $(LEF_PINS_BAD)/moved_pin.log 2>&1
	grep -q "^FAIL moved_shape east_in\[0\] Metal3 " $(LEF_PINS_BAD)/moved_pin.log
	awk '$$1 == "SIZE" { $$4 = sprintf("%.3f", $$4 + 3.78) } { print }' $(HANDOFF)/sss_tile/sss_tile.lef > $(LEF_PINS_BAD)/size.lef
	! $(LEF_PINS) check $(LEF_PINS_BAD)/size.lef flow/sss_tile/release_2_2_pins.txt > $(LEF_PINS_BAD)/size.log 2>&1
	grep -q "^FAIL size_changed " $(LEF_PINS_BAD)/size.log
	@echo "lef_pins.py rejects a signal pin moved by one track and a changed SIZE, as it must"

# WIRE ORDER
# The repair of flow/common/wire_order.py on the routed tile with a floating Metal2 piece added to
# one net (tests/cases/wire_order_open.py): no order joins a true open, so the step must fail and
# name the net.
WIRE_ORDER_BAD := $(BUILD)/checks/wire_order_bad

.PHONY: wire-order-fails
wire-order-fails:
	rm -rf $(WIRE_ORDER_BAD)
	mkdir -p $(WIRE_ORDER_BAD)
	openroad -python -no_splash -exit tests/cases/wire_order_open.py $(TILE_RESULTS)/5_route.odb \
	  $(WIRE_ORDER_BAD)/open.odb > $(WIRE_ORDER_BAD)/open_case.log 2>&1
	net=$$(awk '/floating Metal2 piece added to/ { print $$NF }' $(WIRE_ORDER_BAD)/open_case.log); \
	  test -n "$$net" && \
	  ! $(WIRE_ORDER) $(WIRE_ORDER_BAD)/open.odb $(WIRE_ORDER_BAD)/repaired.odb $(WIRE_ORDER_BAD)/report.txt \
	    > $(WIRE_ORDER_BAD)/wire_order.log 2>&1 && \
	  grep -q "^FAIL still split after [0-9]* orders: .*$$net" $(WIRE_ORDER_BAD)/report.txt
	@echo "wire_order.py fails on a net with a true open, as it must"

# POWER
# Sign-off's power check of the tile once for each strip, and of the top with every tile at the
# highest strip's figure (build/power_strips/strips.txt), then each level's breakdown by unit, by
# kind of cell, by clock gate and by register group (build/power). Both need the sign-off runs.
POWER_OUT := $(BUILD)/power
POWER_BREAKDOWN = python3 $(CURDIR)/scripts/power_breakdown.py

.PHONY: power-report power-strips power-breakdown power-breakdown-fails
power-report:
	status=0; \
	$(MAKE) power-strips || status=1; \
	$(MAKE) power-breakdown || status=1; \
	exit $$status

power-strips:
	rm -rf $(BUILD)/power_strips
	scripts/power_strips.sh . $(patsubst $(CURDIR)/%,%,$(BUILD))/power_strips 2

power-breakdown:
	mkdir -p $(POWER_OUT)
	status=0; \
	for level in sss_tile sss_top; do \
	  $(POWER_BREAKDOWN) $(SIGNOFF_OUT)/$$level --label $$level --out $(POWER_OUT)/$$level.rst || status=1; \
	done; \
	exit $$status

# The breakdown on copies of the tile's sign-off folder with a cut activity file, no clock
# activity, a broken instance line and no netlist, where it must stop.
power-breakdown-fails:
	sh tests/cases/power_breakdown_bad.sh $(SIGNOFF_OUT)/sss_tile

# PROJECT CHECKS
# Checks that the sign-off command does not make (CSARDAS-SSS project checks; Scan).
.PHONY: xcheck window-share scan-shift
xcheck:
	scripts/xcheck/run.sh

window-share:
	WINDOW_SHARE_DESIGN=$(TILE_RESULTS)/6_final.odb openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/window_share.tcl

scan-shift:
	scripts/scan_shift/run.sh tile $(TILE_RESULTS)/6_final.v
	scripts/scan_shift/run.sh top $(TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v

# Insertion delay and skew of the tile's tree (CSARDAS-SSS project checks, section Clock budgets).
# The top's is make top-clock.
.PHONY: tile-clock flat-timing
tile-clock:
	mkdir -p $(BUILD)/checks
	set -o pipefail; CLOCK_REPORT_DB=$(TILE_RESULTS)/6_final.odb CLOCK_REPORT_SPEF=$(TILE_RESULTS)/6_final.spef \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl | tee $(BUILD)/checks/tile_clock.log

flat-timing:
	sta -no_init -exit -threads $(NUM_CORES) scripts/flat_timing.tcl

# Flat timing fails on a tile count that the netlists do not have, and on a copy of the tile's
# SDC with budgets that the tiles' inputs cannot meet (none earlier than the mean clock arrival
# of the tile's registers, none later than 1.0 ns after it).
FLAT_TIMING_BAD := $(BUILD)/checks/flat_timing_fails
.PHONY: flat-timing-fails
flat-timing-fails:
	rm -rf $(FLAT_TIMING_BAD)
	mkdir -p $(FLAT_TIMING_BAD)
	! FLAT_TILE_COUNT=3 FLAT_MODES=func FLAT_WORK=$(FLAT_TIMING_BAD)/count \
	  sta -no_init -exit -threads $(NUM_CORES) scripts/flat_timing.tcl > $(FLAT_TIMING_BAD)/count.log 2>&1
	grep -q "found 4 sss_tile instances, expected 3" $(FLAT_TIMING_BAD)/count.log
	sed -e 's/^\( *\)set input_min .*/\1set input_min 0.0/' -e 's/^\( *\)set input_max .*/\1set input_max 1.0/' \
	  constraints/sss_tile.sdc > $(FLAT_TIMING_BAD)/sss_tile.sdc
	grep -q "^set input_min 0.0" $(FLAT_TIMING_BAD)/sss_tile.sdc
	grep -q "^ *set input_max 1.0" $(FLAT_TIMING_BAD)/sss_tile.sdc
	! FLAT_TILE_SDC=$(FLAT_TIMING_BAD)/sss_tile.sdc FLAT_MODES=func FLAT_WORK=$(FLAT_TIMING_BAD)/budget \
	  sta -no_init -exit -threads $(NUM_CORES) scripts/flat_timing.tcl > $(FLAT_TIMING_BAD)/budget.log 2>&1
	grep -Eq "^func +slow +[0-9]+ pins timed, [0-9]+ held constant, [1-9][0-9]* beyond the budget" $(FLAT_TIMING_BAD)/budget.log
	grep -Eq "^func +fast +[0-9]+ pins timed, [0-9]+ held constant, [1-9][0-9]* beyond the budget" $(FLAT_TIMING_BAD)/budget.log
	@echo "flat_timing.tcl rejects a wrong tile count and tile inputs beyond a tighter budget, as it must"

