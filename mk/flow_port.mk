OPENROAD_EXE ?= $(error OPENROAD_EXE is not set, tools/tools.mk names the place-and-route tool)
PICTURE_EXE ?= openroad

PORT_BUILD := build/flow_port
PORT_FLOW := flow/rtr_port
PORT_NETLIST ?= build/synth/port/synth.v
PORT_THREADS := 4
PORT_ROUTE_THREADS := 8
port_results := $(PORT_BUILD)/results/asap7/rtr_port/base

# Synthesis bars flops without a scan twin, and the platform file resets DONT_USE_CELLS,
# so the list goes on the command line.
port_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_SL

port_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PORT_FLOW)/config.mk) WORK_HOME=$(abspath $(PORT_BUILD)) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(PORT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(PORT_NETLIST)) DONT_USE_CELLS='$(port_dont_use)' \
  $(if $(PORT_OUTLINE),PORT_OUTLINE=$(abspath $(PORT_OUTLINE)))

.PHONY: floorplan-port place-port cts-port grt-port route-port final-port views-port \
  picture-port final-picture-port check-floorplan-port check-floorplan-case eco-port

floorplan-port: $(port_results)/2_floorplan.odb
place-port: $(PORT_BUILD)/placed.def $(PORT_BUILD)/place_timing.rpt $(PORT_BUILD)/place_repair_timing.rpt
cts-port: $(port_results)/4_cts.odb
grt-port: $(port_results)/5_1_grt.odb
route-port: $(port_results)/5_route.odb
final-port: $(PORT_BUILD)/final.def $(PORT_BUILD)/final.gds
eco-port: $(PORT_BUILD)/eco/timing.rpt
	cat $<
picture-port: $(PORT_BUILD)/placed.png
final-picture-port: $(PORT_BUILD)/final.png

# settings by stage
# Each stage keeps a copy of its part of config.mk, rewritten only when that part changes,
# so that an edit restarts the flow from the stage that it concerns.
port_part_design := -
port_part_floorplan := floorplan
port_part_place := placement
port_part_cts := clock tree
port_part_route := routing
port_part_final := finishing
port_part_eco := eco

$(PORT_BUILD)/settings/%.mk: $(PORT_FLOW)/config.mk FORCE
	@mkdir -p $(@D)
	@awk -v want='$(port_part_$*)' '/^# (floorplan|placement|clock tree|routing|finishing|eco)$$/ { part = substr($$0, 3) } \
	  (part == want) || (want == "-" && part == "") { print }' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# netlist and constraints
$(port_results)/1_synth.odb: $(PORT_NETLIST) constraints/rtr_port.func.sdc $(PORT_BUILD)/settings/design.mk
	mkdir -p $(port_results)
	cp $(PORT_NETLIST) $(port_results)/1_2_yosys.v
	cp constraints/rtr_port.func.sdc $(port_results)/1_2_yosys.sdc
	$(port_orfs) do-1_synth

# outline
# The partition keeps the planned outline; PORT_OUTLINE= on the command line sizes it from the
# synthesized area instead.
PORT_OUTLINE ?= flow/rtr_port/outline.mk
ifeq ($(PORT_OUTLINE),)
$(PORT_BUILD)/outline.mk: $(port_results)/1_synth.odb $(PORT_FLOW)/outline.tcl $(PORT_BUILD)/settings/floorplan.mk
	$(port_orfs) run RUN_SCRIPT=$(abspath $(PORT_FLOW)/outline.tcl) RUN_LOG_NAME_STEM=outline \
	  PORT_OUTLINE_FILE=$(abspath $@)
port_outline_file := $(PORT_BUILD)/outline.mk
else
port_outline_file := $(PORT_OUTLINE)
endif

# stages
$(port_results)/2_floorplan.odb: $(port_results)/1_synth.odb $(port_outline_file) \
  $(addprefix $(PORT_FLOW)/,floorplan.tcl pins.tcl macros.tcl regions.tcl pdn.tcl scan_swap.tcl) $(PORT_BUILD)/settings/floorplan.mk
	$(port_orfs) do-floorplan

$(port_results)/3_place.odb: $(port_results)/2_floorplan.odb $(PORT_FLOW)/scan_stitch.tcl $(PORT_BUILD)/settings/place.mk
	$(port_orfs) do-place

