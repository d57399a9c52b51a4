TOP_PROJECT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK = $(TOP_PROJECT)/build/flow_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/sss_top/base
TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_PROJECT)/flow/sss_top/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=4

.PHONY: top-synth top-floorplan top-global-place top-place top-clean

top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-global-place:
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

top-place:
	$(TOP_FLOW) place place_repair_timing

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
