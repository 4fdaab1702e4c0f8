SIGNOFF ?= signoff
CI_ONLY_FUNCTION ?= lock,design,bench,mutants,coverage
CI_ONLY_LAYOUT ?= placement,macros,grid,routing,slack
CI_SIGNOFF_CORES ?= 4

.PHONY: ci docs ci-signoff-top ci-signoff-port ci-early-port ci-early-top ci-layout-port ci-layout-top

ci:
	python3 scripts/ci_steps.py

docs:
	mkdir -p build/doc
	for page in doc/*.rst runs/*.rst; do \
	  python3 -m docutils --halt=warning --report=2 $$page build/doc/$$(basename $$page .rst).html || exit 1; \
	done

ci-signoff-top:
	$(SIGNOFF) run signoff/rtr_top.toml --only $(CI_ONLY_FUNCTION) -j $(CI_SIGNOFF_CORES) --out build/signoff/ci_top

ci-signoff-port:
	$(SIGNOFF) run signoff/rtr_port.toml --only $(CI_ONLY_FUNCTION) -j $(CI_SIGNOFF_CORES) --out build/signoff/ci_port

ci-early-port: build/flow_port/placed.def
	$(SIGNOFF) run signoff/rtr_port.toml --early build/flow_port/placed.def

ci-early-top: build/flow_top/placed.def
	$(SIGNOFF) run signoff/rtr_top.toml --early build/flow_top/placed.def

ci-layout-port:
	$(SIGNOFF) run signoff/rtr_port.toml --only $(CI_ONLY_LAYOUT) -j $(CI_SIGNOFF_CORES) --out build/signoff/ci_layout_port

ci-layout-top:
	$(SIGNOFF) run signoff/rtr_top.toml --only $(CI_ONLY_LAYOUT) -j $(CI_SIGNOFF_CORES) --out build/signoff/ci_layout_top

.PHONY: signoff

# every level from synthesis to GDS, the whole sign-off of each, then the project's own checks
# The partition's whole run goes alongside the top's synthesis and layout, and the top's run
# starts once it has ended: each level's gate-level compiles take 17 to 22 GB, so the two runs
# are not run together, and four jobs each keep a run inside the machine's memory.
# SIGNOFF_FLAGS=--record enters both verdicts in runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_PORT_CORES ?= 4
SIGNOFF_TOP_CORES ?= 4

signoff:
	$(MAKE) synth-port
	$(MAKE) final-port views-port
	status=0; \
	$(SIGNOFF) run signoff/rtr_port.toml -j $(SIGNOFF_PORT_CORES) $(SIGNOFF_FLAGS) > build/signoff_rtr_port.log 2>&1 & port=$$!; \
	{ $(MAKE) synth-top PORT_LIB=build/flow_port/views/rtr_port_ss.lib && $(MAKE) final-top; } || status=1; \
	wait $$port || status=1; \
	tail -5 build/signoff_rtr_port.log; \
	if [ $$status = 0 ]; then $(SIGNOFF) run signoff/rtr_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) || status=1; fi; \
	$(MAKE) -k checks || status=1; \
	exit $$status
