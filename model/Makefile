# Scheat-ILX models

BUILD ?= ../build/model
THREADS ?= 8
LIMIT ?= 300
MODELS := commit_handshake release_loop
COUNTEREXAMPLES := commit_handshake:RELOAD_IN_ORDER commit_handshake:REFUSE_WHILE_RELOADING \
	commit_handshake:KEEP_REFUSED release_loop:TIMEOUT_FIRST release_loop:FLUSH_GUARD \
	release_loop:ADDED_LANE_HUNT release_loop:SKIP_ON_ROW_BANK release_loop:SKIP_ALL_MEMBERS \
	release_loop:SKIP_ROW_COUNTED

.PHONY: model test counterexamples clean

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

test:
	python3 -m unittest -v test_model

# Check for rumur instead of installing it
$(BUILD)/%.c: %.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Fail on a counterexample and on a run past the time limit
$(BUILD)/%.pass: $(BUILD)/%
	@echo "checking $*"
	@rm -f $@
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -A2 "error trace for the error" $(BUILD)/$*.log; \
	tail -n 3 $(BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: FAILED, over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: passed"
	@touch $@

# Turn each rule off in a copy and expect a counterexample
counterexamples:
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@missed=0; \
	for case in $(COUNTEREXAMPLES); do \
	  model=$${case%%:*}; rule=$${case##*:}; dir=$(BUILD)/without_$$rule; \
	  mkdir -p $$dir; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" $$model.m > $$dir/$$model.m; \
	  rumur --threads $(THREADS) --pack-state off --deadlock-detection stuck \
	    --output $$dir/$$model.c $$dir/$$model.m || exit 1; \
	  cc -O2 -mcx16 -o $$dir/$$model $$dir/$$model.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$dir/$$model > $$dir/$$model.log 2>&1; status=$$?; \
	  found=$$(grep -A2 "error trace for the error" $$dir/$$model.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 1 ] && [ -n "$$found" ]; then \
	    echo "$$model without $$rule: counterexample, $$found"; \
	  else \
	    echo "$$model without $$rule: MISSED (status $$status)"; missed=1; \
	  fi; \
	done; \
	exit $$missed

clean:
	rm -rf $(BUILD)
