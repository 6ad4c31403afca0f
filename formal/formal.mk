SBY ?= sby
YOSYS ?= yosys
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

.PHONY: formal-arguments

# copies of the units with their mutants behind a parameter, made from rtl/ at each run
# word_normalizer_mutant: with SET_LAST 1 the valid of the last register stage is set in reset (mutant 92),
# with SET_LAST 2 it also stays set from then on, and with SET_LAST 3 the last stage's clock gate is held open
# (mutants 29 and 98 of sign-off's own draw)
$(FORMAL_DIR)/word_normalizer_mutant.sv: rtl/word_normalizer.sv
	@mkdir -p $(FORMAL_DIR)
	sed -e 's/^module word_normalizer #(/module word_normalizer_mutant #(\n  parameter int SET_LAST = 0,/' \
	  -e "s/stage_valid <= 1'b0;/stage_valid <= SET_LAST != 0 \&\& (CUT >> (step + 1)) == '0;/" \
	  -e "s/stage_valid <= step_valid\[step\];/stage_valid <= step_valid[step] || (SET_LAST == 2 \&\& (CUT >> (step + 1)) == '0 \&\& stage_valid);/" \
	  -e "s/\.enable      (step_valid\[step\] | rst),/.enable      (step_valid[step] | rst | (SET_LAST == 3 \&\& (CUT >> (step + 1)) == '0)),/" \
	  $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 5 || { echo "formal: the normalizer mutant was not made"; rm -f $@; exit 1; }

# drain_mutant: the drain with that normalizer in bank MUTANT_BANK
$(FORMAL_DIR)/drain_mutant.sv: rtl/drain.sv
	@mkdir -p $(FORMAL_DIR)
	sed -e 's/^module drain #(/module drain_mutant #(\n  parameter int SET_LAST    = 1,\n  parameter int MUTANT_BANK = 6,/' \
	  -e 's/word_normalizer u_normalizer (/word_normalizer_mutant #(.SET_LAST(bank == MUTANT_BANK ? SET_LAST : 0)) u_normalizer (/' \
	  $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 4 || { echo "formal: the drain mutant was not made"; rm -f $@; exit 1; }

# tile_bank_mutant: MUTATION 1 sets merge_report in reset (mutant 94), 2 opens the merge clock gate in every
# cycle (mutant 100), 3 keeps merge_report set through the clear sweep after reset, and 4 opens the merge gate
# and drops merge_valid from the forwarding compare
$(FORMAL_DIR)/tile_bank_mutant.sv: rtl/tile_bank.sv
	@mkdir -p $(FORMAL_DIR)
	sed -e 's/^module tile_bank #(/module tile_bank_mutant #(\n  parameter int MUTATION = 1,/' \
	  -e "s/merge_report <= 1'b0;/merge_report <= MUTATION == 1 || MUTATION == 3;/" \
	  -e '/merge_report <= MUTATION/!s/merge_report <= \(.*\);/merge_report <= (MUTATION == 3 \&\& sweep_busy) || (\1);/' \
	  -e '/clk_gate u_merge_gate (/,/);/s/\.enable\( *\)(\(.*\)),/.enable\1(MUTATION == 2 || MUTATION == 4 || (\2)),/' \
	  -e 's/assign same_word\( *\)= merge_valid \&/assign same_word\1= (merge_valid | MUTATION == 4) \&/' \
	  $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 6 || { echo "formal: the tile bank mutant was not made"; rm -f $@; exit 1; }

# ring_node_mutant: the copy of the write data loads in every cycle but the start cycle of an access (COPY 1,
# mutant 107), or only in the cycle that ends an access (COPY 2)
define ring_copy_load
  always_ff @(posedge clk_core) begin
    if (COPY == 1 ? !(!core_busy && !core_ack && req_seen) : core_busy && acc_done) begin
      copy_wdata <= hold_wdata;
    end
  end

endmodule
endef
export ring_copy_load

$(FORMAL_DIR)/ring_node_mutant.sv: rtl/ring_node.sv
	@mkdir -p $(FORMAL_DIR)
	{ sed -e 's/^module ring_node (/module ring_node_mutant #(\n  parameter int COPY = 1\n) (/' \
	  -e '/^ *copy_wdata <= hold_wdata;$$/d' -e '/^endmodule/d' $<; printf '%s\n' "$$ring_copy_load"; } > $@
	@test "$$(diff $< $@ | grep -c '^[<>]')" = 11 || { echo "formal: the ring node mutant was not made"; rm -f $@; exit 1; }

# the registers and arrays of each unit as written in rtl/, listed at each run
DRAIN_SOURCES := rtl/cell_models/ICGx1_ASAP7_75t_L.v rtl/clk_gate.sv rtl/run_queue.sv rtl/divide_step.sv \
  rtl/word_normalizer.sv rtl/drain.sv
BANK_SOURCES := rtl/cell_models/ICGx1_ASAP7_75t_L.v rtl/clk_gate.sv rtl/macro_models/fakeregfile_128x64.sv \
  rtl/sram_2p_128x64.sv rtl/tile_bank.sv
