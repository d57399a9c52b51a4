# ECO 3
# Release 2.2: a site count of 0 gives eight picks, and site_data[35] marks the records of a map
# whose site count was 0 or above 8. Release 2.1 stays in the checkout. The RTL patch and then the
# bench patch (model, testbench and cases) are applied to a copy in build/eco3/source, which is
# made again only when the sums of its inputs differ from those it was made from, so dates never
# rebuild it. Neither patch may apply with an offset or fuzz. ECO3_PATCHES=eco/eco3_rtl.patch
# leaves the bench patch out.
ECO3 := $(BUILD)/eco3
ECO3_SOURCE := $(ECO3)/source
ECO3_FOLDER := $(patsubst $(CURDIR)/%,%,$(ECO3_SOURCE))
ECO3_PATCHES ?= eco/eco3_rtl.patch eco/eco3_bench.patch
ECO3_COPIED := rtl model tb tests designs flow constraints

.PHONY: eco3-source eco3-copy eco3-xcheck
eco3-source:
	for patch in $(ECO3_PATCHES); do \
	  [ -f $$patch ] || { echo "eco3-source: $$patch is missing"; exit 1; }; \
	done
	mkdir -p $(ECO3)
	set -o pipefail; find $(ECO3_COPIED) $(ECO3_PATCHES) eco/relocate_design.py eco/eco3.mk -type f \
	  ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum > $(ECO3)/inputs.sha256
	cmp -s $(ECO3)/inputs.sha256 $(ECO3)/source.sha256 || $(MAKE) --no-print-directory eco3-copy

# The copy records the sums that it was made from in source.sha256, last.
eco3-copy:
	rm -rf $(ECO3_SOURCE) $(ECO3)/source.sha256
	mkdir -p $(ECO3_SOURCE)
	cp -r $(ECO3_COPIED) $(ECO3_SOURCE)/
	find $(ECO3_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	: > $(ECO3)/patch.log
	for patch in $(ECO3_PATCHES); do \
	  echo "$$patch" >> $(ECO3)/patch.log; \
	  patch -d $(ECO3_SOURCE) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch >> $(ECO3)/patch.log \
	    || { cat $(ECO3)/patch.log; exit 1; }; \
	done
	cat $(ECO3)/patch.log
	! grep "^Hunk .*\(offset\|fuzz\)\|^Reversed" $(ECO3)/patch.log
	python3 eco/relocate_design.py $(ECO3_SOURCE)/designs/sss_top.json $(ECO3_FOLDER) \
	  $(ECO3_SOURCE)/designs/sss_top_eco3.json
	cp $(ECO3)/inputs.sha256 $(ECO3)/source.sha256

# The four-state check on the patched RTL, in a work folder of its own.
eco3-xcheck: eco3-source
	XCHECK_WORK=$(ECO3)/xcheck scripts/xcheck/run.sh $(ECO3_SOURCE)/rtl

# The patched RTL is synthesized by the copy of the top's own flow configuration, so every
# synthesis setting is release 2.1's. Its netlist is what the ECO's equivalence check compares.
ECO3_CORES ?= $(TOP_CORES)
ECO3_RESULTS := $(ECO3)/results
ECO3_SYNTH_RESULTS := $(ECO3)/synth/results/ihp-sg13g2/sss_top/base
ECO3_SYNTH = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO3_SOURCE)/flow/sss_top/config.mk \
  WORK_HOME=$(ECO3)/synth NUM_CORES=$(ECO3_CORES) SSS_TILE_VIEWS=$(TILE_RESULTS)

.PHONY: eco3-synth
eco3-synth: eco3-source
	$(ECO3_SYNTH) synth
	mkdir -p $(ECO3_RESULTS)
	cp $(ECO3_SYNTH_RESULTS)/1_2_yosys.v $(ECO3_RESULTS)/1_2_yosys.v

# The bench, its coverage and mutants on the patched copy, as CI runs them for the top.
.PHONY: eco3-bench
eco3-bench: eco3-source
	$(SIGNOFF) signoff/sss_top_eco3.toml -D source=$(ECO3_FOLDER) -D eco=$(patsubst $(CURDIR)/%,%,$(ECO3_RESULTS)) \
	  --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci/sss_top_eco3

