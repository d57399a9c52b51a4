TOP_PROJECT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK ?= $(TOP_PROJECT)/build/flow_top
TOP_CORES ?= 8
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/sss_top/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/sss_top/base
TOP_FLOW = $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_PROJECT)/flow/sss_top/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES)

.PHONY: top-synth top-floorplan top-global-place top-detail-place top-place top-cts top-global-route top-route top-final
.PHONY: top-clock top-timing top-picture top-clean

top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-global-place:
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

top-detail-place:
	$(TOP_FLOW) $(TOP_RESULTS)/3_place.odb

top-place:
	$(TOP_FLOW) place place_repair_timing

top-cts:
	$(TOP_FLOW) cts

top-global-route:
	$(TOP_FLOW) $(TOP_RESULTS)/5_1_grt.odb

top-route:
	$(TOP_FLOW) route

top-final:
	$(TOP_FLOW) route
	openroad -python -no_splash -exit $(TOP_PROJECT)/flow/common/wire_order.py $(TOP_RESULTS)/5_route.odb \
	  $(TOP_RESULTS)/5_route.odb $(TOP_REPORTS)/5_4_wire_order.txt
	@cat $(TOP_REPORTS)/5_4_wire_order.txt
	$(TOP_FLOW) finish
	python3 $(TOP_PROJECT)/scripts/clear_gds_dates.py $(TOP_RESULTS)/6_final.gds

# Clock budgets of the built tree (CSARDAS-SSS project checks, section Clock budgets). The tile's
# insertion comes from the tile's own clock report (make tile-clock), and its views from the
# tile's results folder.
TOP_TILE_VIEWS ?= $(TILE_RESULTS)
TOP_TILE_INSERTION ?= $$(awk '/^tile_insertion_max_ns/ { print $$2 }' $(BUILD)/checks/tile_clock.log)
# The routed top is measured with its SPEF, the tree stage with placement parasitics.
TOP_CLOCK_STAGE ?= 6_final
top-clock:
	CLOCK_REPORT_DB=$(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb CLOCK_REPORT_TILE_INSERTION=$(TOP_TILE_INSERTION) \
	  CLOCK_REPORT_SPEF=$(if $(filter 6_final,$(TOP_CLOCK_STAGE)),$(TOP_RESULTS)/6_final.spef) \
	  CLOCK_REPORT_LIBS=$(TOP_TILE_VIEWS)/sss_tile_slow.lib \
	  openroad -no_init -no_splash -threads 4 -exit $(TOP_PROJECT)/scripts/clock_report.tcl

# Worst paths and the layout picture of a stage, as for the tile.
TOP_STAGE ?= 6_final
top-timing:
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(TOP_STAGE) \
	  SSS_STAGE=$(TOP_STAGE)

top-picture:
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_$(TOP_STAGE) \
	  SSS_STAGE=$(TOP_STAGE)

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
