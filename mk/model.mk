MODEL_SRC := model/murphi
MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIME := 1200

# name | model | constant edits | expected result ("pass" or the error it must report)
MODEL_RUNS := \
  link|link||pass; \
  link_ready_low_1|link|READY_LOW:1|no credit duplicated; \
  link_ready_low_2|link|READY_LOW:2|body without its head; \
  link_keep_discard|link|DRAIN_ENDS_DISCARD:false|head while discarding; \
  alloc|alloc||pass; \
  alloc_two|alloc|NO:2 ALLOW:2 SAT:2 AGE_MAX:0|pass; \
  alloc_two_drop_is_loss|alloc|NO:2 ALLOW:2 SAT:2 AGE_MAX:0 DROP_IS_LOSS:true|output idle while a front flit for it is grantable; \
  alloc_two_no_hints|alloc|NO:2 ALLOW:2 SAT:2 AGE_MAX:0 HINTS:false|output idle while a front flit for it is grantable; \
  alloc_two_no_pass_over|alloc|NO:2 ALLOW:2 SAT:2 AGE_MAX:0 PASS_OVER:false|output idle while a front flit for it is grantable; \
  alloc_two_flight_3|alloc|NO:2 ALLOW:2 SAT:2 AGE_MAX:0 FLIGHT:3|grant without a credit; \
  alloc_three|alloc|NP:1 NI:3 NO:3 NV:1 QMAX:1 ALLOW:2 SAT:2 AGE_MAX:0 PACKETS:3 OLDER:3|pass; \
  alloc_three_no_pass_set|alloc|NP:1 NI:3 NO:3 NV:1 QMAX:1 ALLOW:2 SAT:2 AGE_MAX:0 PACKETS:3 OLDER:3 PASS_SET:false|output idle while a front flit for it is grantable; \
  alloc_three_idle_leaves|alloc|NP:1 NI:3 NO:3 NV:1 QMAX:1 ALLOW:2 SAT:2 AGE_MAX:0 PACKETS:3 OLDER:3 KEEP_SET:false|output idle while a front flit for it is grantable; \
  alloc_three_no_turns|alloc|NP:1 NI:3 NO:3 NV:1 QMAX:1 ALLOW:2 SAT:2 AGE_MAX:0 PACKETS:3 OLDER:3 TURNS:false|output idle while a front flit for it is grantable; \
  alloc_three_all|alloc|NP:1 NI:3 NO:3 NV:1 QMAX:1 ALLOW:2 SAT:2 AGE_MAX:0 PACKETS:3 OLDER:7 WAIT:5|pass; \
  alloc_three_all_four|alloc|NP:1 NI:3 NO:3 NV:1 QMAX:1 ALLOW:2 SAT:2 AGE_MAX:0 PACKETS:3 OLDER:7|output idle while a front flit for it is grantable; \
  alloc_three_steady|alloc|NP:1 NI:3 NO:3 NV:1 QMAX:1 ALLOW:2 SAT:2 AGE_MAX:0 PACKETS:3 OLDER_STEADY:3|pass; \
  alloc_three_steady_no_pass_set|alloc|NP:1 NI:3 NO:3 NV:1 QMAX:1 ALLOW:2 SAT:2 AGE_MAX:0 PACKETS:3 OLDER_STEADY:3 PASS_SET:false|output idle while a front flit for it is grantable

.PHONY: model
model:
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	runs='$(MODEL_RUNS)'; \
	IFS=';'; \
	for run in $$runs; do \
	  IFS=' '; \
	  run=$$(echo $$run); \
	  name=$$(echo "$$run" | cut -d'|' -f1); \
	  src=$$(echo "$$run" | cut -d'|' -f2); \
	  edits=$$(echo "$$run" | cut -d'|' -f3); \
	  expect=$$(echo "$$run" | cut -d'|' -f4); \
	  script=; \
	  for e in $$edits; do \
	    script="$$script s/^  $${e%%:*}: .*;/  $${e%%:*}: $${e#*:};/;"; \
	  done; \
	  sed "$$script" $(MODEL_SRC)/$$src.m > $(MODEL_DIR)/$$name.m; \
	  for e in $$edits; do \
	    grep -q "^  $${e%%:*}: $${e#*:};" $(MODEL_DIR)/$$name.m || { echo "$$name: no constant $${e%%:*}"; exit 1; }; \
	  done; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $$( [ $$src = alloc ] && echo off || echo stuttering ) \
	    --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  rc=$$?; \
	  secs=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$$name.log | tail -1); \
	  if [ $$rc -eq 124 ]; then \
	    result="FAIL (over $(MODEL_TIME) s)"; failed=1; \
	  elif [ "$$expect" = pass ]; then \
	    if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then result=PASS; \
	    else result="FAIL ($$(grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'))"; failed=1; fi; \
	  else \
	    if [ $$rc -ne 0 ] && grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | grep -qF "$$expect"; then result="PASS (counterexample: $$expect)"; \
	    else result="FAIL (expected counterexample: $$expect)"; failed=1; fi; \
	  fi; \
	  printf '%-32s %-60s %s, %s s\n' "$$name" "$$result" "$$states" "$$secs"; \
	done; \
	exit $$failed