RING_SOURCES := rtl/sync_bit.sv rtl/ring_node.sv

$(FORMAL_DIR)/registers_drain.txt: $(DRAIN_SOURCES)
$(FORMAL_DIR)/registers_tile_bank.txt: $(BANK_SOURCES)
$(FORMAL_DIR)/registers_ring_node.txt: $(RING_SOURCES)

# the harnesses' register files are free models, so the macro's own registers are left out
$(FORMAL_DIR)/registers_%.txt:
	@mkdir -p $(FORMAL_DIR)
	$(YOSYS) -q -p 'plugin -i slang; read_slang --top $* $^; proc; opt_clean; tee -q -o $@.all select -list t:$$*ff* %x:+[Q] t:$$*ff* %d m:* %u'
	sed -e 's|^[^/]*/||' $@.all | grep -v -e '^\$$' -e '^u_ram\.u_macro\.' | sort > $@
	@test -s $@ || { echo "formal: no registers listed for $*"; rm -f $@; exit 1; }

# checkers of the register pairs. The exclusions are the registers that the harness checks itself: for
# mutants 92 and 94 bank 6's normalizer, its slots 10 and 14 and the fill flags, fs_data, and bank 6's report
# and read-out registers, and for mutant 107 the copy of the write data.
DRAIN_EXCLUDED := ^g_norm\[6\]\.|^filled$$|^g_buffer\[[01]\]\.g_slot\[(10|14)\]\.stored$$|^fs_data$$
BANK_EXCLUDED := ^(merge_report|clr_valid|clr_word|clr_data)$$

$(FORMAL_DIR)/drain_registers.sv: $(FORMAL_DIR)/registers_drain.txt formal/register_pairs.awk
	awk -v module=drain_registers -v parent=drain_reset -v stages='g_norm[6].u_normalizer.' -v exclude='$(DRAIN_EXCLUDED)' -f formal/register_pairs.awk $< > $@

$(FORMAL_DIR)/bank_registers.sv: $(FORMAL_DIR)/registers_tile_bank.txt formal/register_pairs.awk
	awk -v module=bank_registers -v parent=bank_pair -v exclude='$(BANK_EXCLUDED)' -f formal/register_pairs.awk $< > $@

$(FORMAL_DIR)/ring_registers.sv: $(FORMAL_DIR)/registers_ring_node.txt formal/register_pairs.awk
	awk -v module=ring_registers -v parent=ring_copy -v exclude='^copy_wdata$$' -f formal/register_pairs.awk $< > $@

# mutants 92, 94, 100 and 107 of the draws with seeds 2 and 3: each proof must pass, and each variant that
# changes an output must fail with a trace, as must copy_free, the ring node without the clock and access
# assumptions, and copy_func_live, the variant that copy_live is to mode func
ARGUMENT_SOURCES := $(FORMAL_DIR)/word_normalizer_mutant.sv $(FORMAL_DIR)/drain_mutant.sv \
  $(FORMAL_DIR)/tile_bank_mutant.sv $(FORMAL_DIR)/ring_node_mutant.sv $(FORMAL_DIR)/drain_registers.sv \
  $(FORMAL_DIR)/bank_registers.sv $(FORMAL_DIR)/ring_registers.sv

formal-arguments: $(ARGUMENT_SOURCES)
	@status=0; for run in bank_mutants:merge_gate bank_mutants:merge_gate_live bank_mutants:normalizer_valid bank_mutants:normalizer_gate \
	  bank_mutants:normalizer_valid_live bank_mutants:report_reset bank_mutants:report_reset_live \
	  ring_copy:copy_shift ring_copy:copy_func ring_copy:copy_free ring_copy:copy_live ring_copy:copy_func_live; do \
	  file=$${run%%:*}; task=$${run#*:}; \
	  case $$task in *_live|copy_free) want=FAIL;; *) want=PASS;; esac; \
	  rm -rf $(FORMAL_DIR)/$${file}_$$task; \
	  FORMAL_DIR=$(FORMAL_DIR) $(SBY) -f -d $(FORMAL_DIR)/$${file}_$$task formal/$$file.sby $$task > $(FORMAL_DIR)/$${file}_$$task.log 2>&1; \
	  set -- $$(cat $(FORMAL_DIR)/$${file}_$$task/status 2>/dev/null || echo NONE); got=$$1; \
	  if [ $$want = FAIL ] && ! ls $(FORMAL_DIR)/$${file}_$$task/engine_*/trace*.vcd > /dev/null 2>&1; then got="$$got without a trace"; fi; \
	  if [ "$$got" = $$want ]; then echo "PASS formal $$file $$task: $$got in $${3:-?} s, as required"; \
	  else echo "FAIL formal $$file $$task: $$got, $$want required (see $(FORMAL_DIR)/$${file}_$$task.log)"; status=1; fi; \
	done; exit $$status
