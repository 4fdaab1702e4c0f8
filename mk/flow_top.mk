OPENROAD_EXE ?= $(error OPENROAD_EXE is not set, tools/tools.mk names the place-and-route tool)
PICTURE_EXE ?= openroad

TOP_BUILD := build/flow_top
TOP_FLOW := flow/rtr_top
TOP_NETLIST ?= build/synth/top/synth.v
TOP_THREADS := 4
TOP_ROUTE_THREADS := 8
top_results := $(TOP_BUILD)/results/asap7/rtr_top/base
top_config := $(TOP_FLOW)/config.mk

# views of the partition and the PLL, as the flow reads them
# The inner make gets no MAKEFLAGS, because under make -n it would print its echo rather
# than run it. Paths inside the project are made relative, so that they meet the rules that
# build the partition's views.
top_view_names := PORT_LEF PORT_LIB_SLOW PORT_LIB_FAST PLL_LEF PLL_LIB_SLOW PLL_LIB_FAST
top_views := $(patsubst $(CURDIR)/%,%,$(shell printf 'print: ; @echo $(foreach v,$(top_view_names),$$($(v)))\n' | MAKEFLAGS= \
  make --no-print-directory -s -f $(top_config) -f - print $(foreach v,$(top_view_names),$(if $($(v)),$(v)=$($(v))))))

top_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_SL

top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(top_config)) WORK_HOME=$(abspath $(TOP_BUILD)) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOP_THREADS) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) DONT_USE_CELLS='$(top_dont_use)' $(TOP_PNR_SETTINGS) \
  $(foreach v,$(top_view_names),$(if $($(v)),$(v)=$(abspath $($(v)))))

.PHONY: floorplan-top place-top groute-top cts-top grt-top route-top final-top picture-top final-picture-top \
  check-floorplan-top eco-top

floorplan-top: $(top_results)/2_floorplan.odb
place-top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/place_timing.rpt
groute-top: $(TOP_BUILD)/congestion.rpt
	cat $<
cts-top: $(top_results)/4_cts.odb
grt-top: $(TOP_BUILD)/grt_timing.rpt
route-top: $(top_results)/5_route.odb
final-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
eco-top: $(TOP_BUILD)/eco/timing.rpt
	cat $<
picture-top: $(TOP_BUILD)/placed.png
final-picture-top: $(TOP_BUILD)/final.png

# settings by stage
# Each stage keeps a copy of its part of config.mk, rewritten only when that part changes,
# so that an edit restarts the flow from the stage that it concerns.
top_part_design := -
top_part_floorplan := floorplan
top_part_place := placement
top_part_cts := clock tree
top_part_route := routing
top_part_final := finishing
top_part_eco := eco

$(TOP_BUILD)/settings/%.mk: $(top_config) FORCE
	@mkdir -p $(@D)
	@awk -v want='$(top_part_$*)' '/^# (floorplan|placement|clock tree|routing|finishing|eco)$$/ { part = substr($$0, 3) } \
	  (part == want) || (want == "-" && part == "") { print }' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# the place-and-route tool's own settings, named in the tools' include and kept like a part of
# config.mk; the floorplan and clock tree stages source the hook that it names
$(TOP_BUILD)/settings/tool.mk: FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_PNR_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# netlist and constraints
# They are copied in as the flow's synthesis results, so that the flow runs no synthesis.
$(top_results)/1_synth.odb: $(TOP_NETLIST) constraints/rtr_top.func.sdc $(top_views) $(TOP_BUILD)/settings/design.mk
	mkdir -p $(top_results)
	cp $(TOP_NETLIST) $(top_results)/1_2_yosys.v
	cp constraints/rtr_top.func.sdc $(top_results)/1_2_yosys.sdc
	$(top_orfs) do-1_synth

