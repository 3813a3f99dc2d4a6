BUILD := ../build/model
RUMUR := rumur --threads 2 --set-capacity 1000000000
CFLAGS := -O2 -mcx16
MESSAGE_FAULTS := 1 2 3 4
PIPELINE_FAULTS := 1 2 3 4 5 6 7 8 9

# tier_pipeline runs three times: one entry to depth 20 (evictions, chains
# on one book), two entries to depth 10 (two books in flight at once), and
# two entries and four blocks from two books of two leaves each with the
# pool empty, to depth 6 (both chain engines busy)
SINGLE := s/^  ENTRIES: .*;/  ENTRIES: 1;/
PAIR := s/^  ENTRIES: .*;/  ENTRIES: 2;/
ENGINES := s/^  ENTRIES: .*;/  ENTRIES: 2;/; s/^  BLOCKS: .*;/  BLOCKS: 4;/; s/^  PRESET: .*;/  PRESET: 2;/
SINGLE_BOUND := 20
PAIR_BOUND := 10
ENGINES_BOUND := 6

.PHONY: all broken clean

all: $(BUILD)/tier_messages.pass $(BUILD)/tier_pipeline_single.pass $(BUILD)/tier_pipeline_pair.pass \
	$(BUILD)/tier_pipeline_engines.pass

$(BUILD):
	mkdir -p $@

$(BUILD)/tier_messages: tier_messages.m | $(BUILD)
	$(RUMUR) tier_messages.m --output $@.c
	cc $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/tier_pipeline_single: tier_pipeline.m | $(BUILD)
	sed '$(SINGLE)' tier_pipeline.m | $(RUMUR) --bound $(SINGLE_BOUND) --output $@.c
	cc $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/tier_pipeline_pair: tier_pipeline.m | $(BUILD)
	sed '$(PAIR)' tier_pipeline.m | $(RUMUR) --bound $(PAIR_BOUND) --output $@.c
	cc $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/tier_pipeline_engines: tier_pipeline.m | $(BUILD)
	sed '$(ENGINES)' tier_pipeline.m | $(RUMUR) --bound $(ENGINES_BOUND) --output $@.c
	cc $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	$< > $<.log 2>&1 || { tail -40 $<.log; exit 1; }
	grep -q "No error found" $<.log
	grep -A2 "State Space Explored" $<.log | tail -1
	touch $@

# every broken rule must give a violation in one of the pipeline runs
broken: | $(BUILD)
	set -e; for fault in $(MESSAGE_FAULTS); do \
	  out=$(BUILD)/messages_fault$$fault; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' tier_messages.m | $(RUMUR) --output $$out.c; \
	  cc $(CFLAGS) -o $$out $$out.c -lpthread; \
	  if $$out > $$out.log 2>&1; then echo "tier_messages fault $$fault: no violation"; exit 1; fi; \
	  echo "tier_messages fault $$fault: $$(grep -A3 'error trace' $$out.log | sed -n 3p)"; \
	done
	set -e; for fault in $(PIPELINE_FAULTS); do \
	  out=$(BUILD)/pipeline_fault$$fault; found=; \
	  for run in "pair@$(PAIR)@$(PAIR_BOUND)" "engines@$(ENGINES)@$(ENGINES_BOUND)" \
	      "single@$(SINGLE)@$(SINGLE_BOUND)"; do \
	    name=$${run%%@*}; size=$${run#*@}; size=$${size%@*}; bound=$${run##*@}; \
	    sed -e 's/^  FAULT: 0;/  FAULT: '$$fault';/' -e "$$size" tier_pipeline.m \
	      | $(RUMUR) --bound $$bound --output $$out.c; \
	    cc $(CFLAGS) -o $$out $$out.c -lpthread; \
	    if ! $$out > $$out.log 2>&1; then found=$$name; break; fi; \
	  done; \
	  if [ -z "$$found" ]; then echo "tier_pipeline fault $$fault: no violation"; exit 1; fi; \
	  echo "tier_pipeline fault $$fault ($$found): $$(grep -A3 'error trace' $$out.log | sed -n 3p)"; \
	done

clean:
	rm -rf $(BUILD)
