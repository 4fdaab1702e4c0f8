LEC_WALL_S ?= 7200
LEC_CONSTANTS ?=

lec_quote = python3 -c 'import os, sys; print(", ".join(repr(os.path.realpath(line.strip()) if sys.argv[1] == "path" else line.strip()) for line in open(sys.argv[2]) if line.strip()))'

LEC_SCAN_OUTPUTS ?= scan_out
LEC_SCAN_CONSTANTS ?= scan_en: 0

# $(1) synthesis folder with the lists of libraries and clocks, $(2) top module, $(3) job folder with
# its inputs in in/, $(4) constants
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with the inputs one level below.
define lec_run
	sed -e "s|@TOP@|$(2)|" \
	    -e "s|@LIBS@|$$($(lec_quote) path $(1)/libs.txt)|" \
	    -e "s|@CLOCKS@|$$($(lec_quote) word $(1)/clocks.txt)|" \
	    -e "s|@CONTROL@|$$(test $$(grep -c . $(1)/sdc_clocks.txt) -gt 1 && echo off || echo on)|" \
	    -e "s|@WALL@|$(LEC_WALL_S)|" \
	    $(if $(4),-e "s|@CONSTANTS@|$(4)|",-e "/@CONSTANTS@/d") \
	    tools/lec/job.yaml > $(3)/job.yaml
	cd $$(realpath $(3)) && start=$$(date +%s) && status=0 && \
	  { $(LEC) --config job.yaml > lec.log 2>&1 || status=$$?; } && \
	  echo "exit $$status, $$(( $$(date +%s) - start )) s" | tee time.txt && \
	  { grep -h "Verdict" lec.log || tail -20 lec.log; }; exit $$status
endef

# $(1) synthesis folder with ref.v, hints and the lists of libraries and clocks, $(2) top module, $(3) netlist
define lec_job
	rm -rf $(1)/lec
	mkdir -p $(1)/lec/in
	cp $(3) $(1)/lec/in/net.v
	cp $(1)/ref.v $(1)/ref.v.boxes $(1)/lec/in/
	cp -r $(1)/hints $(1)/lec/in/hints
	$(call lec_run,$(1),$(2),$(1)/lec,$(LEC_CONSTANTS))
endef

# $(1) synthesis folder, $(2) top module, $(3) scan-stitched netlist, $(4) job folder, $(5) black boxes,
# $(6) RTL sources
# The scan outputs leave both sides, since the RTL ties them off and the chains drive them in
# the netlist, and scan enable is held low.
define lec_scan_job
	rm -rf $(4)
	mkdir -p $(4)/in
	$(SYNTH) ref --top $(2) $(addprefix --lib ,$(shell cat $(1)/libs.txt)) $(addprefix --blackbox ,$(5)) \
	  $(addprefix --remove-port ,$(LEC_SCAN_OUTPUTS)) -o $(4)/in/ref.v --findings $(4)/ref.found $(6) \
	  > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	python3 scripts/drop_outputs.py $(3) $(4)/in/net.v --top $(2) $(addprefix --port ,$(LEC_SCAN_OUTPUTS))
	cp -r $(1)/hints $(4)/in/hints
	$(call lec_run,$(1),$(2),$(4),$(LEC_SCAN_CONSTANTS))
endef
