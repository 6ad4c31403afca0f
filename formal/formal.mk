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

.PHONY: formal-seeds

# the mutant of the FIFO's read clear, and a copy that never clears the read pointer
$(FORMAL_DIR)/det_fifo_mutant.sv: rtl/det_fifo.sv
	@mkdir -p $(FORMAL_DIR)
	sed -e "s/assign read_clear = halt_req && write_done_seen;/assign read_clear = halt_req;/" \
	  -e "s/^module det_fifo /module det_fifo_mutant /" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 2 || { echo "formal: the FIFO mutant was not made"; rm -f $@; exit 1; }

$(FORMAL_DIR)/det_fifo_never_clear.sv: rtl/det_fifo.sv
	@mkdir -p $(FORMAL_DIR)
	sed -e "s/assign read_clear = halt_req && write_done_seen;/assign read_clear = 1'b0;/" \
	  -e "s/^module det_fifo /module det_fifo_mutant /" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 2 || { echo "formal: the FIFO copy was not made"; rm -f $@; exit 1; }

# a copy of the drain that clears a buffer's sent flags once both beats have left
$(FORMAL_DIR)/drain_sent_cleared.sv: rtl/drain.sv
	@mkdir -p $(FORMAL_DIR)
	sed -e "/if (sent\[buffer\]\[~pick_beat\]) begin/{n;s/buffer_busy\[buffer\] <= 1'b0;/&\n          sent[buffer]        <= 2'd0;/}" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "formal: the sent flags were not cleared"; rm -f $@; exit 1; }

# mutants 7, 90 and 99 of the draws with seeds 2 and 3: each proof and the cover must pass, and each variant
# that changes an output must fail with a trace
formal-seeds: $(FORMAL_DIR)/det_fifo_mutant.sv $(FORMAL_DIR)/det_fifo_never_clear.sv $(FORMAL_DIR)/drain_sent_cleared.sv
	@status=0; for run in drain_mutants:gate_wait drain_mutants:gate_wait_bit3 drain_mutants:pick \
	  drain_mutants:pick_sent_cleared fifo_clear:proof fifo_clear:never_clear fifo_clear:reach; do \
	  file=$${run%%:*}; task=$${run#*:}; \
	  case $$task in gate_wait_bit3|pick_sent_cleared|never_clear) want=FAIL;; *) want=PASS;; esac; \
	  rm -rf $(FORMAL_DIR)/$${file}_$$task; \
	  FORMAL_DIR=$(FORMAL_DIR) $(SBY) -f -d $(FORMAL_DIR)/$${file}_$$task formal/$$file.sby $$task > $(FORMAL_DIR)/$${file}_$$task.log 2>&1; \
	  set -- $$(cat $(FORMAL_DIR)/$${file}_$$task/status 2>/dev/null || echo NONE); got=$$1; \
	  if [ $$want = FAIL ] && ! ls $(FORMAL_DIR)/$${file}_$$task/engine_*/trace.vcd > /dev/null 2>&1; then got="$$got without a trace"; fi; \
	  if [ "$$got" = $$want ]; then echo "PASS formal $$file $$task: $$got in $${3:-?} s, as required"; \
	  else echo "FAIL formal $$file $$task: $$got, $$want required (see $(FORMAL_DIR)/$${file}_$$task.log)"; status=1; fi; \
	done; exit $$status

.PHONY: formal-lane

# a copy of the lane whose next head misses the write into an empty ring
$(FORMAL_DIR)/warp_lane_stale_head.sv: rtl/warp_lane.sv
	@mkdir -p $(FORMAL_DIR)
	sed -e "s/(load_buffer || (write_buffer \&\& buffer_count == 3'd0) || rst)/(load_buffer || rst)/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "formal: the next head's write was not removed"; rm -f $@; exit 1; }

# proof: the lane's outputs equal release 1.2's in every cycle, with scan_en held low and both lanes started
# from zeros; invariant and reach: the lane's ring invariant from any power-up state with a reset first, and
# its cover; the stale copy must fail the invariant with a trace
formal-lane: $(FORMAL_DIR)/warp_lane_stale_head.sv
	@status=0; for task in proof invariant reach stale_head; do \
	  case $$task in stale_head) want=FAIL;; *) want=PASS;; esac; \
	  rm -rf $(FORMAL_DIR)/lane_$$task; \
	  FORMAL_DIR=$(FORMAL_DIR) $(SBY) -f -d $(FORMAL_DIR)/lane_$$task formal/lane_equivalence.sby $$task > $(FORMAL_DIR)/lane_$$task.log 2>&1; \
	  set -- $$(cat $(FORMAL_DIR)/lane_$$task/status 2>/dev/null || echo NONE); got=$$1; \
	  if [ $$want = FAIL ] && ! ls $(FORMAL_DIR)/lane_$$task/engine_*/trace.vcd > /dev/null 2>&1; then got="$$got without a trace"; fi; \
	  if [ "$$got" = $$want ]; then echo "PASS formal lane $$task: $$got in $${3:-?} s, as required"; \
	  else echo "FAIL formal lane $$task: $$got, $$want required (see $(FORMAL_DIR)/lane_$$task.log)"; status=1; fi; \
	done; exit $$status