# stages
$(top_results)/2_floorplan.odb: $(top_results)/1_synth.odb \
  $(addprefix $(TOP_FLOW)/,floorplan.tcl regions.tcl scan_swap.tcl pins.tcl pdn.tcl pdn_keepout.tcl) $(TOP_BUILD)/settings/floorplan.mk \
  $(TOP_BUILD)/settings/tool.mk $(filter %.tcl,$(subst =, ,$(TOP_PNR_SETTINGS)))
	$(top_orfs) do-floorplan

$(top_results)/3_place.odb: $(top_results)/2_floorplan.odb $(TOP_FLOW)/place_post.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/port_buffers.tcl $(TOP_FLOW)/region_join.tcl \
  $(TOP_BUILD)/settings/place.mk
	$(top_orfs) do-place

$(top_results)/4_cts.odb: $(top_results)/3_place.odb $(TOP_FLOW)/cts_pre.tcl $(TOP_FLOW)/cts_post.tcl $(TOP_FLOW)/region_join.tcl \
  $(TOP_BUILD)/settings/cts.mk
	$(top_orfs) do-cts

$(top_results)/5_1_grt.odb: $(top_results)/4_cts.odb $(TOP_FLOW)/groute_pre.tcl $(TOP_BUILD)/settings/route.mk
	$(top_orfs) do-5_1_grt

