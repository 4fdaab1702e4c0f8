HANDOFF_DIR := build/handoff
HANDOFF_CASE_DIR := build/handoff-case
PYTHON_EXE ?= python3

# cells that the merged GDS leaves without layout, and where their abstracts are
handoff_external := netpll=netpll/netpll.lef \
  fakeregfile_128x64=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: views-top handoff handoff-port handoff-top handoff-pll handoff-timing handoff-check handoff-check-case

# views of the top
# Each corner's timing view is written in a session of its own, with that corner alone
# loaded, from the constraints less their driving cells. The typical corner is named here
# because the flow's settings give only the slow and fast libraries.
top_views_dir := $(TOP_BUILD)/views
top_view_files := $(addprefix $(top_views_dir)/rtr_top,.lef .v _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef)
top_view_typical_libs = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(port_views)/rtr_port_tt.lib) \
  $(abspath views/netpll_tt.lib)'

views-top: $(top_view_files)

$(top_views_dir)/rtr_top.views.sdc: constraints/rtr_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(top_views_dir)/rtr_top_%.lib $(top_views_dir)/rtr_top_%.spef &: $(top_final_results)/6_final.odb $(TOP_BUILD)/final.source \
  $(top_views_dir)/rtr_top.views.sdc $(TOP_FLOW)/views.tcl $(port_views)/rtr_port_%.lib views/netpll_%.lib
	$(top_orfs) FLOW_VARIANT=$(top_final_source) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$(port_view_corner_$*) TOP_VIEW_TAG=$* TOP_VIEWS=$(abspath $(top_views_dir)) \
	  TOP_VIEW_SDC=$(abspath $(top_views_dir)/rtr_top.views.sdc) $(if $(filter ss,$*),TOP_VIEW_ABSTRACT=1) \
	  $(if $(filter tt,$*),$(top_view_typical_libs)) > $(top_views_dir)/views_$*.log 2>&1
	@! grep -E '^\[ERROR|^Error' $(top_views_dir)/views_$*.log || { echo "the $* views session failed"; exit 1; }
	@test $(top_views_dir)/rtr_top_$*.lib -nt $(top_final_results)/6_final.odb \
	  || { tail -20 $(top_views_dir)/views_$*.log; exit 1; }

$(top_views_dir)/rtr_top.lef $(top_views_dir)/rtr_top.v: $(top_views_dir)/rtr_top_ss.lib

# flat timing of both levels
# A report whose slack misses a limit still goes into the hand-off. The check below fails
# where a session gave no verdict. The hand-off's reports list HANDOFF_PATH_COUNT paths a
# group, in a folder of their own, so that the paths from the spine's registers into the
# partitions, which the check compares with the views, stand among them behind the crossbar's.
# On top-eco-35 the worst 300 and 1,000 setup paths into the partitions were all crossbar paths.
HANDOFF_CHECK_BUILD := build/checks_handoff
HANDOFF_PATH_COUNT := 2000
flat_timing_reports := $(foreach corner,slow fast,$(foreach mode,func shift,\
  $(HANDOFF_CHECK_BUILD)/flat-timing/$(corner)_$(mode).rpt $(HANDOFF_CHECK_BUILD)/flat-timing/$(corner)_$(mode).log))

$(flat_timing_reports) &: $(CHECK_PORT_DB) $(CHECK_TOP_DB) $(CHECK_SDC_FUNC) $(CHECK_SDC_SHIFT) \
  scripts/flat_timing.tcl scripts/flat_design.tcl
	$(MAKE) --no-print-directory flat-timing CHECK_BUILD=$(HANDOFF_CHECK_BUILD) CHECK_PATH_COUNT=$(HANDOFF_PATH_COUNT) \
	  || echo "flat timing: a limit is missed or a session failed, see the reports"

# hand-off folders
handoff_port_files := $(port_view_files) constraints/rtr_port.func.sdc constraints/rtr_port.shift.sdc doc/budgets.rst
handoff_top_files := $(filter-out %.gds,$(top_view_files)) constraints/rtr_top.func.sdc constraints/rtr_top.shift.sdc
handoff_pll_files := $(addprefix views/netpll,.lef _ss.lib _tt.lib _ff.lib _model.v) tb/rtr_pll_record_pkg.sv

handoff-port: $(handoff_port_files)
	mkdir -p $(HANDOFF_DIR)/rtr_port
	cp $^ $(HANDOFF_DIR)/rtr_port/

