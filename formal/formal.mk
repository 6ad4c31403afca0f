SBY ?= sby
FORMAL_DIR ?= $(BUILD_DIR)/formal

.PHONY: formal

# a copy of the drain that requests each bank's two words in the other order
$(FORMAL_DIR)/drain_swapped.sv: rtl/drain.sv
	@mkdir -p $(FORMAL_DIR)
	sed -e 's/column_next, count_next\[bank\]\[0\]}/column_next, ~count_next[bank][0]}/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "formal: the word order was not swapped"; rm -f $@; exit 1; }

# the proof and the cover must pass; the second word's flag and the swapped copy must fail with a trace
formal: $(FORMAL_DIR)/drain_swapped.sv
	@status=0; for task in proof reach second_word swapped; do \
	  case $$task in second_word|swapped) want=FAIL;; *) want=PASS;; esac; \
	  rm -rf $(FORMAL_DIR)/$$task; \
	  FORMAL_DIR=$(FORMAL_DIR) $(SBY) -f -d $(FORMAL_DIR)/$$task formal/drain_filled.sby $$task > $(FORMAL_DIR)/$$task.log 2>&1; \
	  set -- $$(cat $(FORMAL_DIR)/$$task/status 2>/dev/null || echo NONE); got=$$1; \
	  if [ $$want = FAIL ] && ! ls $(FORMAL_DIR)/$$task/engine_*/trace.vcd > /dev/null 2>&1; then got="$$got without a trace"; fi; \
	  if [ "$$got" = $$want ]; then echo "PASS formal $$task: $$got in $${3:-?} s, as required"; \
	  else echo "FAIL formal $$task: $$got, $$want required (see $(FORMAL_DIR)/$$task.log)"; status=1; fi; \
	done; exit $$status