# detailed routing on more threads
$(top_results)/5_route.odb: $(top_results)/5_1_grt.odb
	$(subst NUM_CORES=$(TOP_THREADS),NUM_CORES=$(TOP_ROUTE_THREADS),$(top_orfs)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(top_results)/6_final.odb: $(top_results)/5_route.odb $(TOP_FLOW)/final_pre.tcl $(TOP_BUILD)/settings/final.mk
	$(top_orfs) do-finish

# ECO on the routed layout
# TOP_ECO_PATHS names sign-off's timing folders or reports, or the flat timing check's reports,
# all of the layout before the ECO, and the ends under TOP_ECO_MARGIN ps are listed. A flat path
# that ends inside a partition is listed at the partition's pin where it enters, found in the
# partition's netlist named in TOP_ECO_BOUNDARY; TOP_ECO_KEEP names an earlier list whose rows
# are kept. The ECO
# works on a copy in the flow variant eco, and both of its timing sessions read the routed
# parasitics from the open extractor, which sign-off runs.
TOP_ECO_PATHS ?=
# The path list that the handed-over layout was made with is kept in the project, written by
# make eco-list-top from the reports named in TOP_ECO_PATHS; reports named on the command
# line take its place.
TOP_ECO_LIST := $(wildcard $(TOP_FLOW)/eco_paths.tsv)
TOP_ECO_MARGIN ?= 0
TOP_ECO_BOUNDARY ?=
TOP_ECO_KEEP ?=
# TOP_ECO_CORRECT=1 lowers each kept end by its shortfall in the reports (--correct).
# TOP_ECO_PATH_SLEW lists, on each setup path with negative slack, the load of every top cell whose
# output transition exceeds it (ps), found in the top's netlist TOP_ECO_NETLIST.
TOP_ECO_PATH_SLEW ?=
TOP_ECO_NETLIST ?=
top_eco_list_options = --margin $(TOP_ECO_MARGIN) $(if $(TOP_ECO_BOUNDARY),--boundary $(TOP_ECO_BOUNDARY)) \
  $(if $(TOP_ECO_KEEP),--keep $(TOP_ECO_KEEP)) $(if $(TOP_ECO_CORRECT),--correct) \
  $(if $(TOP_ECO_PATH_SLEW),--path-slew $(TOP_ECO_PATH_SLEW) --netlist $(TOP_ECO_NETLIST))
EXTRACT_EXE ?= openroad
top_eco := $(TOP_BUILD)/eco
top_eco_results := $(TOP_BUILD)/results/asap7/rtr_top/eco
top_eco_orfs = $(subst NUM_CORES=$(TOP_THREADS),NUM_CORES=$(TOP_ROUTE_THREADS),$(top_orfs)) FLOW_VARIANT=eco
top_extract = $(subst OPENROAD_EXE=$(OPENROAD_EXE),OPENROAD_EXE=$(EXTRACT_EXE),$(top_orfs))

$(top_eco)/paths.tsv: FORCE
	@mkdir -p $(@D)
	$(if $(strip $(TOP_ECO_PATHS)),python3 scripts/eco_paths.py $(top_eco_list_options) --out $@.new $(TOP_ECO_PATHS),cp $(TOP_ECO_LIST) $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# clock tree changes on the routed layout (ECO_CLOCK_CELLS in the eco part of config.mk), in a
# stage of their own, whose layout the timing ECO starts from
top_clock_results := $(TOP_BUILD)/results/asap7/rtr_top/clock
top_clock_outputs := $(top_clock_results)/6_clock.odb $(top_clock_results)/6_clock.def

$(top_clock_outputs) &: $(top_results)/6_final.odb $(TOP_FLOW)/clock_eco.tcl $(TOP_BUILD)/settings/eco.mk
	rm -f $(top_clock_outputs)
	mkdir -p $(top_clock_results) $(top_eco)
	$(top_eco_orfs) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/clock_eco.tcl) RUN_LOG_NAME_STEM=6_clock \
	  ECO_INPUT_DB=$(abspath $(top_results)/6_final.odb) ECO_DRC_REPORT=$(abspath $(top_eco)/clock_drc.rpt) \
	  ECO_OUTPUT=$(abspath $(top_clock_results))/6_clock \
	  > $(top_eco)/clock.log 2>&1 || { rm -f $(top_clock_outputs); tail -30 $(top_eco)/clock.log; exit 1; }
	grep -E "^clock ECO" $(top_eco)/clock.log

$(top_eco)/before.spef: $(top_clock_results)/6_clock.def flow/eco_extract.tcl
	@mkdir -p $(@D)
	$(top_extract) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=eco_extract_before \
	  ECO_DEF=$(abspath $(top_clock_results)/6_clock.def) ECO_SPEF=$(abspath $@).new \
	  > $(top_eco)/extract_before.log 2>&1 || { tail -20 $(top_eco)/extract_before.log; exit 1; }
	mv $@.new $@

# The detailed router runs on TOP_ROUTE_THREADS, and a failed check leaves no database.
top_eco_outputs := $(top_eco_results)/6_eco.odb $(top_eco_results)/6_eco.sdc $(top_eco)/before.tsv

$(top_eco_outputs) &: $(top_clock_results)/6_clock.odb $(top_eco)/before.spef $(top_eco)/paths.tsv flow/eco.tcl \
  $(addprefix $(TOP_FLOW)/,grid_eco.tcl pdn.tcl pdn_keepout.tcl) flow/eco_load.tcl $(TOP_BUILD)/settings/eco.mk constraints/rtr_top.func.sdc constraints/rtr_top.func_mode.sdc \
  constraints/rtr_top.shift.sdc $(top_views)
	rm -f $(top_eco_outputs)
	mkdir -p $(top_eco_results)
	$(top_eco_orfs) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_INPUT_DB=$(abspath $(top_clock_results)/6_clock.odb) ECO_SPEF=$(abspath $(top_eco)/before.spef) \
	  ECO_PATHS=$(abspath $(top_eco)/paths.tsv) ECO_BEFORE=$(abspath $(top_eco)/before.tsv) \
	  ECO_DRC_REPORT=$(abspath $(top_eco)/drc.rpt) \
	  ECO_LAYOUT_REPORT=$(abspath $(top_eco)/layout_drc.rpt) ECO_OUTPUT=$(abspath $(top_eco_results))/6_eco \
	  > $(top_eco)/eco.log 2>&1 || { rm -f $(top_eco_outputs); tail -30 $(top_eco)/eco.log; exit 1; }
	grep -E "^(ECO|SLVT)" $(top_eco)/eco.log

# The flow's final step takes the ECO's database as its filled one.
$(top_eco_results)/6_final.odb: $(top_eco_results)/6_eco.odb $(TOP_FLOW)/final_pre.tcl $(TOP_BUILD)/settings/final.mk
	ln -sf 6_eco.odb $(top_eco_results)/6_1_fill.odb
	cp $(top_eco_results)/6_eco.sdc $(top_eco_results)/6_1_fill.sdc
	cp $(top_eco_results)/6_eco.sdc $(top_eco_results)/6_final.sdc
	$(top_eco_orfs) do-6_report > $(top_eco)/final.log 2>&1 || { tail -20 $(top_eco)/final.log; exit 1; }

$(top_eco)/after.spef: $(top_eco_results)/6_final.odb flow/eco_extract.tcl
	$(top_extract) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=eco_extract_after \
	  ECO_DEF=$(abspath $(top_eco_results)/6_final.def) ECO_SPEF=$(abspath $@).new \
	  > $(top_eco)/extract_after.log 2>&1 || { tail -20 $(top_eco)/extract_after.log; exit 1; }
	mv $@.new $@

$(top_eco)/timing.rpt: $(top_eco_results)/6_final.odb $(top_eco)/after.spef $(top_eco)/before.tsv flow/eco_report.tcl \
  flow/eco_load.tcl $(TOP_BUILD)/settings/eco.mk constraints/rtr_top.func.sdc constraints/rtr_top.func_mode.sdc \
  constraints/rtr_top.shift.sdc $(top_views)
	$(top_eco_orfs) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=eco_report \
	  ECO_INPUT_DB=$(abspath $(top_eco_results)/6_final.odb) ECO_SPEF=$(abspath $(top_eco)/after.spef) \
	  ECO_BEFORE=$(abspath $(top_eco)/before.tsv) ECO_TIMING=$(abspath $@) \
	  > $(top_eco)/report.log 2>&1 || { tail -20 $(top_eco)/report.log; exit 1; }

# the path list kept in the project
.PHONY: eco-list-top
eco-list-top:
	test -n "$(strip $(TOP_ECO_PATHS))" || { echo "eco-list-top: name the reports in TOP_ECO_PATHS"; exit 1; }
	python3 scripts/eco_paths.py $(top_eco_list_options) --out $(TOP_FLOW)/eco_paths.tsv $(TOP_ECO_PATHS)

# source of the final layout
# With a path list the final DEF and GDS come from the ECO's variant. The source is kept in a
# file, rewritten only when it changes, so that a switch either way remakes them.
top_final_source := $(if $(strip $(TOP_ECO_PATHS) $(TOP_ECO_LIST)),eco,base)
top_final_results := $(TOP_BUILD)/results/asap7/rtr_top/$(top_final_source)

$(TOP_BUILD)/final.source: FORCE
	@mkdir -p $(@D)
	@echo $(top_final_source) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the partition's GDS merged in, the PLL and the SRAMs left as black boxes
$(top_results)/6_final.gds: $(top_results)/6_final.odb $(port_views)/rtr_port.gds
	$(top_orfs) do-gds

$(top_eco_results)/6_final.gds: $(top_eco_results)/6_final.odb $(port_views)/rtr_port.gds
	$(top_eco_orfs) do-gds

$(TOP_BUILD)/final.gds: $(top_final_results)/6_final.gds $(TOP_BUILD)/final.source
	cp $< $@

# final layout for sign-off, as DEF because only the router reads its own database
$(TOP_BUILD)/final.def $(TOP_BUILD)/final_timing.rpt &: $(top_final_results)/6_final.odb $(TOP_FLOW)/report.tcl \
  $(TOP_BUILD)/final.source
	$(top_orfs) FLOW_VARIANT=$(top_final_source) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report.tcl) RUN_LOG_NAME_STEM=final_report \
	  TOP_STAGE_DB=6_final.odb TOP_DEF=$(abspath $(TOP_BUILD)/final.def) TOP_TIMING=$(abspath $(TOP_BUILD)/final_timing.rpt) \
	  > $(TOP_BUILD)/final_report.log 2>&1 || { tail -20 $(TOP_BUILD)/final_report.log; exit 1; }
	grep -A1 "^setup at the slow corner" $(TOP_BUILD)/final_timing.rpt

