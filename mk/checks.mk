CHECK_BUILD := build/checks
CHECK_THREADS := 2

# limits of the specification
CLOCK_INSERTION_MAX_PS := 650
PORT_SKEW_MAX_PS := 120

# layouts
# The checks time the stage named here at both levels, or CHECK_PORT_STAGE and
# CHECK_TOP_STAGE where the levels differ. Before routing, the views carry parasitics
# estimated from the placement. Netlists and parasitics given by name are taken as they are.
CHECK_STAGE ?= 6_final
CHECK_PORT_STAGE ?= $(CHECK_STAGE)
CHECK_TOP_STAGE ?= $(CHECK_STAGE)
CHECK_PORT_DB ?= $(if $(filter 6_final,$(CHECK_PORT_STAGE)),$(port_final_results),$(port_results))/$(CHECK_PORT_STAGE).odb
CHECK_TOP_DB ?= $(if $(filter 6_final,$(CHECK_TOP_STAGE)),$(top_final_results),$(top_results))/$(CHECK_TOP_STAGE).odb
check_port_views := $(CHECK_BUILD)/views/rtr_port.$(CHECK_PORT_STAGE)
check_top_views := $(CHECK_BUILD)/views/rtr_top.$(CHECK_TOP_STAGE)
CHECK_PORT_NETLIST ?= $(check_port_views).v
CHECK_TOP_NETLIST ?= $(check_top_views).v
CHECK_PORT_SPEF ?= $(check_port_views).spef
CHECK_TOP_SPEF ?= $(check_top_views).spef
CHECK_SDC_FUNC ?= constraints/rtr_top.func.sdc
CHECK_SDC_SHIFT ?= constraints/rtr_top.shift.sdc

# views of a level are written only where its netlist or parasitics are not given
check_views_used = $(strip $(if $(filter $(check_port_views).%,$(1)),check-views-port) $(if $(filter $(check_top_views).%,$(1)),check-views-top))
check_timing_views := $(call check_views_used,$(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_PORT_SPEF) $(CHECK_TOP_SPEF))
check_netlist_views := $(call check_views_used,$(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST))

