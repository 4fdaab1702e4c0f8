ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk
BUILD ?= $(ROOT)/build/rtl_port/unit
VERILATOR ?= verilator
VFLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD
SIZES := 4 6 8

# partition sources without the package, which each size takes from its own copy
RTL := $(addprefix $(ROOT)/,$(filter rtl/%,$(filter-out rtl/rtr_pkg.sv,$(shell cat files.f))))

.PHONY: all $(addprefix vc,$(SIZES)) $(addprefix sim-vc,$(SIZES))
all: $(addprefix vc,$(SIZES)) $(addprefix sim-vc,$(SIZES))

# lint and bench run per VC count
$(addprefix vc,$(SIZES)): vc%:
	mkdir -p $(BUILD)/vc$*
	sed -E 's/(localparam int NUM_VC = )[0-9]+;/\1$*;/' $(ROOT)/rtl/rtr_pkg.sv > $(BUILD)/vc$*/rtr_pkg.sv
	grep -q 'localparam int NUM_VC = $*;' $(BUILD)/vc$*/rtr_pkg.sv
	printf '`verilator_config\nlint_off -rule DECLFILENAME -file "*/fakeregfile_128x64_model.v"\n' > $(BUILD)/vc$*/lint.vlt
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module rtr_port $(BUILD)/vc$*/lint.vlt \
	  $(BUILD)/vc$*/rtr_pkg.sv $(ROOT)/tb/rtr_sram_inject_pkg.sv $(RTL) \
	  $(ROOT)/views/fakeregfile_128x64_model.v > $(BUILD)/vc$*/lint.log 2>&1 || true
	! grep '^%' $(BUILD)/vc$*/lint.log
	sed 's|^rtl/rtr_pkg.sv$$|$(BUILD)/vc$*/rtr_pkg.sv|; s|^\([a-z]\)|$(ROOT)/\1|' files.f > $(BUILD)/vc$*/files.f
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/vc$*/obj --top-module tb_port -f $(BUILD)/vc$*/files.f \
	  > $(BUILD)/vc$*/build.log 2>&1 || { tail -20 $(BUILD)/vc$*/build.log; exit 1; }
	$(BUILD)/vc$*/obj/Vtb_port +verilator+error+limit+50 | tee $(BUILD)/vc$*.log
	grep -q '^PASS' $(BUILD)/vc$*.log

# the same bench in the four-state simulator, after the two-state run built its file list
$(addprefix sim-vc,$(SIZES)): sim-vc%: vc%
	$(SIM) $(SIM_THREAD_OPTIONS) -f $(BUILD)/vc$*/files.f --top tb_port > $(BUILD)/sim-vc$*.log 2>&1
	grep -q '^PASS' $(BUILD)/sim-vc$*.log