# timing and congestion after global routing
$(TOP_BUILD)/grt_timing.rpt: $(top_results)/5_1_grt.odb $(TOP_FLOW)/report.tcl
	$(top_orfs) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report.tcl) RUN_LOG_NAME_STEM=grt_report \
	  TOP_STAGE_DB=5_1_grt.odb TOP_TIMING=$(abspath $@) > $(TOP_BUILD)/grt_report.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/grt_report.log; exit 1; }
	grep -A1 "^setup at the slow corner" $@
	grep -E "overflow|GRT-0" $(TOP_BUILD)/logs/asap7/rtr_top/base/5_1_grt.log | tail -3

# placed layout and timing
$(TOP_BUILD)/placed.def $(TOP_BUILD)/place_timing.rpt &: $(top_results)/3_place.odb $(TOP_FLOW)/report.tcl
	$(top_orfs) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report.tcl) RUN_LOG_NAME_STEM=place_report \
	  TOP_STAGE_DB=3_place.odb TOP_DEF=$(abspath $(TOP_BUILD)/placed.def) TOP_TIMING=$(abspath $(TOP_BUILD)/place_timing.rpt) \
	  > $(TOP_BUILD)/place_report.log 2>&1 || { tail -20 $(TOP_BUILD)/place_report.log; exit 1; }
	grep -A1 "^setup at the slow corner" $(TOP_BUILD)/place_timing.rpt

