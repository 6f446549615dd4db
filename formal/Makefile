RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
THREADS ?= 4
BUILD ?= ../build/formal

models := buffers access

# each mutant copy breaks one rule and must fail
buffers_mutants := set-bit early-release discard-replay lane-depth no-release tag-window
access_mutants := no-age age-two quiet-zero no-withdraw ack-pulse fast-hclk

# liveness is checked only when every cover was hit, so mutants that fail on
# liveness lose their covers
covers := -e '/^ *cover ".*;$$/d' -e '/^cover "/,/;$$/d'

edit.set-bit := -e 's/^      lane\[i\] := lane\[i - 1\];$$/&\n      lane[i].set := 1 - set_select;/'
edit.early-release := -e 's/^    if capture.valid & capture.word = REPLAY_WORDS - 1 then$$/    if address.valid \& address.word = REPLAY_WORDS - 1 then/' -e 's/buffer_release(capture.buffer)/buffer_release(address.buffer)/'
edit.discard-replay := -e 's/^  if buffer\[other\].state = full then$$/  if buffer[other].state != empty then/'
edit.lane-depth := -e 's/^  LANE_STAGES: 3;$$/  LANE_STAGES: 4;/'
edit.no-release := -e '/^      buffer_release(capture.buffer);$$/d' $(covers)
edit.tag-window := -e '/^      -- tag issued again$$/,/^      endfor;$$/d'
edit.no-age := -e 's/^    elsif clk_in_reset & age = AGE then$$/    elsif clk_in_reset then/'
edit.age-two := -e 's/^  AGE: 3;$$/  AGE: 2;/'
edit.quiet-zero := -e 's/^  QUIET: 3;$$/  QUIET: 0;/'
edit.no-withdraw := -e 's/^    elsif clk_in_reset & age = AGE then$$/    elsif false then/' $(covers)
edit.ack-pulse := -e '/^    case acknowledged:$$/{n;s/^      if !seen\[access\] then$$/      if true then/}'
edit.fast-hclk := -e 's/^  MIN_CLK: 4;$$/  MIN_CLK: 3;/'

first_error := awk '/error trace for the error|violated:/ { found = 1; if (/violated/) { print; exit } next } found && NF { print; exit }'

.PHONY: all $(models) mutants
.SECONDARY:

all: $(models)

$(models): %: $(BUILD)/%
	$(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -E 'cover|violated|failed|error|states,' $(BUILD)/$*.log; \
	exit $$status

mutants: $(addprefix mutant-buffers-,$(buffers_mutants)) $(addprefix mutant-access-,$(access_mutants))

mutant-%: $(BUILD)/%
	! $(BUILD)/$* > $(BUILD)/$*.log 2>&1
	$(first_error) $(BUILD)/$*.log

$(BUILD)/buffers-%.m: buffers.m | $(BUILD)
	sed $(edit.$*) $< > $@
	! cmp -s $< $@

$(BUILD)/access-%.m: access.m | $(BUILD)
	sed $(edit.$*) $< > $@
	! cmp -s $< $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD):
	mkdir -p $@