$(port_results)/4_cts.odb: $(port_results)/3_place.odb $(PORT_FLOW)/cts_pre.tcl $(PORT_FLOW)/cts_post.tcl \
  $(PORT_BUILD)/settings/cts.mk
	$(port_orfs) do-cts

$(port_results)/5_1_grt.odb: $(port_results)/4_cts.odb $(PORT_FLOW)/grt_post.tcl $(PORT_BUILD)/settings/route.mk
	$(port_orfs) do-5_1_grt

# detailed routing on more threads
$(port_results)/5_route.odb: $(port_results)/5_1_grt.odb
	$(subst NUM_CORES=$(PORT_THREADS),NUM_CORES=$(PORT_ROUTE_THREADS),$(port_orfs)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(port_results)/6_final.odb: $(port_results)/5_route.odb $(PORT_BUILD)/settings/final.mk
	$(port_orfs) do-finish

# ECO on the routed layout
# PORT_ECO_PATHS names sign-off's timing folders or reports of the partition, or the top's flat
# timing reports with PORT_ECO_WITHIN naming the partition's instances, all of the layout before
# the ECO, and the ends under PORT_ECO_MARGIN ps are listed. The ECO works on a copy in the flow
# variant eco, and both of its timing sessions read the routed parasitics from the open
# extractor, which sign-off runs.
PORT_ECO_PATHS ?=
# The path list that the handed-over layout was made with is kept in the project, written by
# make eco-list-port from the reports named in PORT_ECO_PATHS; reports named on the command
# line take its place.
PORT_ECO_LIST := $(wildcard $(PORT_FLOW)/eco_paths.tsv)
PORT_ECO_MARGIN ?= 0
PORT_ECO_WITHIN ?=
EXTRACT_EXE ?= openroad
port_eco := $(PORT_BUILD)/eco
port_eco_results := $(PORT_BUILD)/results/asap7/rtr_port/eco
port_eco_orfs = $(subst NUM_CORES=$(PORT_THREADS),NUM_CORES=$(PORT_ROUTE_THREADS),$(port_orfs)) FLOW_VARIANT=eco
port_extract = $(subst OPENROAD_EXE=$(OPENROAD_EXE),OPENROAD_EXE=$(EXTRACT_EXE),$(port_orfs))

port_eco_within = $(if $(PORT_ECO_WITHIN),--within '$(PORT_ECO_WITHIN)')

$(port_eco)/paths.tsv: FORCE
	@mkdir -p $(@D)
	$(if $(strip $(PORT_ECO_PATHS)),python3 scripts/eco_paths.py --margin $(PORT_ECO_MARGIN) $(port_eco_within) --out $@.new $(PORT_ECO_PATHS),cp $(PORT_ECO_LIST) $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(port_eco)/before.spef: $(port_results)/6_final.odb flow/eco_extract.tcl
	@mkdir -p $(@D)
	$(port_extract) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=eco_extract_before \
	  ECO_DEF=$(abspath $(port_results)/6_final.def) ECO_SPEF=$(abspath $@).new \
	  > $(port_eco)/extract_before.log 2>&1 || { tail -20 $(port_eco)/extract_before.log; exit 1; }
	mv $@.new $@

# The detailed router runs on PORT_ROUTE_THREADS, and a failed check leaves no database.
port_eco_outputs := $(port_eco_results)/6_eco.odb $(port_eco_results)/6_eco.sdc $(port_eco)/before.tsv

$(port_eco_outputs) &: $(port_results)/6_final.odb $(port_eco)/before.spef $(port_eco)/paths.tsv flow/eco.tcl \
  flow/eco_load.tcl $(PORT_BUILD)/settings/eco.mk constraints/rtr_port.func.sdc constraints/rtr_port.shift.sdc
	rm -f $(port_eco_outputs)
	mkdir -p $(port_eco_results)
	$(port_eco_orfs) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_INPUT_DB=$(abspath $(port_results)/6_final.odb) ECO_SPEF=$(abspath $(port_eco)/before.spef) \
	  ECO_PATHS=$(abspath $(port_eco)/paths.tsv) ECO_BEFORE=$(abspath $(port_eco)/before.tsv) \
	  ECO_DRC_REPORT=$(abspath $(port_eco)/drc.rpt) \
	  ECO_LAYOUT_REPORT=$(abspath $(port_eco)/layout_drc.rpt) ECO_OUTPUT=$(abspath $(port_eco_results))/6_eco \
	  > $(port_eco)/eco.log 2>&1 || { rm -f $(port_eco_outputs); tail -30 $(port_eco)/eco.log; exit 1; }
	grep -E "^(ECO|SLVT)" $(port_eco)/eco.log

# The flow's final step takes the ECO's database as its filled one.
$(port_eco_results)/6_final.odb: $(port_eco_results)/6_eco.odb $(PORT_BUILD)/settings/final.mk
	ln -sf 6_eco.odb $(port_eco_results)/6_1_fill.odb
	cp $(port_eco_results)/6_eco.sdc $(port_eco_results)/6_1_fill.sdc
	cp $(port_eco_results)/6_eco.sdc $(port_eco_results)/6_final.sdc
	$(port_eco_orfs) do-6_report > $(port_eco)/final.log 2>&1 || { tail -20 $(port_eco)/final.log; exit 1; }

$(port_eco)/after.spef: $(port_eco_results)/6_final.odb flow/eco_extract.tcl
	$(port_extract) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=eco_extract_after \
	  ECO_DEF=$(abspath $(port_eco_results)/6_final.def) ECO_SPEF=$(abspath $@).new \
	  > $(port_eco)/extract_after.log 2>&1 || { tail -20 $(port_eco)/extract_after.log; exit 1; }
	mv $@.new $@

$(port_eco)/timing.rpt: $(port_eco_results)/6_final.odb $(port_eco)/after.spef $(port_eco)/before.tsv flow/eco_report.tcl \
  flow/eco_load.tcl $(PORT_BUILD)/settings/eco.mk constraints/rtr_port.func.sdc constraints/rtr_port.shift.sdc
	$(port_eco_orfs) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=eco_report \
	  ECO_INPUT_DB=$(abspath $(port_eco_results)/6_final.odb) ECO_SPEF=$(abspath $(port_eco)/after.spef) \
	  ECO_BEFORE=$(abspath $(port_eco)/before.tsv) ECO_TIMING=$(abspath $@) \
	  > $(port_eco)/report.log 2>&1 || { tail -20 $(port_eco)/report.log; exit 1; }

# the path list kept in the project
.PHONY: eco-list-port
eco-list-port:
	test -n "$(strip $(PORT_ECO_PATHS))" || { echo "eco-list-port: name the reports in PORT_ECO_PATHS"; exit 1; }
	python3 scripts/eco_paths.py --margin $(PORT_ECO_MARGIN) $(port_eco_within) --out $(PORT_FLOW)/eco_paths.tsv $(PORT_ECO_PATHS)

# source of the final layout
# With a path list the final DEF, the GDS and the views come from the ECO's variant. The source
# is kept in a file, rewritten only when it changes, so that a switch either way remakes them.
port_final_source := $(if $(strip $(PORT_ECO_PATHS) $(PORT_ECO_LIST)),eco,base)
port_final_results := $(PORT_BUILD)/results/asap7/rtr_port/$(port_final_source)

$(PORT_BUILD)/final.source: FORCE
	@mkdir -p $(@D)
	@echo $(port_final_source) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# final layout for sign-off, as DEF because only the router reads its own database
$(PORT_BUILD)/final.def: $(port_final_results)/6_final.odb $(PORT_FLOW)/report.tcl $(PORT_BUILD)/final.source
	$(port_orfs) FLOW_VARIANT=$(port_final_source) run RUN_SCRIPT=$(abspath $(PORT_FLOW)/report.tcl) \
	  RUN_LOG_NAME_STEM=final_report PORT_STAGE_DB=6_final.odb PORT_DEF=$(abspath $@) \
	  PORT_TIMING=$(abspath $(PORT_BUILD)/final_timing.rpt)

$(port_results)/6_final.gds: $(port_results)/6_final.odb
	$(port_orfs) do-gds

$(port_eco_results)/6_final.gds: $(port_eco_results)/6_final.odb
	$(port_eco_orfs) do-gds

$(PORT_BUILD)/final.gds: $(port_final_results)/6_final.gds $(PORT_BUILD)/final.source
	cp $< $@

# views for the top
# Each corner's timing view is written in a session of its own, with that corner alone
# loaded, from the constraints less their driving cells.
port_views := $(PORT_BUILD)/views
port_view_files := $(addprefix $(port_views)/rtr_port,.lef .v .gds _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef)
port_view_corner_ss := slow
port_view_corner_tt := typical
port_view_corner_ff := fast

views-port: $(port_view_files)

$(port_views)/rtr_port.views.sdc: constraints/rtr_port.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(port_views)/rtr_port_%.lib $(port_views)/rtr_port_%.spef &: $(port_final_results)/6_final.odb \
  $(port_views)/rtr_port.views.sdc $(PORT_FLOW)/views.tcl $(PORT_BUILD)/final.source
	$(port_orfs) FLOW_VARIANT=$(port_final_source) run RUN_SCRIPT=$(abspath $(PORT_FLOW)/views.tcl) RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$(port_view_corner_$*) PORT_VIEW_TAG=$* PORT_VIEWS=$(abspath $(port_views)) \
	  PORT_VIEW_SDC=$(abspath $(port_views)/rtr_port.views.sdc) $(if $(filter ss,$*),PORT_VIEW_ABSTRACT=1)

$(port_views)/rtr_port.lef $(port_views)/rtr_port.v: $(port_views)/rtr_port_ss.lib

$(port_views)/rtr_port.gds: $(PORT_BUILD)/final.gds
	cp $< $@

# placed layout, timing and picture
$(PORT_BUILD)/placed.def $(PORT_BUILD)/place_timing.rpt &: $(port_results)/3_place.odb $(PORT_FLOW)/report.tcl
	$(port_orfs) run RUN_SCRIPT=$(abspath $(PORT_FLOW)/report.tcl) RUN_LOG_NAME_STEM=place_report \
	  PORT_STAGE_DB=3_place.odb PORT_DEF=$(abspath $(PORT_BUILD)/placed.def) \
	  PORT_TIMING=$(abspath $(PORT_BUILD)/place_timing.rpt)

# a trial of timing repair on the placed layout, which the clock tree step repeats for real
$(port_results)/3_6_place_repair_timing.odb: $(port_results)/3_place.odb
	$(port_orfs) do-3_6_place_repair_timing

$(PORT_BUILD)/place_repair_timing.rpt: $(port_results)/3_6_place_repair_timing.odb $(PORT_FLOW)/report.tcl
	$(port_orfs) run RUN_SCRIPT=$(abspath $(PORT_FLOW)/report.tcl) RUN_LOG_NAME_STEM=place_repair_report \
	  PORT_STAGE_DB=3_6_place_repair_timing.odb PORT_TIMING=$(abspath $@)

port_picture_lefs := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef)

$(PORT_BUILD)/placed.png: $(PORT_BUILD)/placed.def $(PORT_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $@) LAYOUT_LEFS="$(port_picture_lefs)" \
	  $(PICTURE_EXE) -exit -no_init $(PORT_FLOW)/picture.tcl > $(PORT_BUILD)/placed_png.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/placed_png.log; exit 1; }

