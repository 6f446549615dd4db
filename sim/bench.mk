# top-level bench at CONE_TRACKS = 16, the capacity the latency limit is written for
CONE16 := build/bench-cone16
CONE16_CASE := tests/cases/workload16
CONE16_IDLE := 16 4

ifndef RTL
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
endif

.PHONY: bench-cone16
bench-cone16: $(foreach idle,$(CONE16_IDLE),$(CONE16)/workload16_idle$(idle).log)
	python3 scripts/checks/bench_figures.py $^

BENCH_SOURCES := $(RTL) sim/fakeram7_64x256.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv \
  tests/unit/icg_model.sv tb/melaleuca_ipt_tb.sv tests/unit/odd_tb.sv

# $(call odd_bench,CONE_TRACKS,folder): the top-level bench around a block of that capacity
odd_bench = @mkdir -p $(2); \
  verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module odd_tb -GCONE_TRACKS=$(1) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Mdir $(2)/obj -o odd_tb $(BENCH_SOURCES) \
  > $(2)/build.log 2>&1 || (tail -20 $(2)/build.log; false)

$(CONE16)/obj/odd_tb: $(BENCH_SOURCES)
	$(call odd_bench,16,$(CONE16))

$(CONE16)/workload16_idle%.log: $(CONE16)/obj/odd_tb $(CONE16_CASE)/stim.txt $(CONE16_CASE)/expect.txt
	$< +test=workload +case=workload16 +idle=$* +period_ns=0.943 > $@ 2>&1 || (tail -5 $@; false)

# the staging case on the top-level bench at the built CONE_TRACKS = 10, at two idle patterns;
# sign-off's bench list is full (twelve runs), so the case runs here, in CI and in make signoff
STAGING := build/bench-staging
STAGING_IDLE := 16 4

.PHONY: bench-staging
bench-staging: $(foreach idle,$(STAGING_IDLE),$(STAGING)/staging_idle$(idle).log)
	@for log in $^; do \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$log"; \
	  else grep -m 3 'error\|BENCH' $$log; echo "FAIL  $$log"; exit 1; fi; \
	done

$(STAGING)/obj/odd_tb: $(BENCH_SOURCES)
	$(call odd_bench,10,$(STAGING))

# a failing run keeps its log for the report and fails the target above
$(STAGING)/staging_idle%.log: $(STAGING)/obj/odd_tb tests/cases/staging/stim.txt tests/cases/staging/expect.txt
	-$< +case=staging +idle=$* +period_ns=0.943 > $@ 2>&1