# global route of the placed layout, for congestion only
$(TOP_BUILD)/congestion.rpt: $(top_results)/3_place.odb $(TOP_FLOW)/groute.tcl
	$(top_orfs) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/groute.tcl) RUN_LOG_NAME_STEM=groute_check \
	  TOP_GROUTE_DIR=$(abspath $(TOP_BUILD)/groute) TOP_CONGESTION=$(abspath $@) \
	  > $(TOP_BUILD)/groute.log 2>&1 || { tail -20 $(TOP_BUILD)/groute.log; exit 1; }

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $@) \
	  LAYOUT_LEFS="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
	  $(filter %.lef,$(top_views))" \
	  $(PICTURE_EXE) -exit -no_init $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/placed_png.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/placed_png.log; exit 1; }

# routed layout, about 800 pixels high
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $@) \
	  LAYOUT_LEFS="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
	  $(filter %.lef,$(top_views))" LAYOUT_ROUTING=1 LAYOUT_RESOLUTION=0.6 \
	  $(PICTURE_EXE) -exit -no_init $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/final_png.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/final_png.log; exit 1; }

# floorplan targets
check-floorplan-top: $(TOP_BUILD)/placed.def
	python3 scripts/check_floorplan.py top $(TOP_BUILD)/placed.def \
	  $(foreach v,PORT_LEF PLL_LEF,$(if $($(v)),$(v)=$(abspath $($(v)))))

# feed points of the drop analysis in the top's sign-off configuration, written from the bump
# pads that the power grid script lists for the final layout; make checks compares them
.PHONY: power-sources-top power-sources
power-sources-top: $(TOP_BUILD)/final.def
	python3 scripts/power_sources.py $(top_final_results)/bumps.txt signoff/rtr_top.toml

power-sources: $(TOP_BUILD)/final.def
	@python3 scripts/power_sources.py --check $(top_final_results)/bumps.txt signoff/rtr_top.toml