# The top's GDS holds the eight partitions, merged by the flow's GDS step.
handoff-top: $(handoff_top_files) $(TOP_BUILD)/final.gds
	mkdir -p $(HANDOFF_DIR)/rtr_top
	cp $(handoff_top_files) $(HANDOFF_DIR)/rtr_top/
	cp $(TOP_BUILD)/final.gds $(HANDOFF_DIR)/rtr_top/rtr_top.gds
	{ echo "# cells without layout in rtr_top.gds, and their abstracts"; printf '%s\n' $(handoff_external) | tr = ' '; } \
	  > $(HANDOFF_DIR)/rtr_top/external_cells.txt

handoff-pll: $(handoff_pll_files)
	mkdir -p $(HANDOFF_DIR)/netpll
	cp $^ $(HANDOFF_DIR)/netpll/

handoff-timing: $(flat_timing_reports)
	mkdir -p $(HANDOFF_DIR)/flat_timing
	cp $^ $(HANDOFF_DIR)/flat_timing/

# The check times a few boundary paths with the partition's Liberty views, for comparison
# with the flat timing.
handoff_check = $(PYTHON_EXE) scripts/check_handoff.py $(1) --timer "$(PNR) -threads $(CHECK_THREADS) -exit -no_init" \
  --libs-slow "$(filter-out views/%,$(check_libs_slow))" --libs-fast "$(filter-out views/%,$(check_libs_fast))"

handoff-check:
	$(call handoff_check,$(HANDOFF_DIR))

handoff: handoff-port handoff-top handoff-pll handoff-timing
	$(call handoff_check,$(HANDOFF_DIR))

# damaged copy of the hand-off
# Files are linked, and each damaged one is written anew in place of its link, so that the
# hand-off itself is never touched. The damages are a missing PLL view, an empty partition
# view, a renamed partition pin, the slow partition view in place of the fast one and a
# stray line in the top's view, and each must be reported.
handoff_case_misses := "missing file netpll/netpll_tt.lib" "empty file rtr_port/rtr_port_tt.lib" \
  "rtr_port/rtr_port.lef: pin rx_valid_renamed has no label" "rtr_port/rtr_port.lef: pin rx_valid_renamed is no port" \
  "rtr_top/rtr_top_ff.lib:3: unparsed line" "timing comparison: ff"

handoff-check-case:
	rm -rf $(HANDOFF_CASE_DIR)
	cp -al $(HANDOFF_DIR) $(HANDOFF_CASE_DIR)
	rm $(HANDOFF_CASE_DIR)/netpll/netpll_tt.lib
	rm $(HANDOFF_CASE_DIR)/rtr_port/rtr_port_tt.lib
	touch $(HANDOFF_CASE_DIR)/rtr_port/rtr_port_tt.lib
	rm $(HANDOFF_CASE_DIR)/rtr_port/rtr_port.lef
	sed -E 's/^(  (PIN|END) )rx_valid$$/\1rx_valid_renamed/' $(HANDOFF_DIR)/rtr_port/rtr_port.lef \
	  > $(HANDOFF_CASE_DIR)/rtr_port/rtr_port.lef
	rm $(HANDOFF_CASE_DIR)/rtr_port/rtr_port_ff.lib
	sed 's/^library (rtr_port_ss)/library (rtr_port_ff)/' $(HANDOFF_DIR)/rtr_port/rtr_port_ss.lib \
	  > $(HANDOFF_CASE_DIR)/rtr_port/rtr_port_ff.lib
	rm $(HANDOFF_CASE_DIR)/rtr_top/rtr_top_ff.lib
	sed '3i\  this line is not Liberty' $(HANDOFF_DIR)/rtr_top/rtr_top_ff.lib > $(HANDOFF_CASE_DIR)/rtr_top/rtr_top_ff.lib
	! $(call handoff_check,$(HANDOFF_CASE_DIR)) > $(HANDOFF_CASE_DIR).log 2>&1
	@for miss in $(handoff_case_misses); do \
	  grep -qF "FAIL $$miss" $(HANDOFF_CASE_DIR).log || { echo "not reported: $$miss"; exit 1; }; \
	done
	@grep '^FAIL' $(HANDOFF_CASE_DIR).log
	@echo "damaged hand-off failed as planted"
