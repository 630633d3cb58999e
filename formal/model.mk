MODEL_SRC ?= formal
MODEL_BUILD ?= build/formal
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=gnu11 -O2 -mcx16
RUMUR ?= rumur
MODELS ?= token_link copy_pipeline

# Sed edits hold no spaces, so \s and . stand for them.

# The copy model with five streams, the first four of one 1-byte literal
# each, and out_tready high. Its short streams keep one write register busy,
# which sets the least NEAR_BYTES.
COPY_DEPTH_EDIT = s/STREAMS:\s2;/STREAMS:5;/;s/RUN_BYTES:\s10;/RUN_BYTES:16;/;s/LONG_STREAM:\s0;/LONG_STREAM:4;/;s/LONG_BYTES:\s10;/LONG_BYTES:12;/;s/NEAR_BYTES:\s7;/NEAR_BYTES:8;/;s/FAR_CROSSING:\sfalse;/FAR_CROSSING:true;/;s/SHORT_BYTES:\s2;/SHORT_BYTES:1;/;s/SHORT_SINGLE:\sfalse;/SHORT_SINGLE:true;/;s/MATCH_MAX:\s4;/MATCH_MAX:2;/;s/BACK_PRESSURE:\strue;/BACK_PRESSURE:false;/

# Each entry: run name|model|sed edit of its constants
MODEL_CONFIGS ?= copy_depth|copy_pipeline|$(COPY_DEPTH_EDIT)

# Each entry: model|sed edit|pattern of the message that the edited model
# must report. The checker's threads race to the first error, so a mutant
# that breaks two rules may report either.
MODEL_MUTANTS = \
  token_link|s/COUNT_IN_FLIGHT:\strue;/COUNT_IN_FLIGHT:false;/|beat.arrives.at.a.full.output.buffer \
  copy_pipeline|s/WRITE_PARITY:\s1;/WRITE_PARITY:0;/|read.and.write.in.one.bank.on.one.edge \
  copy_pipeline|s/NEAR_BYTES:\s7;/NEAR_BYTES:6;/|write.is.still.pending \
  copy_pipeline|$(COPY_DEPTH_EDIT);s/NEAR_BYTES:8;/NEAR_BYTES:7;/|write.is.still.pending \
  copy_pipeline|s/RUN_BYTES:\s10;/RUN_BYTES:11;/;s/LONG_BYTES:\s10;/LONG_BYTES:11;/;s/last_seq\s:=\sseq_of(p.beat.dest\s+\sp.beat.length\s-\s1);/last_seq:=seq_of(p.beat.dest+(p.beat.is_match?0:p.beat.length-1));/|staging.register.has.no.room\|write.is.still.pending \
  copy_pipeline|s/if\si\s<\sx.length\sthen/if(i<x.length\&(x.is_match->offset_of(x.dest)%LINE_BYTES+i<LINE_BYTES))then/|staging.register.out.of.order\|tlast.before.every.byte\|near.buffer.does.not.hold \
  copy_pipeline|s/b.length\s:=\sLINE_BYTES;/b.length:=LINE_BYTES-offset_of(dest)%LINE_BYTES;/|before.the.last.carries.less.than.a.line \
  copy_pipeline|s/FAR_CROSSING:\sfalse;/FAR_CROSSING:true;/|SRAM.crosses.a.line..not.hit \
  copy_pipeline|s/STAGE_LINES:\s4;/STAGE_LINES:2;/|waits.for.a.staging.line.without.back-pressure \
  copy_pipeline|s/ROOM_STALL:\strue;/ROOM_STALL:false;/|staging.register.has.no.room \
  copy_pipeline|s/line_done(s)\s.\sstage\[s\].aged/line_done(s)/|waits.more.than.two.edges \
  copy_pipeline|s/elsif\stoken.valid\sthen/elsif(token.valid\&!(beat.valid\&beat.is_match\&!beat.near))then/|idles.on.a.token.without.back-pressure \
  copy_pipeline|s/return\s!write_reg.*WRITE_PARITY;/return(true);/|bank.write.register.still.holds.a.word \
  copy_pipeline|s/END_STALL:\strue;/END_STALL:false;/|two.empty.last.beats.owed.at.once \
  copy_pipeline|s/END_IN_FLIGHT:\strue;/END_IN_FLIGHT:false;/|two.empty.last.beats.owed.at.once \
  copy_pipeline|s/LATENCY_LITERAL:\s6;/LATENCY_LITERAL:5;/|later.than.its.latency.bound \
  copy_pipeline|s/LATENCY_NEAR:\s7;/LATENCY_NEAR:6;/|later.than.its.latency.bound \
  copy_pipeline|s/LATENCY_FAR:\s7;/LATENCY_FAR:6;/|later.than.its.latency.bound

.PHONY: model model-mutants model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# BUILD AND RUN ONE MODEL
# $(1) model source, $(2) output name
define model_run
$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$(2).c $(1) > $(MODEL_BUILD)/$(2).gen.log 2>&1 \
  || { cat $(MODEL_BUILD)/$(2).gen.log >&2; exit 1; }; \
$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread || exit 1; \
start=$$(date +%s); \
timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1; \
rc=$$?; \
echo "$(2): exit $$rc after $$(( $$(date +%s) - start )) s"; \
grep -E "states, .* rules fired|error\(s\) found|No error found|failed" $(MODEL_BUILD)/$(2).log | sed 's/^[[:space:]]*/  /'
endef

