PYTHON ?= python3
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

TB_BUILD := build/tb
TB_TOP := rtr_tb
TB_RUNS := workload latency order stream throttle passover resets ecc discard routing review age
TB_PERIOD_NS := 6.4

# the package first, the stub of the PLL replaced by its model
TB_RTL := rtl/rtr_pkg.sv tb/rtr_sram_inject_pkg.sv tb/rtr_pll_record_pkg.sv \
          $(filter-out rtl/rtr_pkg.sv rtl/netpll.sv,$(sort $(wildcard rtl/*.sv))) \
          views/netpll_model.v views/fakeregfile_128x64_model.v
TB_SOURCES := tb/rtr_tb_pkg.sv tb/rtr_tb_source.sv tb/rtr_tb_sink.sv tb/rtr_tb_axi.sv tb/rtr_tb.sv
TB_CASES := tests/cases/routing.hex tests/cases/registers.hex

.PHONY: cases test-model sim sim-verilator

cases:
	$(PYTHON) model/rtr_model.py cases tests/cases

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_eco_paths.py tests/test_power_sources.py

$(TB_BUILD)/files.f: $(TB_RTL) $(TB_SOURCES) $(MAKEFILE_LIST)
	mkdir -p $(TB_BUILD)
	printf '%s\n' $(TB_RTL) $(CELL_MODELS) $(TB_SOURCES) > $@

# random start and code splitting as in the sign-off build, which also keeps the compile short
TB_VERILATOR_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                        --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups 4 -j 2
TB_VERILATOR_SEED := 1

$(TB_BUILD)/verilator/V$(TB_TOP): $(TB_BUILD)/files.f $(TB_RTL) $(TB_SOURCES)
	$(SIM_VERILATOR) $(TB_VERILATOR_OPTIONS) \
	  --top-module $(TB_TOP) -f $(TB_BUILD)/files.f -Mdir $(TB_BUILD)/verilator -o V$(TB_TOP)

# the last bench verdict must be BENCH PASS, ahead of the simulator's own closing lines
# wall times per run and in all, against the sign-off limit of 40 s for the whole bench
sim-verilator: $(TB_BUILD)/verilator/V$(TB_TOP) $(TB_CASES)
	@status=0; total=0; for run in $(TB_RUNS); do \
	  start=$$(date +%s%N); \
	  $(TB_BUILD)/verilator/V$(TB_TOP) +verilator+seed+$(TB_VERILATOR_SEED) +verilator+rand+reset+1 \
	    +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$$run.verilator.log 2>&1; \
	  code=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  if [ $$code -eq 0 ] && grep '^BENCH ' $(TB_BUILD)/$$run.verilator.log | tail -n 1 | grep -qx 'BENCH PASS'; \
	  then echo "$$run: pass ($$ms ms)"; else echo "$$run: FAIL ($$ms ms, see $(TB_BUILD)/$$run.verilator.log)"; status=1; fi; \
	done; \
	echo "all runs: $$total ms"; \
	if [ $$total -ge 40000 ]; then echo "bench takes 40 s or more"; status=1; fi; \
	exit $$status

sim: $(TB_BUILD)/files.f $(TB_CASES)
	@status=0; for run in $(TB_RUNS); do \
	  $(SIM) $(SIM_THREAD_OPTIONS) -f $(TB_BUILD)/files.f --top $(TB_TOP) +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$$run.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(TB_BUILD)/$$run.log && ! grep -q 'BENCH FAIL' $(TB_BUILD)/$$run.log; \
	  then echo "$$run: pass"; else echo "$$run: FAIL (see $(TB_BUILD)/$$run.log)"; status=1; fi; \
	done; exit $$status
