.DEFAULT_GOAL := all
BUILD := build
SIGNOFF_CORES := 4

include tools/tools.mk
-include flow/layout.mk

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
CHAN_RTL := $(call design_files,designs/azeq_chan.json,["files"])
TOP_RTL := $(call design_files,design.json,["files"])
BENCH_FILES := $(call design_files,design.json,["bench"]["files"])

CHAN_SYNTH := $(BUILD)/azeq_chan/synth
TOP_SYNTH := $(BUILD)/azeq_top/synth

# The layout flow names its placed partition (CHAN_PLACED_DEF, CHAN_PLACED_NETLIST) and
# provides layout-ci. The routed results below are those that sign-off reads.
CHAN_FINAL ?= $(BUILD)/azeq_chan/final.def $(BUILD)/azeq_chan/final.gds
TOP_FINAL ?= $(BUILD)/azeq_top/final.def $(BUILD)/azeq_top/final.gds


.PHONY: all synth synth-chan synth-top cases model-test bench equiv-chan equiv-chan-placed \
        check-chan check-top mutants-top mutants-chan early-chan early-top test signoff signoff-chan signoff-top clean

all: synth

# synthesis
synth: synth-chan synth-top
synth-chan: $(CHAN_SYNTH)/netlist.v $(CHAN_SYNTH)/netlist.sdc
synth-top: $(TOP_SYNTH)/netlist.v $(TOP_SYNTH)/netlist.sdc

$(CHAN_SYNTH)/netlist.v: $(CHAN_RTL) constraints/azeq_chan.func.sdc constraints/long_life.tcl tools/synth.tcl
	$(call synthesize,azeq_chan,constraints/azeq_chan.func.sdc,$(@D),$(CHAN_RTL),,core_rst_n)

# The partition is hardened once and placed four times, so the top keeps it as a black box.
$(TOP_SYNTH)/netlist.v: $(TOP_RTL) constraints/azeq_top.func.sdc constraints/long_life.tcl tools/synth.tcl
	$(call synthesize,azeq_top,constraints/azeq_top.func.sdc,$(@D),$(TOP_RTL),azeq_chan,core_rst_n ring_rst_n)

$(BUILD)/%/synth/netlist.sdc: constraints/%.func.sdc constraints/long_life.tcl
	mkdir -p $(@D)
	cp $< $@
	cp constraints/long_life.tcl $(@D)/

# model and bench
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest model/tests -q

CASE ?= workload
bench:
	$(call simulate,azeq_tb,$(TOP_RTL) $(BENCH_FILES),+case=$(CASE))

# equivalence of the partition's netlists with its RTL
equiv-chan: $(CHAN_SYNTH)/netlist.v
	$(call equivalence,azeq_chan,core_clk,$<,$(CHAN_SYNTH)/stages,$(BUILD)/azeq_chan/equiv/synth,$(CHAN_RTL))

equiv-chan-placed: $(CHAN_PLACED_NETLIST)
	$(call equivalence,azeq_chan,core_clk,$(CHAN_PLACED_NETLIST),$(CHAN_SYNTH)/stages,$(BUILD)/azeq_chan/equiv/placed,$(CHAN_RTL))

# size of each unit, from synthesis of both levels with every module kept
.PHONY: size
size:
	$(call synthesize,azeq_chan,constraints/azeq_chan.func.sdc,$(BUILD)/azeq_chan/size,$(CHAN_RTL),,core_rst_n,keep)
	$(call synthesize,azeq_top,constraints/azeq_top.func.sdc,$(BUILD)/azeq_top/size,$(TOP_RTL),azeq_chan,core_rst_n ring_rst_n,keep)
	python3 scripts/size_table.py $(BUILD)/azeq_chan/size $(BUILD)/azeq_top/size > $(BUILD)/size.rst
	cat $(BUILD)/size.rst

# sign-off checks, each run in a folder of its own
check-chan:
	signoff run signoff/azeq_chan.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/ci/chan

check-top:
	signoff run signoff/azeq_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/ci/top

mutants-top:
	signoff run signoff/azeq_top.toml -j $(SIGNOFF_CORES) --only mutants --out $(BUILD)/ci/top-mutants

mutants-chan:
	signoff run signoff/azeq_chan.toml -j $(SIGNOFF_CORES) --only mutants --out $(BUILD)/ci/chan-mutants

early-chan: $(CHAN_PLACED_DEF)
	signoff run signoff/azeq_chan.toml -j $(SIGNOFF_CORES) --early $(CHAN_PLACED_DEF) --out $(BUILD)/ci/chan-early

# the partition's placed views let the early run judge the paths through it
early-top: synth-top $(PARTITION_VIEWS)
	signoff run signoff/azeq_top.toml -j $(SIGNOFF_CORES) --early $(TOP_SYNTH)/netlist.v --out $(BUILD)/ci/top-early

# the CI test: every step runs, and the last line counts them
TEST_STEPS := tools-check model-test check-chan check-top mutants-top mutants-chan synth-chan layout-ci \
  equiv-chan-placed early-chan early-top floorplan-fault
test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the project's own checks, on the routed netlists after sign-off has extracted them
signoff: signoff-chan signoff-top
	$(MAKE) --no-print-directory checks CHECK_STAGE=final

signoff-chan: $(CHAN_FINAL)
	signoff run signoff/azeq_chan.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/azeq_chan

signoff-top: $(TOP_FINAL)
	signoff run signoff/azeq_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/azeq_top

# hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, trunk report
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: route $(PARTITION_VIEWS) $(TOP_VIEWS)
	@for level in azeq_chan azeq_top; do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/final.v $(BUILD)/$$level/final.spef \
	    $(BUILD)/$$level/abstract/$$level.lef $(BUILD)/$$level/abstract/$$level.*.lib \
	    constraints/$$level.func.sdc constraints/$$level.shift.sdc constraints/long_life.tcl $(BUILD)/$$level/reports/trunks.rpt \
	    $(HANDOFF)/$$level/ || exit 1; \
	done
	@ls -l $(HANDOFF)/*

clean:
	rm -rf $(BUILD)/azeq_chan $(BUILD)/azeq_top $(BUILD)/stamps $(BUILD)/ci $(BUILD)/signoff

include checks/checks.mk