# An edited copy of a model must change, so that a stale pattern is caught.
# $(1) model, $(2) sed edit, $(3) output name
define model_edit
sed "$(2)" $(MODEL_SRC)/$(1).m > $(MODEL_BUILD)/$(3).m; \
if cmp -s $(MODEL_SRC)/$(1).m $(MODEL_BUILD)/$(3).m; then \
  echo "$(3): edit '$(2)' changed nothing"; fail=1; continue; \
fi
endef

model: model-tool
	@fail=0; \
	for m in $(MODELS); do \
	  $(call model_run,$(MODEL_SRC)/$$m.m,$$m); \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$m.log; then \
	    echo "$$m: FAIL (log in $(MODEL_BUILD)/$$m.log)"; fail=1; \
	  fi; \
	done; \
	for entry in $(foreach e,$(MODEL_CONFIGS),'$(e)'); do \
	  name=$${entry%%|*}; rest=$${entry#*|}; m=$${rest%%|*}; edit=$${rest#*|}; \
	  $(call model_edit,$$m,$$edit,$$name); \
	  $(call model_run,$(MODEL_BUILD)/$$name.m,$$name); \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name: FAIL (log in $(MODEL_BUILD)/$$name.log)"; fail=1; \
	  fi; \
	done; \
	exit $$fail

# Each edited model must fail with its own message, so that the checks are
# seen to catch the fault they are written for.
model-mutants: model-tool
	@fail=0; n=0; \
	for entry in $(foreach e,$(MODEL_MUTANTS),'$(e)'); do \
	  m=$${entry%%|*}; rest=$${entry#*|}; edit=$${rest%%|*}; message=$${rest#*|}; \
	  n=$$((n + 1)); name=$$m.mutant$$n; \
	  $(call model_edit,$$m,$$edit,$$name); \
	  $(call model_run,$(MODEL_BUILD)/$$name.m,$$name); \
	  if [ $$rc -ne 0 ] && grep -q "$$message" $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name: fails as expected ($$message)"; \
	  else \
	    echo "$$name: FAIL, expected '$$message'"; fail=1; \
	  fi; \
	done; \
	exit $$fail

# MUTANT PROOFS
# Each entry: sby task|status it must end with. The proofs show survivors of
# the sign-off mutant run to change no output; the FAIL entries are visible
# mutations of the same places, or the same mutant with the reset below its
# minimum length, so each set-up is seen to give a counterexample. Every patch in formal/mutants is applied to a copy of its
# RTL file, and a second copy takes the module name with _mutant added.
# search_after_third (about 7 minutes) and fourth_word_bound (undecided at
# its 600 s limit) are left out; name them in MUTANT_TASKS to run them.
MUTANT_BUILD ?= build/formal/mutants
MUTANT_TASKS ?= hold_data_enable|PASS second_lane_ten|PASS second_lane_bound|PASS \
  fourth_word_feed|PASS line_slot_one|PASS literal_lane_ten|PASS \
  search_after_first|FAIL second_lane_every|FAIL count_uncapped|FAIL room_without_retire|FAIL \
  line_slot_three|FAIL literal_lane_six|FAIL corr_words_reset|PASS corr_words_short_reset|FAIL \
  bank_idle_in_reset|PASS pending_kept_in_reset|FAIL enable_reset|PASS enable_short_reset|FAIL \
  bank_lanes_in_reset|PASS bank_lanes_at_reset|FAIL
MUTANT_PATCHES := $(basename $(notdir $(wildcard formal/mutants/*.patch)))

.PHONY: mutant-proofs mutant-sources

mutant-sources:
	@command -v sby >/dev/null 2>&1 || { echo "mutant-proofs: sby not found" >&2; exit 1; }
	@rm -rf $(MUTANT_BUILD)
	@for name in $(MUTANT_PATCHES); do \
	  file=$$(sed -n '1s/^--- //p' formal/mutants/$$name.patch); \
	  module=$$(basename $$file .sv); \
	  dir=$$(realpath -m $(MUTANT_BUILD)/src/$$name); \
	  mkdir -p $$dir; \
	  cp $$file $$dir/$$module.sv; \
	  patch -s $$dir/$$module.sv < formal/mutants/$$name.patch || exit 1; \
	  sed "s/^module $$module /module $${module}_mutant /" $$dir/$$module.sv > $$dir/$${module}_mutant.sv; \
	  grep -q "^module $${module}_mutant " $$dir/$${module}_mutant.sv \
	    || { echo "$$name: module $$module not renamed" >&2; exit 1; }; \
	done

mutant-proofs: mutant-sources
	@fail=0; \
	for entry in $(foreach e,$(MUTANT_TASKS),'$(e)'); do \
	  task=$${entry%|*}; want=$${entry#*|}; \
	  start=$$(date +%s); \
	  MUTANT_SRC=$(MUTANT_BUILD)/src sby -f -d $(MUTANT_BUILD)/$$task formal/mutants/mutants.sby $$task \
	    > $(MUTANT_BUILD)/$$task.log 2>&1; \
	  status=$$(cut -d' ' -f1 $(MUTANT_BUILD)/$$task/status 2>/dev/null); \
	  echo "$$task: $${status:-ERROR} after $$(( $$(date +%s) - start )) s, expected $$want"; \
	  [ "$$status" = "$$want" ] || fail=1; \
	done; \
	exit $$fail