# METAL-ONLY ECO
# eco/eco3_physical.tcl maps the patch onto release 2.1's spare cells by eco/eco3_mapping.txt on
# the top's final database, and routes the touched nets on Metal2 and Metal3 while every other
# net keeps its wiring. It writes the 6_1_fill.odb of flow variant eco3, which the flow's report
# and GDS steps finish.
ECO3_MAPPING := $(CURDIR)/eco/eco3_mapping.txt
ECO3_FLOW_WORK := $(ECO3)/flow
ECO3_FLOW_RESULTS := $(ECO3_FLOW_WORK)/results/ihp-sg13g2/sss_top/eco3
ECO3_FLOW_REPORTS := $(ECO3_FLOW_WORK)/reports/ihp-sg13g2/sss_top/eco3
ECO3_FLOW = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/sss_top/config.mk \
  WORK_HOME=$(ECO3_FLOW_WORK) FLOW_VARIANT=eco3 NUM_CORES=$(ECO3_CORES) SSS_TILE_VIEWS=$(TILE_RESULTS)

.PHONY: eco3 eco3-picture
eco3:
	rm -rf $(ECO3_FLOW_WORK)
	$(ECO3_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco3_physical.tcl RUN_LOG_NAME_STEM=eco3_physical \
	  ECO3_START_DB=$(TOP_RESULTS)/6_final.odb ECO3_START_SDC=$(TOP_RESULTS)/6_final.sdc ECO3_MAPPING=$(ECO3_MAPPING)
	test -f $(ECO3_FLOW_RESULTS)/6_1_fill.odb
	$(ECO3_FLOW) do-6_report
	$(ECO3_FLOW) do-gds
	$(CLEAR_GDS_DATES) $(ECO3_FLOW_RESULTS)/6_final.gds
	cp $(ECO3_FLOW_RESULTS)/6_1_fill.sdc $(ECO3_FLOW_RESULTS)/6_final.sdc

eco3-picture:
	$(ECO3_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco3_picture.tcl RUN_LOG_NAME_STEM=eco3_picture ECO3_MAPPING=$(ECO3_MAPPING)
	ls -l $(ECO3_FLOW_REPORTS)/eco3_east.png $(ECO3_FLOW_REPORTS)/eco3_bay.png

# SIGN-OFF AND CHECKS OF THE ECO TOP
# The same checks as the release's top: scan shift through every chain with the used spare flops
# in them, the four-state check on the patched RTL, the clock report and flat timing with the tile.
.PHONY: signoff-eco3 eco3-checks
relative = $(patsubst $(CURDIR)/%,%,$(1))
signoff-eco3: eco3-source
	$(SIGNOFF) signoff/sss_top_eco3.toml -D tile=$(call relative,$(TILE_RESULTS)) -D release=$(call relative,$(TOP_RESULTS)) \
	  -D eco=$(call relative,$(ECO3_RESULTS)) -D source=$(ECO3_FOLDER) -D layout=$(call relative,$(ECO3_FLOW_RESULTS)) \
	  --out $(SIGNOFF_OUT)/sss_top_eco3 $(SIGNOFF_FLAGS)

ECO3_SIGNOFF := $(SIGNOFF_OUT)/sss_top_eco3
eco3-checks:
	status=0; \
	$(MAKE) eco3-xcheck || status=1; \
	scripts/scan_shift/run.sh --name top_eco3 top $(ECO3_FLOW_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v || status=1; \
	$(MAKE) top-clock TOP_RESULTS=$(ECO3_FLOW_RESULTS) || status=1; \
	FLAT_WORK=$(BUILD)/checks/flat_timing_eco3 FLAT_TOP_NETLIST=$(ECO3_SIGNOFF)/layout/final.v \
	  FLAT_TOP_SPEF_SLOW=$(ECO3_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  FLAT_TOP_SPEF_FAST=$(ECO3_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  FLAT_TILE_NETLIST=$(SIGNOFF_OUT)/sss_tile/layout/final.v \
	  FLAT_TILE_SPEF_SLOW=$(SIGNOFF_OUT)/sss_tile/parasitics/slow_1p08V_125C.spef \
	  FLAT_TILE_SPEF_FAST=$(SIGNOFF_OUT)/sss_tile/parasitics/fast_1p32V_m40C.spef \
	  sta -no_init -exit -threads $(NUM_CORES) scripts/flat_timing.tcl || status=1; \
	$(MAKE) check-floorplan-eco3 || status=1; \
	exit $$status

# The floorplan check on both routed levels and on the ECO top, which it holds to the mapping
# table, and its failing cases on routed databases.
.PHONY: check-floorplan-routed check-floorplan-eco3
check-floorplan-routed:
	status=0; \
	SSS_LEVEL=sss_tile SSS_ODB=$(TILE_RESULTS)/6_final.odb $(FLOORPLAN_CHECK) || status=1; \
	SSS_LEVEL=sss_top SSS_ODB=$(TOP_RESULTS)/6_final.odb $(FLOORPLAN_CHECK) || status=1; \
	exit $$status

check-floorplan-eco3:
	SSS_LEVEL=sss_top SSS_ODB=$(ECO3_FLOW_RESULTS)/6_final.odb SSS_SPARE_USED=$(ECO3_MAPPING) $(FLOORPLAN_CHECK)

# MASK COMPARISON
# Release 2.1's top GDS against the ECO's, layer by layer. Only Metal1 to Metal3 and their vias
# may change, and the report lists the masks that did.
MASK_DIFF = $(PYTHON_EXE) $(CURDIR)/scripts/mask_diff.py
MASK_DIFF_BEFORE ?= $(TOP_RESULTS)/6_final.gds
MASK_DIFF_AFTER ?= $(ECO3_FLOW_RESULTS)/6_final.gds
MASK_DIFF_REPORT ?= $(HANDOFF_22)/sss_top/sss_top_masks.txt

.PHONY: eco3-masks mask-diff-fails
eco3-masks:
	mkdir -p $(dir $(MASK_DIFF_REPORT))
	$(MASK_DIFF) --report $(MASK_DIFF_REPORT) $(MASK_DIFF_BEFORE) $(MASK_DIFF_AFTER)

# Copies of release 2.1's top GDS with a square added in the top cell on Metal4, one with a square
# added on Metal2, and one with the top cell renamed. The first and the last must fail, as must a
# missing file, and the second must pass with Metal2 listed.
MASK_DIFF_BAD := $(BUILD)/checks/mask_diff_fails
mask-diff-fails:
	rm -rf $(MASK_DIFF_BAD)
	mkdir -p $(MASK_DIFF_BAD)
	$(PYTHON_EXE) tests/cases/mask_diff_bad.py $(MASK_DIFF_BEFORE) $(MASK_DIFF_BAD)
	! $(MASK_DIFF) $(MASK_DIFF_BEFORE) $(MASK_DIFF_BAD)/metal4_added.gds > $(MASK_DIFF_BAD)/metal4_added.log 2>&1
	grep -q "^FAIL held_layers .*: Metal4.drawing$$" $(MASK_DIFF_BAD)/metal4_added.log
	$(MASK_DIFF) $(MASK_DIFF_BEFORE) $(MASK_DIFF_BAD)/metal2_added.gds > $(MASK_DIFF_BAD)/metal2_added.log 2>&1
	grep -q "^changed masks (1): Metal2$$" $(MASK_DIFF_BAD)/metal2_added.log
	! $(MASK_DIFF) $(MASK_DIFF_BEFORE) $(MASK_DIFF_BAD)/top_renamed.gds > $(MASK_DIFF_BAD)/top_renamed.log 2>&1
	grep -q "^FAIL top_cell" $(MASK_DIFF_BAD)/top_renamed.log
	! $(MASK_DIFF) $(MASK_DIFF_BEFORE) $(MASK_DIFF_BAD)/missing.gds > $(MASK_DIFF_BAD)/missing.log 2>&1
	grep -q "^FAIL gds_read .*missing.gds: no such file" $(MASK_DIFF_BAD)/missing.log
	@echo "mask_diff.py rejects a square added on Metal4, a renamed top cell and a missing file, and lists a square added on Metal2, as it must"

# FLOORPLAN CHECK ON ROUTED DATABASES
# The routed tile with one net stepped up through a via onto Metal5, and release 2.1's routed top
# with the connections of the mapping table made (no route), once as it is and once with one used
# input put back on its tie-low. Each broken copy must fail exactly one item.
FLOORPLAN_ROUTED_BAD = $(BUILD)/flow/floorplan_routed
FLOORPLAN_CASE = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
.PHONY: check-floorplan-routed-fails
check-floorplan-routed-fails:
	rm -rf $(FLOORPLAN_ROUTED_BAD)
	mkdir -p $(FLOORPLAN_ROUTED_BAD)
	SSS_ODB=$(TILE_RESULTS)/6_final.odb SSS_OUT=$(FLOORPLAN_ROUTED_BAD)/high_wire.odb \
	  $(FLOORPLAN_CASE) tests/cases/floorplan_high_wire.tcl > $(FLOORPLAN_ROUTED_BAD)/high_wire.log 2>&1
	! SSS_LEVEL=sss_tile SSS_ODB=$(FLOORPLAN_ROUTED_BAD)/high_wire.odb $(FLOORPLAN_CHECK) \
	  > $(FLOORPLAN_ROUTED_BAD)/high_wire_check.log 2>&1
	grep -q "^FAIL signal_wire_layers" $(FLOORPLAN_ROUTED_BAD)/high_wire_check.log
	! grep "^FAIL" $(FLOORPLAN_ROUTED_BAD)/high_wire_check.log | grep -qv "^FAIL signal_wire_layers"
	SSS_ODB=$(TOP_RESULTS)/6_final.odb SSS_SPARE_USED=$(ECO3_MAPPING) SSS_OUT=$(FLOORPLAN_ROUTED_BAD)/eco3_connected.odb \
	  $(FLOORPLAN_CASE) tests/cases/floorplan_eco3_connect.tcl > $(FLOORPLAN_ROUTED_BAD)/eco3_connected.log 2>&1
	SSS_LEVEL=sss_top SSS_ODB=$(FLOORPLAN_ROUTED_BAD)/eco3_connected.odb SSS_SPARE_USED=$(ECO3_MAPPING) \
	  $(FLOORPLAN_CHECK) > $(FLOORPLAN_ROUTED_BAD)/eco3_connected_check.log 2>&1
	SSS_ODB=$(FLOORPLAN_ROUTED_BAD)/eco3_connected.odb SSS_SPARE_USED=$(ECO3_MAPPING) \
	  SSS_OUT=$(FLOORPLAN_ROUTED_BAD)/used_pin_moved.odb \
	  $(FLOORPLAN_CASE) tests/cases/floorplan_used_pin_moved.tcl > $(FLOORPLAN_ROUTED_BAD)/used_pin_moved.log 2>&1
	! SSS_LEVEL=sss_top SSS_ODB=$(FLOORPLAN_ROUTED_BAD)/used_pin_moved.odb SSS_SPARE_USED=$(ECO3_MAPPING) \
	  $(FLOORPLAN_CHECK) > $(FLOORPLAN_ROUTED_BAD)/used_pin_moved_check.log 2>&1
	grep -q "^FAIL spare_used" $(FLOORPLAN_ROUTED_BAD)/used_pin_moved_check.log
	! grep "^FAIL" $(FLOORPLAN_ROUTED_BAD)/used_pin_moved_check.log | grep -qv "^FAIL spare_used"
	@echo "check_floorplan.tcl rejects a wire above the top routing layer and a used spare pin off its net, as it must"

# HAND-OFF OF RELEASE 2.2
# The top's views from the ECO database and its sign-off run, the tile's of release 2.1, the top's
# spare list with the used cells marked, all read back and judged by view accuracy as release
# 2.1's are, and the masks that the ECO changes, from a layer-by-layer comparison of the two
# releases' top GDS.
HANDOFF_22 := $(BUILD)/handoff-2.2
.PHONY: handoff-2.2
handoff-2.2:
	status=0; \
	$(MAKE) handoff HANDOFF=$(HANDOFF_22) TOP_RESULTS=$(ECO3_FLOW_RESULTS) HANDOFF_TOP_SIGNOFF=$(SIGNOFF_OUT)/sss_top_eco3 \
	  HANDOFF_SPARES_USED=$(ECO3_MAPPING) VIEW_ACCURACY_OUT=$(BUILD)/view_accuracy-2.2 || status=1; \
	$(MAKE) eco3-masks || status=1; \
	exit $$status
