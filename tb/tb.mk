# Testbench targets: bench (Verilator, as sign-off runs it), sim (the simulator), xprop, model-test

TB_RTL ?= rtl/hb_pkg.sv $(filter-out rtl/hb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODELS := tb/models/fakeram7_2048x39.v tb/cells/ICGx1_ASAP7_75t_L.v
TB_BENCH := tb/mataro_hb_tb.sv
TB_BUILD ?= build/tb
TB_PERIOD_NS := 0.8889
TB_SEED ?= 1
TB_THREADS ?= 3

# One entry per run; commas stand for the spaces between plusargs
TB_RUNS := test=literals test=copies test=errors test=backpressure test=resets test=host test=lz4like \
	test=random,seed=1 test=random,seed=2 test=latency test=workload test=injection

TB_COMMA := ,
TB_BIN := $(TB_BUILD)/verilator/Vmataro_hb_tb

.PHONY: bench sim xprop model-test cases

# VERILATOR BUILD
$(TB_BIN): $(TB_RTL) $(TB_MODELS) $(TB_BENCH)
	mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(TB_THREADS) --top-module mataro_hb_tb -Mdir $(TB_BUILD)/verilator \
	  $(TB_RTL) $(TB_MODELS) $(TB_BENCH) > $(TB_BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/verilator.log; exit 1; }

# BENCH RUNS
bench: $(TB_BIN)
	@mkdir -p $(TB_BUILD)/logs
	@status=0; total=0; \
	for run in $(TB_RUNS); do \
	  args="+$$(echo $$run | sed 's/$(TB_COMMA)/ +/g')"; \
	  log=$(TB_BUILD)/logs/$$(echo $$run | tr '=' '_').log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(TB_BIN) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(sed -n '/^- .*: Verilog \$$finish/q;/^- S i m u l a t i o n/q;p' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-24s %s %6.2f s  %s\n' "$$run" $$verdict $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; exit $$status

# SIMULATOR RUNS
$(TB_BUILD)/bench.f: $(TB_RTL) $(TB_MODELS) $(TB_BENCH)
	mkdir -p $(TB_BUILD)
	printf '%s\n' --timescale 1ns/1ps $(TB_RTL) $(TB_MODELS) $(TB_BENCH) > $@

$(TB_BUILD)/xprop.f: $(TB_RTL) $(TB_MODELS) tb/xprop_tb.sv
	mkdir -p $(TB_BUILD)
	printf '%s\n' --timescale 1ns/1ps $(TB_RTL) $(TB_MODELS) tb/xprop_tb.sv > $@

sim: $(TB_BUILD)/bench.f
	@mkdir -p $(TB_BUILD)/sim
	@status=0; \
	for run in $(TB_RUNS); do \
	  args="+$$(echo $$run | sed 's/$(TB_COMMA)/ +/g')"; \
	  log=$(TB_BUILD)/sim/$$(echo $$run | tr '=' '_').log; \
	  tools/sim.sh mataro_hb_tb $(TB_BUILD)/bench.f $(TB_SEED) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-24s %s\n' "$$run" $$verdict; \
	done; exit $$status

xprop: $(TB_BUILD)/xprop.f
	tools/sim.sh xprop_tb $(TB_BUILD)/xprop.f $(TB_SEED) +period_ns=$(TB_PERIOD_NS)

# REFERENCE MODEL
# The random runs read tests/cases, which hold for one NEAR_BYTES; remake them after it changes
cases:
	python3 model/gen_cases.py

model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/test_model.py