# libraries by corner
check_nldm := $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs = $(foreach vt,LVT RVT SLVT,$(check_nldm)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(check_nldm)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(check_nldm)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(check_nldm)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(check_nldm)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(check_nldm)/fakeregfile_128x64.lib views/netpll_$(2).lib
check_libs_slow := $(call check_libs,SS,ss)
check_libs_fast := $(call check_libs,FF,ff)

.PHONY: check-views-port check-views-top clock-insertion port-skew flat-timing scan-shift xprop checks power-sources \
  clock-insertion-case port-skew-case flat-timing-case scan-shift-case xprop-case checks-cases

checks: clock-insertion port-skew flat-timing scan-shift xprop vt-mix-final-port vt-mix-final-top power-sources
checks-cases: clock-insertion-case port-skew-case flat-timing-case scan-shift-case xprop-case

# netlist and parasitics of one level, written again when its database or the script is newer
define check_view
	@mkdir -p $(dir $(2))
	@if [ -f $(1) ] && [ $(2).v -nt $(1) ] && [ $(2).spef -nt $(1) ] && [ $(2).v -nt scripts/check_views.tcl ]; then \
	  echo "views: $(2) is up to date"; \
	else \
	  VIEW_DB=$(1) VIEW_LIBS="$(check_libs_slow)" VIEW_NETLIST=$(2).v VIEW_SPEF=$(2).spef \
	  VIEW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl VIEW_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(PNR) -threads $(CHECK_THREADS) -exit -no_init scripts/check_views.tcl > $(2).log 2>&1; \
	  grep -E '^(views|FAIL)' $(2).log || { echo "FAIL views: no result for $(1), see $(2).log"; exit 1; }; \
	  ! grep -q '^FAIL' $(2).log && [ -s $(2).v ] && [ -s $(2).spef ]; \
	fi
endef

check-views-port:
	$(call check_view,$(CHECK_PORT_DB),$(check_port_views))

check-views-top:
	$(call check_view,$(CHECK_TOP_DB),$(check_top_views))

# one session of the timer
# Its verdict line is printed. A session that ends without one, or with an error, fails.
# The arguments are the check, corner, mode, constraints, more settings and output folder.
check_session = log=$(6)/$(2)_$(3).log; mkdir -p $(6); \
  CHECK_OUT=$(6) CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_LIBS="$(check_libs_$(2))" CHECK_SDC="$(4)" \
  CHECK_TOP=rtr_top CHECK_PARTITION=rtr_port CHECK_TOP_NETLIST="$(CHECK_TOP_NETLIST)" \
  CHECK_PORT_NETLIST="$(CHECK_PORT_NETLIST)" CHECK_TOP_SPEF="$(CHECK_TOP_SPEF)" CHECK_PORT_SPEF="$(CHECK_PORT_SPEF)" $(5) \
  $(PNR) -threads $(CHECK_THREADS) -exit -no_init scripts/$(subst -,_,$(1)).tcl > $$log 2>&1; code=$$?; \
  verdict=$$(grep -E '^(PASS|FAIL) ' $$log | tail -n 1); \
  if [ -z "$$verdict" ]; then verdict="FAIL $(1): no verdict from the $(2) $(3) session (exit $$code), see $$log"; \
  elif [ $$code -ne 0 ] && [ "$${verdict%% *}" = PASS ]; then verdict="FAIL $(1): the $(2) $(3) session ended with $$code, see $$log"; fi; \
  echo "$$verdict"; [ "$${verdict%% *}" = PASS ] || status=1

# several sessions, which pass only together
check_verdict = if [ $$status -eq 0 ]; then echo "PASS $(1): $(2)"; else echo "FAIL $(1): $(2)"; fi; exit $$status

clock_insertion_settings = CHECK_LIMIT_PS=$(CLOCK_INSERTION_MAX_PS) CHECK_CLOCKS="clk_core clk_axi" \
  CHECK_CLOCK_ROOT=u_pll/CLKOUT CHECK_PARTITION_CLOCK=clk

port_skew_settings = CHECK_LIMIT_PS=$(PORT_SKEW_MAX_PS) CHECK_PORT_PATTERNS="lnk_* nic* axi_*"
port_skew_summary = summary=$$(cat $(CHECK_BUILD)/port-skew/*.log | \
  awk '$$1 == "figure" { if (!n++ || $$5 > worst) { worst = $$5; at = $$2 } } \
  END { if (n) printf "worst spread %.1f ps (%s) of %d corners, limit $(PORT_SKEW_MAX_PS) ps", worst, at, n; else printf "no figure" }')

CHECK_PATH_COUNT ?= 20
CHECK_SPINE_SOURCES ?= u_swalloc.xsel* u_regs.*
flat_timing_settings = CHECK_PATH_COUNT=$(CHECK_PATH_COUNT) CHECK_REQUEST_PINS='req_*' CHECK_GRANT_PINS='gnt_*' \
  CHECK_SPINE_SOURCES='$(CHECK_SPINE_SOURCES)'
flat_timing_summary = summary=$$(cat $(CHECK_BUILD)/flat-timing/*.log | \
  awk '$$1 == "figure" { key = $$4; if (!(key in worst) || $$5 < worst[key]) { worst[key] = $$5; at[key] = $$2 " " $$3 } } \
  END { if (!("setup" in worst) || !("hold" in worst)) printf "a session gave no figure"; \
  else printf "worst setup %.1f ps (%s), worst hold %.1f ps (%s)", worst["setup"], at["setup"], worst["hold"], at["hold"] }')

# insertion delay at the slow corner
clock-insertion: $(check_timing_views)
	@status=0; $(call check_session,clock-insertion,slow,func,$(CHECK_SDC_FUNC),$(clock_insertion_settings),$(CHECK_BUILD)/clock-insertion); \
	exit $$status

# skew at the port registers of both levels, at both corners
port-skew: $(check_timing_views)
	@rm -f $(CHECK_BUILD)/port-skew/*.log; status=0; \
	$(call check_session,port-skew,slow,func,$(CHECK_SDC_FUNC),$(port_skew_settings),$(CHECK_BUILD)/port-skew); \
	$(call check_session,port-skew,fast,func,$(CHECK_SDC_FUNC),$(port_skew_settings),$(CHECK_BUILD)/port-skew); \
	$(port_skew_summary); $(call check_verdict,port-skew,$$summary)

# both levels timed as one, by corner and mode
flat-timing: $(check_timing_views)
	@rm -f $(CHECK_BUILD)/flat-timing/*.log; status=0; \
	$(call check_session,flat-timing,slow,func,$(CHECK_SDC_FUNC),$(flat_timing_settings),$(CHECK_BUILD)/flat-timing); \
	$(call check_session,flat-timing,slow,shift,$(CHECK_SDC_SHIFT),$(flat_timing_settings),$(CHECK_BUILD)/flat-timing); \
	$(call check_session,flat-timing,fast,func,$(CHECK_SDC_FUNC),$(flat_timing_settings),$(CHECK_BUILD)/flat-timing); \
	$(call check_session,flat-timing,fast,shift,$(CHECK_SDC_SHIFT),$(flat_timing_settings),$(CHECK_BUILD)/flat-timing); \
	$(flat_timing_summary); $(call check_verdict,flat-timing,$$summary)

# planted faults in a small two-level design
# Each run on the clean design must pass and each run with one planted net must fail, so
# that the check is seen to catch the fault and nothing else.
check_case_design = CHECK_TOP_NETLIST=tests/cases/timing_case_top.v CHECK_PORT_NETLIST=tests/cases/timing_case_port.v
check_case_clean = $(check_case_design) CHECK_TOP_SPEF=tests/cases/timing_case_top.spef CHECK_PORT_SPEF=tests/cases/timing_case_port.spef
check_case_sdc := tests/cases/timing_case.sdc

define expect_failure
	@status=0; $(MAKE) --no-print-directory $(1) $(2) CHECK_BUILD=$(CHECK_BUILD)/$(1)-case/clean > $(CHECK_BUILD)/$(1)-case.clean.log 2>&1 \
	  || { echo "FAIL $(1)-case: the clean design fails, see $(CHECK_BUILD)/$(1)-case.clean.log"; exit 1; }; \
	$(MAKE) --no-print-directory $(1) $(3) CHECK_BUILD=$(CHECK_BUILD)/$(1)-case/bad > $(CHECK_BUILD)/$(1)-case.bad.log 2>&1 && status=1; \
	grep -E '^(PASS|FAIL) $(1)' $(CHECK_BUILD)/$(1)-case.bad.log | tail -n 1; \
	if [ $$status -ne 0 ]; then echo "FAIL $(1)-case: the planted fault passed"; exit 1; fi; \
	grep -q '$(4)' $(CHECK_BUILD)/$(1)-case.bad.log || { echo "FAIL $(1)-case: failed, but not on $(4)"; exit 1; }; \
	echo "PASS $(1)-case: the check failed on the planted fault ($(4))"
endef

clock-insertion-case:
	@mkdir -p $(CHECK_BUILD)
	$(call expect_failure,clock-insertion,$(check_case_clean) CHECK_SDC_FUNC=$(check_case_sdc),\
	  $(check_case_design) CHECK_TOP_SPEF=tests/cases/clock_insertion_top.spef CHECK_PORT_SPEF=tests/cases/timing_case_port.spef \
	  CHECK_SDC_FUNC=$(check_case_sdc),FAIL clock-insertion: max)

port-skew-case:
	@mkdir -p $(CHECK_BUILD)
	$(call expect_failure,port-skew,$(check_case_clean) CHECK_SDC_FUNC=$(check_case_sdc),\
	  $(check_case_design) CHECK_TOP_SPEF=tests/cases/timing_case_top.spef CHECK_PORT_SPEF=tests/cases/port_skew_port.spef \
	  CHECK_SDC_FUNC=$(check_case_sdc),latest u_port_xp/u_tx/CLK)

flat-timing-case:
	@mkdir -p $(CHECK_BUILD)
	$(call expect_failure,flat-timing,$(check_case_clean) CHECK_SDC_FUNC=$(check_case_sdc) CHECK_SDC_SHIFT=$(check_case_sdc) \
	  CHECK_SPINE_SOURCES=u_grant,\
	  $(check_case_design) CHECK_TOP_SPEF=tests/cases/flat_timing_top.spef CHECK_PORT_SPEF=tests/cases/timing_case_port.spef \
	  CHECK_SDC_FUNC=$(check_case_sdc) CHECK_SDC_SHIFT=$(check_case_sdc) CHECK_SPINE_SOURCES=u_grant,request setup -)

# scan shift through the final netlists, the partition alone and then the top
# The kit's RVT models serve all three Vt flavours through run-time copies. The
# simulator's thread options come from the tool layer.
SIM_THREAD_OPTIONS ?=
check_cell_models := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
scan_macro_models := tb/rtr_sram_inject_pkg.sv tb/rtr_pll_record_pkg.sv views/netpll_model.v views/fakeregfile_128x64_model.v

# level, chains, partition netlist, output folder and more options
scan_level = python3 scripts/scan_shift.py run --level $(1) --chains $(2) --sim "$(SIM) $(SIM_THREAD_OPTIONS)" \
  --tb rtr_scan_$(1)_tb --bench tb/scan/rtr_scan_chain.sv tb/scan/rtr_scan_$(1)_tb.sv \
  --port-netlist $(3) --models $(check_cell_models) --extra $(scan_macro_models) --out $(4) $(5)

# Scan flops of the top that belong in no chain: the ECO stage takes the AXI divider out of
# its chain on the routed layout (ECO_SCAN_BYPASS in the top's settings). The check fails where
# a flop so named is still in a chain, or is no scan flop of the netlist.
CHECK_TOP_SCAN_OUTSIDE ?= u_clkrst.axi_div$$_DFF_P_

scan-shift: $(check_netlist_views)
	@status=0; \
	$(call scan_level,port,2,$(CHECK_PORT_NETLIST),$(CHECK_BUILD)/scan-shift/port) || status=1; \
	$(call scan_level,top,18,$(CHECK_PORT_NETLIST),$(CHECK_BUILD)/scan-shift/top,--top-netlist $(CHECK_TOP_NETLIST) \
	  --outside '$(CHECK_TOP_SCAN_OUTSIDE)') || status=1; \
	$(call check_verdict,scan-shift,every chain of both levels)

# a copy of the partition netlist with one scan input tied low
scan-shift-case: $(check_netlist_views)
	@mkdir -p $(CHECK_BUILD)/scan-shift-case
	@python3 scripts/scan_shift.py cut $(CHECK_PORT_NETLIST) $(CHECK_BUILD)/scan-shift-case/rtr_port_cut.v
	@status=0; \
	$(call scan_level,port,2,$(CHECK_BUILD)/scan-shift-case/rtr_port_cut.v,$(CHECK_BUILD)/scan-shift-case/port) \
	  > $(CHECK_BUILD)/scan-shift-case/verdict.log && status=1; cat $(CHECK_BUILD)/scan-shift-case/verdict.log; \
	if [ $$status -ne 0 ]; then echo "FAIL scan-shift-case: the broken chain passed"; exit 1; fi; \
	grep -q 'broken' $(CHECK_BUILD)/scan-shift-case/verdict.log \
	  || { echo "FAIL scan-shift-case: failed, but no chain was found broken"; exit 1; }; \
	flop=$$(python3 scripts/scan_shift.py first $(CHECK_PORT_NETLIST)) || exit 1; \
	$(call scan_level,port,2,$(CHECK_PORT_NETLIST),$(CHECK_BUILD)/scan-shift-case/outside,--outside "$$flop") \
	  > $(CHECK_BUILD)/scan-shift-case/outside.log && status=1; cat $(CHECK_BUILD)/scan-shift-case/outside.log; \
	if [ $$status -ne 0 ]; then echo "FAIL scan-shift-case: a chained flop named as outside passed"; exit 1; fi; \
	grep -q 'the chains hold' $(CHECK_BUILD)/scan-shift-case/outside.log \
	  || { echo "FAIL scan-shift-case: failed, but not on the chains' count"; exit 1; }; \
	echo "PASS scan-shift-case: the check failed on the broken chain and on a chained flop named as outside"

# four-state run of the RTL top with the PLL model
xprop_cells := $(check_cell_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(check_cell_models)/asap7sc7p5t_AO_RVT_TT_201020.v
xprop_files = rtl/rtr_pkg.sv tb/rtr_sram_inject_pkg.sv tb/rtr_pll_record_pkg.sv \
  $(filter-out rtl/rtr_pkg.sv rtl/netpll.sv,$(sort $(wildcard rtl/*.sv))) \
  views/netpll_model.v views/fakeregfile_128x64_model.v $(xprop_cells) $(1) tb/xprop/rtr_xprop_tb.sv

# reset driver and output folder
xprop_run = mkdir -p $(2); rm -f $(2)/sim.log; \
  for file in $(call xprop_files,$(1)); do \
    [ -f $$file ] || { echo "FAIL xprop: missing input $$file"; exit 1; }; \
  done; \
  printf '%s\n' $(call xprop_files,$(1)) > $(2)/files.f; \
  $(SIM) $(SIM_THREAD_OPTIONS) -f $(2)/files.f --top rtr_xprop_tb > $(2)/sim.log 2>&1; code=$$?; \
  verdict=$$(grep -E '^XPROP (PASS|FAIL)' $(2)/sim.log | tail -n 1); \
  grep '^XPROP unknown' $(2)/sim.log | head -n 3; \
  if [ -z "$$verdict" ]; then echo "FAIL xprop: no verdict (exit $$code), see $(2)/sim.log"; exit 1; fi; \
  if [ $$code -ne 0 ] || [ "$${verdict\#XPROP PASS}" = "$$verdict" ]; then \
    echo "FAIL xprop: $${verdict\#XPROP FAIL: } (exit $$code), see $(2)/sim.log"; exit 1; fi; \
  echo "PASS xprop: $${verdict\#XPROP PASS: }"

xprop:
	@$(call xprop_run,tb/xprop/rtr_xprop_reset.sv,$(CHECK_BUILD)/xprop)

# the bench with a reset driver that never asserts the resets
xprop-case:
	@$(MAKE) --no-print-directory xprop CHECK_BUILD=$(CHECK_BUILD)/xprop-case/clean > /dev/null \
	  || { echo "FAIL xprop-case: the bench fails with its own reset driver"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/xprop-case
	@( $(call xprop_run,tests/cases/xprop_no_reset.sv,$(CHECK_BUILD)/xprop-case/bad) ) > $(CHECK_BUILD)/xprop-case/verdict.log \
	  && { cat $(CHECK_BUILD)/xprop-case/verdict.log; echo "FAIL xprop-case: the bench passed without a reset"; exit 1; }; \
	cat $(CHECK_BUILD)/xprop-case/verdict.log; \
	grep -q '^XPROP unknown AXI' $(CHECK_BUILD)/xprop-case/verdict.log \
	  || { echo "FAIL xprop-case: failed, but not on the AXI outputs"; exit 1; }; \
	echo "PASS xprop-case: the bench failed without a reset"

# figures for the records of the mission's risks, on the layouts that the checks time
# They judge nothing; a session that cannot find a figure fails.
# the partition rows from north to south, and the partition's outline in um
RISK_PORT_SIZE := 103.68 111.24
RISK_ROWS := u_port_xp,u_port_xn u_port_yp,u_port_yn u_port_zp,u_port_zn u_port_nic0,u_port_nic1
risk_settings = CHECK_ROWS='$(RISK_ROWS)' CHECK_TOP_DEF=$(TOP_BUILD)/final.def CHECK_PARTITION_CLOCK=clk \
  CHECK_SRAM=fakeregfile_128x64

.PHONY: risk-figures
risk-figures: $(check_timing_views)
	@rm -rf $(CHECK_BUILD)/risk-figures; status=0; \
	$(call check_session,risk-figures,slow,func,$(CHECK_SDC_FUNC),$(risk_settings),$(CHECK_BUILD)/risk-figures); \
	$(call check_session,risk-figures,fast,func,$(CHECK_SDC_FUNC),$(risk_settings),$(CHECK_BUILD)/risk-figures); \
	$(call check_session,risk-figures,fast,shift,$(CHECK_SDC_SHIFT),$(risk_settings),$(CHECK_BUILD)/risk-figures); \
	python3 scripts/spine_tracks.py $(TOP_BUILD)/final.def --size $(RISK_PORT_SIZE) \
	  > $(CHECK_BUILD)/risk-figures/spine_tracks.txt || status=1; \
	exit $$status