# routed layout, about 800 pixels high
$(PORT_BUILD)/final.png: $(PORT_BUILD)/final.def $(PORT_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $@) LAYOUT_LEFS="$(port_picture_lefs)" \
	  LAYOUT_ROUTING=1 LAYOUT_RESOLUTION=0.15 \
	  $(PICTURE_EXE) -exit -no_init $(PORT_FLOW)/picture.tcl > $(PORT_BUILD)/final_png.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/final_png.log; exit 1; }

# floorplan and scan targets
check-floorplan-port: $(PORT_BUILD)/placed.def
	python3 scripts/check_floorplan.py port $(PORT_BUILD)/placed.def PORT_OUTLINE=$(abspath $(port_outline_file))

# A small layout with planted faults must fail, on each of them: an empty core, an SRAM
# turned the wrong way, a link pin on the spine edge, a plain flop and a broken chain.
port_case_misses := "utilization 16.5%" "u_mem2.u_ram is N, planned FN" "pin rx_valid is not on the west edge" \
  "1 plain flops" "chain from scan_in\[1\] does not reach"

check-floorplan-case:
	@mkdir -p $(PORT_BUILD)
	! python3 scripts/check_floorplan.py port tests/cases/floorplan_bad.def \
	  PORT_OUTLINE=tests/cases/floorplan_bad_outline.mk > $(PORT_BUILD)/floorplan_case.log
	@for miss in $(port_case_misses); do \
	  grep -q "MISS.*$$miss" $(PORT_BUILD)/floorplan_case.log || { echo "not reported: $$miss"; exit 1; }; \
	done
	@echo "floorplan case failed as planted"
