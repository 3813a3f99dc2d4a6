BUILD := ../build/model
RUMUR := rumur --threads 2 --set-capacity 1000000000
CFLAGS := -O2 -mcx16
MESSAGE_FAULTS := 1 2 3 4
PIPELINE_FAULTS := 1 2 3 4 5 6 7

# tier_pipeline runs twice: one entry to depth 20 (evictions, long chains)
# and two entries to depth 10 (two books in flight at once)
SINGLE := sed 's/^  ENTRIES: .*;/  ENTRIES: 1;/'
PAIR := sed 's/^  ENTRIES: .*;/  ENTRIES: 2;/'
SINGLE_BOUND := 20
PAIR_BOUND := 10

.PHONY: all broken clean

all: $(BUILD)/tier_messages.pass $(BUILD)/tier_pipeline_single.pass $(BUILD)/tier_pipeline_pair.pass

$(BUILD):
	mkdir -p $@

$(BUILD)/tier_messages: tier_messages.m | $(BUILD)
	$(RUMUR) tier_messages.m --output $@.c
	cc $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/tier_pipeline_single: tier_pipeline.m | $(BUILD)
	$(SINGLE) tier_pipeline.m | $(RUMUR) --bound $(SINGLE_BOUND) --output $@.c
	cc $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/tier_pipeline_pair: tier_pipeline.m | $(BUILD)
	$(PAIR) tier_pipeline.m | $(RUMUR) --bound $(PAIR_BOUND) --output $@.c
	cc $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	$< > $<.log 2>&1 || { tail -40 $<.log; exit 1; }
	grep -q "No error found" $<.log
	grep -A2 "State Space Explored" $<.log | tail -1
	touch $@

# every broken rule must give a violation
broken: | $(BUILD)
	set -e; for fault in $(MESSAGE_FAULTS); do \
	  out=$(BUILD)/messages_fault$$fault; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' tier_messages.m | $(RUMUR) --output $$out.c; \
	  cc $(CFLAGS) -o $$out $$out.c -lpthread; \
	  if $$out > $$out.log 2>&1; then echo "tier_messages fault $$fault: no violation"; exit 1; fi; \
	  echo "tier_messages fault $$fault: $$(grep -A3 'error trace' $$out.log | sed -n 3p)"; \
	done
	set -e; for fault in $(PIPELINE_FAULTS); do \
	  out=$(BUILD)/pipeline_fault$$fault; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' tier_pipeline.m | $(PAIR) \
	    | $(RUMUR) --bound $(PAIR_BOUND) --output $$out.c; \
	  cc $(CFLAGS) -o $$out $$out.c -lpthread; \
	  if $$out > $$out.log 2>&1; then \
	    sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' tier_pipeline.m | $(SINGLE) \
	      | $(RUMUR) --bound $(SINGLE_BOUND) --output $$out.c; \
	    cc $(CFLAGS) -o $$out $$out.c -lpthread; \
	    if $$out > $$out.log 2>&1; then echo "tier_pipeline fault $$fault: no violation"; exit 1; fi; \
	  fi; \
	  echo "tier_pipeline fault $$fault: $$(grep -A3 'error trace' $$out.log | sed -n 3p)"; \
	done

clean:
	rm -rf $(BUILD)
