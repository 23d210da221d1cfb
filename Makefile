.DEFAULT_GOAL := all
BUILD := build
# the top after release 1.3's metal-only change, beside the base
ECO_ROOT := $(BUILD)/eco
SIGNOFF_CORES := 4
# --record for a recorded run
SIGNOFF_ARGS ?=

include tools/tools.mk
-include flow/layout.mk
include flow/handoff.mk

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


.PHONY: all synth synth-chan synth-top cases model-test bench equiv-chan equiv-chan-placed equiv-delay equiv-delay-fault \
        equiv-delay-equal equiv-delay-release equiv-delay-release-fault \
        check-chan check-top coverage-chan coverage-top mutants-top mutants-chan early-chan early-top test signoff signoff-chan signoff-top clean

all: synth

# synthesis
synth: synth-chan synth-top
synth-chan: $(CHAN_SYNTH)/netlist.v $(CHAN_SYNTH)/netlist.sdc
synth-top: $(TOP_SYNTH)/netlist.v $(TOP_SYNTH)/netlist.sdc

$(CHAN_SYNTH)/netlist.v: $(CHAN_RTL) constraints/azeq_chan.func.sdc constraints/long_life.tcl tools/synth.tcl
	$(call synthesize,azeq_chan,constraints/azeq_chan.func.sdc,$(@D),$(CHAN_RTL),,core_rst_n)

# cells and partition as the scripts that read a level's DEF see them
KIT_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
TOP_LEFS = $(KIT_CELL_LEF) $(BUILD)/azeq_chan/abstract/azeq_chan.lef

# The partition is hardened once and placed four times, so the top keeps it as a black box.
ifeq ($(ECO_BASE),)
$(TOP_SYNTH)/netlist.v: $(TOP_RTL) constraints/azeq_top.func.sdc constraints/long_life.tcl tools/synth.tcl
	$(call synthesize,azeq_top,constraints/azeq_top.func.sdc,$(@D),$(TOP_RTL),azeq_chan,core_rst_n ring_rst_n)
else
# After a metal-only change, the base's synthesized top with the same change, as the layout's
# ECO stage made it on the spare cells. A spare flop gets the clock that its pin carries in the
# changed layout.
$(TOP_SYNTH)/netlist.v: $(ECO_SYNTH_BASE) $(BUILD)/azeq_top/fill.odb scripts/eco_netlist.py scripts/def_nets.py
	mkdir -p $(@D)
	python3 scripts/eco_netlist.py --netlist $(ECO_SYNTH_BASE) --cells $(BUILD)/azeq_top/eco_cells.tsv \
	  --def $(BUILD)/azeq_top/fill.def $(addprefix --lef ,$(TOP_LEFS)) --out $@
endif

$(BUILD)/%/synth/netlist.sdc: constraints/%.func.sdc constraints/long_life.tcl
	mkdir -p $(@D)
	cp $< $@
	cp constraints/long_life.tcl $(@D)/

# model and bench
cases:
	python3 model/gen_cases.py
	python3 model/gen_chan_cases.py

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

# banked feedback delays of stages 3 to 5 against the shift register they replaced
equiv-delay:
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) BUILD=$(BUILD) equiv/delay/prove.sh

equiv-delay-fault:
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) BUILD=$(BUILD) equiv/delay/prove.sh fault

# copies that differ only in reset, which must be proved equal, outside CI for their run time
equiv-delay-equal:
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) BUILD=$(BUILD) equiv/delay/prove.sh equal

# whole banked stages against the stages of release 1.3, outside CI for their run time
equiv-delay-release:
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) BUILD=$(BUILD) equiv/delay/prove.sh release

equiv-delay-release-fault:
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) BUILD=$(BUILD) equiv/delay/prove.sh release fault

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

# coverage, from RTL freeze on
coverage-chan:
	signoff run signoff/azeq_chan.toml -j $(SIGNOFF_CORES) --only coverage --out $(BUILD)/ci/chan-coverage

coverage-top:
	signoff run signoff/azeq_top.toml -j $(SIGNOFF_CORES) --only coverage --out $(BUILD)/ci/top-coverage

mutants-chan:
	signoff run signoff/azeq_chan.toml -j $(SIGNOFF_CORES) --only mutants --out $(BUILD)/ci/chan-mutants

# Hand-made mutants of the banked feedback delay, each on every partition case in the simulator.
# Sign-off's draw seldom lands in the delay's count and select, so these stand in for it.
DELAY_MUTANTS := $(BUILD)/delay-mutants
delay_mutants = python3 scripts/delay_mutants.py --simulate '$(call simulate_from_zero,azeq_chan_tb,@SOURCES@,+case=@CASE@)' \
  --jobs $(SIGNOFF_CORES) --out $(1) $(2)
.PHONY: delay-mutants delay-mutants-fault
delay-mutants:
	$(call delay_mutants,$(DELAY_MUTANTS))

# each change made on no delay must survive, so the check fails
delay-mutants-fault:
	rm -rf $(BUILD)/faults/delay-mutants
	! $(call delay_mutants,$(BUILD)/faults/delay-mutants,--null)
	grep -q "^delay mutants: 0 killed, 8 survived, 0 could not be judged" $(BUILD)/faults/delay-mutants/report.txt
	@echo "delay mutant check fails when every change misses the delay, as it must"

early-chan: $(CHAN_PLACED_DEF)
	signoff run signoff/azeq_chan.toml -j $(SIGNOFF_CORES) --early $(CHAN_PLACED_DEF) --out $(BUILD)/ci/chan-early

# the partition's placed views let the early run judge the paths through it
early-top: synth-top $(PARTITION_VIEWS)
	signoff run signoff/azeq_top.toml -j $(SIGNOFF_CORES) --early $(TOP_SYNTH)/netlist.v --out $(BUILD)/ci/top-early

# the CI test: every step runs, and the last line counts them
TEST_STEPS := tools-check model-test check-chan check-top coverage-chan coverage-top mutants-top mutants-chan delay-mutants \
  delay-mutants-fault reset-crossing reset-crossing-fault reset-load reset-load-fault synth-chan layout-ci equiv-chan-placed equiv-delay equiv-delay-fault early-chan early-top floorplan-fault
test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The base at both levels, then the metal-only change of the top, each with the project's own
# checks on the routed netlists after sign-off has extracted them.
signoff: signoff-chan signoff-top signoff-eco
	$(MAKE) --no-print-directory checks CHECK_STAGE=final
	$(ECO_MAKE) checks CHECK_STAGE=final

signoff-chan: $(CHAN_FINAL) $(PARTITION_VIEWS) $(BUILD)/azeq_chan/scan.rst $(BUILD)/azeq_chan/reports/trunks.rpt $(BUILD)/azeq_chan/spares.rst \
  $(filter $(BUILD)/azeq_chan/%,$(STANDALONE_SDC) $(STANDALONE_SDC_REPORTS))
	signoff run signoff/azeq_chan.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/azeq_chan

signoff-top: $(TOP_FINAL) $(TOP_VIEWS) $(BUILD)/azeq_top/scan.rst $(BUILD)/azeq_top/reports/trunks.rpt \
  $(filter $(BUILD)/azeq_top/%,$(STANDALONE_SDC) $(STANDALONE_SDC_REPORTS))
	signoff run signoff/azeq_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/azeq_top

# Hand-off package of both levels. The text views are also committed under handoff/, where
# sign-off holds them to these copies. The parasitics are sign-off's, one file a corner, so the
# package waits for a sign-off report of each level, and the manifest checks that the report
# judged the GDS that is delivered.
HANDOFF := $(BUILD)/handoff
.PHONY: handoff handoff-views eco-handoff-views
# Release 1.3 delivers the base partition and the top with its metal-only change.
ECO_TOP_HANDOFF = $(patsubst $(BUILD)/%,$(ECO_ROOT)/%,$(filter $(BUILD)/azeq_top/%,$(STANDALONE_SDC) $(STANDALONE_SDC_REPORTS)))

eco-handoff-views: eco-route
	$(ECO_MAKE) $(ECO_TOP_HANDOFF)

# spare cell lists of the base partition and of the changed top, each spare's use read from its pins
$(BUILD)/azeq_chan/spares.rst: $(BUILD)/azeq_chan/final.def scripts/spare_list.py scripts/def_nets.py
	python3 scripts/spare_list.py --level azeq_chan --def $< --lef $(KIT_CELL_LEF) --out $@
$(ECO_ROOT)/azeq_top/spares.rst: eco-route scripts/spare_list.py scripts/def_nets.py
	python3 scripts/spare_list.py --level azeq_top --def $(ECO_ROOT)/azeq_top/final.def \
	  $(addprefix --lef ,$(TOP_LEFS)) --out $@

# The spares stage must refuse a synchronizer's raw reset. On a copy of the top's global placement
# in which only the core reset synchronizer's registers keep a reset, it stops at the first spare flop.
SPARE_RESET_CASE := $(BUILD)/spare_reset_case
.PHONY: spare-reset-test
spare-reset-test: $(BUILD)/azeq_top/global_place.odb $(PARTITION_VIEWS)
	rm -rf $(SPARE_RESET_CASE)
	mkdir -p $(SPARE_RESET_CASE)/azeq_top/logs
	ln -sfn $(abspath $(BUILD)/azeq_chan) $(SPARE_RESET_CASE)/azeq_chan
	LEVEL=azeq_top BUILD_ROOT=$(BUILD) SDC=$(azeq_top_SDC) CASE_ROOT=$(SPARE_RESET_CASE) \
	  $(PNR) -exit scripts/raw_reset_case.tcl > $(SPARE_RESET_CASE)/case.log 2>&1 \
	  || { tail -5 $(SPARE_RESET_CASE)/case.log; false; }
	grep 'raw reset case' $(SPARE_RESET_CASE)/case.log
	! LEVEL=azeq_top BUILD_ROOT=$(SPARE_RESET_CASE) SDC=$(azeq_top_SDC) \
	  $(PNR) -exit flow/spares.tcl > $(SPARE_RESET_CASE)/azeq_top/logs/spares.log 2>&1
	grep 'raw reset of synchronizer' $(SPARE_RESET_CASE)/azeq_top/logs/spares.log
	@echo "the spares stage refuses the raw reset, as it must"

handoff-views: $(CHAN_FINAL) $(PARTITION_VIEWS) $(BUILD)/azeq_chan/scan.rst $(BUILD)/azeq_chan/spares.rst \
  $(filter $(BUILD)/azeq_chan/%,$(STANDALONE_SDC) $(STANDALONE_SDC_REPORTS)) eco-handoff-views $(ECO_ROOT)/azeq_top/spares.rst
	rm -rf $(HANDOFF)
	@for level in azeq_chan azeq_top; do \
	  root=$$(if [ $$level = azeq_top ]; then echo $(ECO_ROOT); else echo $(BUILD); fi); \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp $(foreach case,$(SDC_CASES),$$root/$$level/handoff/$$level.$(case).sdc) constraints/long_life.tcl \
	    $$root/$$level/abstract/$$level.lef $(HANDOFF)/$$level/ && \
	  cp $$root/$$level/reports/trunks.rpt $(HANDOFF)/$$level/$$level.trunks.rpt && \
	  cp $$root/$$level/scan.rst $(HANDOFF)/$$level/$$level.scan.rst && \
	  cp $$root/$$level/spares.rst $(HANDOFF)/$$level/$$level.spares.rst || exit 1; \
	done

$(BUILD)/signoff/azeq_chan/report.json: | $(CHAN_FINAL)
	$(MAKE) --no-print-directory signoff-chan

$(ECO_ROOT)/signoff/azeq_top/report.json: | $(BUILD)/signoff/azeq_chan/report.json
	$(MAKE) --no-print-directory signoff-eco

handoff: handoff-views $(BUILD)/signoff/azeq_chan/report.json $(ECO_ROOT)/signoff/azeq_top/report.json
	@for level in azeq_chan azeq_top; do \
	  root=$$(if [ $$level = azeq_top ]; then echo $(ECO_ROOT); else echo $(BUILD); fi); \
	  cp $$root/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $$root/$$level/final.def $(HANDOFF)/$$level/$$level.def && \
	  cp $$root/$$level/final.v $(HANDOFF)/$$level/$$level.v && \
	  cp $$root/$$level/synth/netlist.v $(HANDOFF)/$$level/$$level.synth.v && \
	  cp $$root/$$level/abstract/$$level.slow.lib $$root/$$level/abstract/$$level.typ.lib \
	    $$root/$$level/abstract/$$level.fast.lib $(HANDOFF)/$$level/ || exit 1; \
	  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    cp $(ECO_ROOT)/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$$level.$$corner.spef || exit 1; \
	  done; \
	done
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --signoff $(ECO_ROOT)/signoff \
	  --out $(HANDOFF)/manifest.rst azeq_chan azeq_top
	@cat $(HANDOFF)/manifest.rst

# scan description of a level, the top's chains traced through the partition's netlist
$(BUILD)/%/scan.rst: $(BUILD)/%/final.v $(BUILD)/azeq_chan/final.v flow/scan_description.py flow/scan_trace.py \
  flow/settings/%.tcl constraints/%.shift.sdc
	python3 flow/scan_description.py --level $* --cells $(KIT_CELLS) --out $@ $(filter %.v,$^)

# Release 1.3's metal-only change of the top: the base's routed top changed on its spare cells
# (eco/realign.eco), with the base partition, in a build folder of its own.
ECO_GATES := eco/realign.eco
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_ROOT) ECO_BASE=$(BUILD)/azeq_top/final.odb \
  ECO_GATES=$(ECO_GATES) ECO_SYNTH_BASE=$(TOP_SYNTH)/netlist.v
.PHONY: eco-route eco-design signoff-eco eco-bench-netlists eco-drc-extra

# the design description for the changed top's sign-off, with the patched copy's sources
eco-design: $(ECO_ROOT)/design.json
$(ECO_ROOT)/design.json: design.json $(ECO_ROOT)/src/patched.stamp
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; d["model"] = sys.argv[1] + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_ROOT)/src $@
eco-route: $(TOP_FINAL) $(TOP_SYNTH)/netlist.v $(CHAN_FINAL) $(PARTITION_VIEWS)
	mkdir -p $(ECO_ROOT)/signoff
	ln -sfn ../azeq_chan $(ECO_ROOT)/azeq_chan
	ln -sfn ../../signoff/azeq_chan $(ECO_ROOT)/signoff/azeq_chan
	$(ECO_MAKE) route-top $(ECO_ROOT)/azeq_top/synth/netlist.v $(ECO_ROOT)/azeq_top/synth/netlist.sdc \
	  $(ECO_ROOT)/azeq_top/scan.rst $(addprefix $(ECO_ROOT)/azeq_top/abstract/azeq_top.,lef slow.lib fast.lib typ.lib)

# The changed top's sign-off writes where the base's own checks look for a level's extraction.
signoff-eco: eco-route eco-design eco-cases eco-handoff-views $(ECO_ROOT)/azeq_top/spares.rst
	signoff run signoff/azeq_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(ECO_ROOT)/signoff/azeq_top

# The base top's GDS through DRC once with the kit's extra rules as well, before the change is
# made on it, from a copy of its configuration that differs only in that, in a folder of its own.
.PHONY: drc-extra-base
drc-extra-base: $(TOP_FINAL)
	sed -e 's/^extra_rules = false/extra_rules = true/' signoff/azeq_top.toml > $(BUILD)/drc_extra_base.toml
	grep -q '^extra_rules = true' $(BUILD)/drc_extra_base.toml
	signoff run $(BUILD)/drc_extra_base.toml -j $(SIGNOFF_CORES) --only drc --out $(BUILD)/drc_extra_base

# The changed top's GDS through DRC once with the kit's extra rules as well, from a copy of its
# configuration that differs only in that, in a folder of its own.
eco-drc-extra: eco-route eco-design
	sed -e 's/^extra_rules = false/extra_rules = true/' signoff/azeq_top_eco.toml > $(ECO_ROOT)/drc_extra.toml
	grep -q '^extra_rules = true' $(ECO_ROOT)/drc_extra.toml
	signoff run $(ECO_ROOT)/drc_extra.toml -j $(SIGNOFF_CORES) --only drc --out $(ECO_ROOT)/drc_extra

# the bench's every case and the new one on the changed top's synthesized and routed netlists
eco-bench-netlists: eco-route eco-cases
	$(MAKE) --no-print-directory eco-bench ECO_RUN=synth \
	  ECO_DESIGN="$(abspath $(ECO_ROOT)/azeq_top/synth/netlist.v $(CHAN_SYNTH)/netlist.v)"
	$(MAKE) --no-print-directory eco-bench ECO_RUN=final \
	  ECO_DESIGN="$(abspath $(ECO_ROOT)/azeq_top/final.v $(BUILD)/azeq_chan/final.v)"

# Workload power by cell group and by unit, from the power reports of each level's sign-off run.
# POWER_RUNS and POWER_LAYOUTS may name the runs and routed levels of another build, such as a
# release's; the script refuses a DEF that is not the one that a report judged.
POWER := $(BUILD)/power
POWER_RUNS ?= $(BUILD)/signoff
POWER_LAYOUTS ?= $(BUILD)
POWER_CORNERS := slow fast
power_breakdown = python3 scripts/power_breakdown.py $(1) $(POWER_RUNS)/$(2) --def $(POWER_LAYOUTS)/$(1)/final.def \
  --out $(POWER)/$(2).rst $(if $(3),--block azeq_chan=$(POWER_RUNS)/$(3)/report.json)
.PHONY: power-breakdown power-corners power-breakdown-fault

power-breakdown:
	$(call power_breakdown,azeq_chan,azeq_chan)
	$(call power_breakdown,azeq_top,azeq_top,azeq_chan)

# The power check alone at the slow and fast corners, the partition first. Its figure goes into
# the top's configuration for that corner, so that each partition counts at the same corner.
power-corners: $(CHAN_FINAL) $(TOP_FINAL) $(PARTITION_VIEWS)
	mkdir -p $(POWER)
	for corner in $(POWER_CORNERS); do \
	  signoff run signoff/azeq_chan_power_$$corner.toml --only power -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/azeq_chan_power_$$corner || exit 1; \
	  python3 -c 'import json, sys; power = json.load(open(sys.argv[1]))["checks"]["power"]; \
	    assert power["status"] == "pass", "the partition power check did not pass"; \
	    print("[power]\nmacro_mw.azeq_chan = %r" % power["figures"]["power_mw"]["value"])' \
	    $(BUILD)/signoff/azeq_chan_power_$$corner/report.json > $(POWER)/azeq_chan_power_$$corner.toml.new \
	    && mv $(POWER)/azeq_chan_power_$$corner.toml.new $(POWER)/azeq_chan_power_$$corner.toml || exit 1; \
	  signoff run signoff/azeq_top_power_$$corner.toml --only power -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/azeq_top_power_$$corner || exit 1; \
	done
	$(foreach corner,$(POWER_CORNERS),$(call power_breakdown,azeq_chan,azeq_chan_power_$(corner)) && \
	  $(call power_breakdown,azeq_top,azeq_top_power_$(corner),azeq_chan_power_$(corner)) &&) true

# The breakdown must stop on a report cut short, on a line that it cannot read, on a report
# without its power check, on a partition run that sign-off did not count and on another layout.
POWER_FAULT := $(BUILD)/faults/power
power_fault = ! python3 scripts/power_breakdown.py $(1) $(POWER_FAULT)/$(2) $(3) > $(POWER_FAULT)/$(2).log 2>&1 \
  && grep -q "$(4)" $(POWER_FAULT)/$(2).log

power-breakdown-fault:
	python3 scripts/power_breakdown.py azeq_chan $(POWER_RUNS)/azeq_chan > /dev/null
	rm -rf $(POWER_FAULT)
	for case in short cut edited silent; do \
	  mkdir -p $(POWER_FAULT)/$$case/power && cp $(POWER_RUNS)/azeq_chan/report.json $(POWER_FAULT)/$$case/ || exit 1; \
	done
	head -n -40 $(POWER_RUNS)/azeq_chan/power/instances.tsv > $(POWER_FAULT)/short/power/instances.tsv
	head -c -30 $(POWER_RUNS)/azeq_chan/power/instances.tsv > $(POWER_FAULT)/cut/power/instances.tsv
	sed -e '1000s/\t[^\t]*$$/\t0,0021/' $(POWER_RUNS)/azeq_chan/power/instances.tsv > $(POWER_FAULT)/edited/power/instances.tsv
	cp $(POWER_RUNS)/azeq_chan/power/instances.tsv $(POWER_FAULT)/silent/power/
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["checks"]["power"]; \
	  json.dump(r, open(sys.argv[1], "w"))' $(POWER_FAULT)/silent/report.json
	$(call power_fault,azeq_chan,short,,instances add up to)
	$(call power_fault,azeq_chan,cut,,cannot read)
	$(call power_fault,azeq_chan,edited,,cannot read)
	$(call power_fault,azeq_chan,silent,,no power check)
	mkdir -p $(POWER_FAULT)/other
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  r["checks"]["power"]["figures"]["power_mw"]["value"] += 0.1; json.dump(r, open(sys.argv[2], "w"))' \
	  $(POWER_RUNS)/azeq_chan/report.json $(POWER_FAULT)/other/report.json
	$(call power_fault,azeq_top,counted,--report $(POWER_RUNS)/azeq_top/report.json \
	  --instances $(POWER_RUNS)/azeq_top/power/instances.tsv --block azeq_chan=$(POWER_FAULT)/other/report.json,sign-off counted)
	$(call power_fault,azeq_chan,layout,--report $(POWER_RUNS)/azeq_chan/report.json \
	  --instances $(POWER_RUNS)/azeq_chan/power/instances.tsv --def $(POWER_LAYOUTS)/azeq_top/final.def,is not the layout)
	@echo "the power breakdown stops on each faulty report, as it must"

clean:
	rm -rf $(BUILD)/azeq_chan $(BUILD)/azeq_top $(BUILD)/stamps $(BUILD)/ci $(BUILD)/signoff

include checks/checks.mk
include eco/eco.mk

# Repeatability: the same sources built in a second folder of another name give the same
# netlists, DEF and GDS of both levels and of the changed top, byte for byte.
REPEAT_BUILD ?= $(BUILD)/second-build
.PHONY: repeat-build repeat-check repeat-check-fault
repeat-build:
	$(MAKE) --no-print-directory BUILD=$(REPEAT_BUILD) route eco-route
repeat-check:
	python3 scripts/compare_builds.py $(BUILD) $(REPEAT_BUILD) --out $(BUILD)/repeatability.txt

# the check fails on a copy of this build with one cell of the top's DEF moved by one unit
REPEAT_FAULT := $(BUILD)/faults/repeat
repeat-check-fault:
	rm -rf $(REPEAT_FAULT) && mkdir -p $(REPEAT_FAULT)
	cd $(BUILD) && for file in $$(python3 -c 'import sys; sys.path.insert(0, "$(CURDIR)/scripts"); \
	  import compare_builds; print(" ".join(compare_builds.FILES))'); do \
	  mkdir -p $(abspath $(REPEAT_FAULT))/$$(dirname $$file) && cp $$file $(abspath $(REPEAT_FAULT))/$$file || exit 1; done
	python3 -c 'import re, sys; p = sys.argv[1]; t = open(p).read(); \
	  m = re.search(r"\+ PLACED \( (\d+) ", t); assert m, "no placed cell"; \
	  open(p, "w").write(t[:m.start(1)] + str(int(m.group(1)) + 1) + t[m.end(1):])' $(REPEAT_FAULT)/azeq_top/final.def
	! python3 scripts/compare_builds.py $(BUILD) $(REPEAT_FAULT) --out $(REPEAT_FAULT)/repeatability.txt
	grep -q "^azeq_top/final.def  *DIFFERENT" $(REPEAT_FAULT)/repeatability.txt
	@echo "repeatability check fails on a DEF with one cell moved, as it must"

# cells of both routed levels by the cause in their names (run record Release 1.4)
.PHONY: cell-causes
cell-causes: $(BUILD)/azeq_chan/final.v $(BUILD)/azeq_top/final.v
	@mkdir -p $(BUILD)/reports
	python3 scripts/cell_causes.py --lib $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  azeq_chan=$(BUILD)/azeq_chan/final.v azeq_top=$(BUILD)/azeq_top/final.v --out $(BUILD)/reports/cell_causes.txt

# Maps of the layouts with their spare groups, the partition's delay banks, the top's reset tree and the spares that the
# change used (written by flow/layout_map.py; the committed copies are in runs/pictures).
MAP_LEFS := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(BUILD)/azeq_chan/abstract/azeq_chan.lef
MAPS := $(BUILD)/maps
.PHONY: maps
maps: $(CHAN_FINAL) $(TOP_FINAL) eco-route $(BUILD)/azeq_top/congestion.png
	@mkdir -p $(MAPS)
	python3 flow/layout_map.py $(BUILD)/azeq_chan/final.def $(MAP_LEFS) --cells --scale 2.5 \
	  --mark '^spare_=30ff30' --out $(MAPS)/azeq_chan_spares.png
	python3 flow/layout_map.py $(BUILD)/azeq_chan/final.def $(MAP_LEFS) --cells --scale 2.5 \
	  --mark 'u_stage3\.g_banked\.u_delay\.bank=ff3030' --mark 'u_stage4\.g_banked\.u_delay\.bank=ffb000' \
	  --mark 'u_stage5\.g_banked\.u_delay\.bank=30c0ff' --mark 'g_bank.*u_clock_gate=ffffff' \
	  --out $(MAPS)/azeq_chan_delay_banks.png
	python3 flow/layout_map.py $(BUILD)/azeq_top/final.def $(MAP_LEFS) --cells --scale 3 \
	  --mark '^spare_=30ff30' --mark '^reset_tree_0_=ffb000' --mark '^reset_tree_[1-9]=ff3030' \
	  --out $(MAPS)/azeq_top_spares_reset.png
	python3 flow/layout_map.py $(ECO_ROOT)/azeq_top/final.def $(MAP_LEFS) --cells --scale 1.5 \
	  --window 2650 0 3679 2162 --mark '^spare_=30ff30' \
	  --mark "^($$(awk -F'\t' '$$1 != "connect" { print $$3 }' $(ECO_ROOT)/azeq_top/eco_cells.tsv | paste -sd'|' -))$$=ff30ff" \
	  --out $(MAPS)/azeq_top_change.png
	cp $(BUILD)/azeq_top/congestion.png $(MAPS)/azeq_top_congestion.png

# Paired routing trial of the top's floorplan: the same trial (Metal3 at 0.5) on the floorplan of
# release 1.3 and on the present one, with this build's partition views and spare settings, each
# up to global routing in a folder of its own. The old one must overflow in the bank stack and
# the new one nowhere; band-test-fault gives the judge the two logs the wrong way round.
BAND_TEST := $(BUILD)/band-test
BAND_STAGES := floorplan scan_swap pdn global_place spares scan_stitch place cts global_route
.PHONY: band-test band-test-fault
band-test: $(PARTITION_VIEWS) $(TOP_SYNTH)/netlist.v
	for floorplan in old new; do \
	  dir=$(BAND_TEST)/$$floorplan; rm -rf $$dir; mkdir -p $$dir/azeq_top/logs || exit 1; \
	  ln -sfn $(abspath $(BUILD))/azeq_chan $$dir/azeq_chan; \
	  for stage in $(BAND_STAGES); do \
	    echo "band test $$floorplan $$stage"; \
	    LEVEL=azeq_top BUILD_ROOT=$$dir NETLIST=$(TOP_SYNTH)/netlist.v SDC=$(azeq_top_SDC) \
	      TRIAL_SETTINGS=flow/trials/band_$$floorplan.tcl $(PNR) -exit flow/$$stage.tcl \
	      > $$dir/azeq_top/logs/$$stage.log 2>&1 || { tail -20 $$dir/azeq_top/logs/$$stage.log; exit 1; }; \
	  done; \
	  python3 flow/layout_map.py $$dir/azeq_top/global_route.def $(MAP_LEFS) \
	    --congestion $$dir/azeq_top/reports/global_route_congestion.rpt \
	    --window 2650 450 3679 1650 --scale 1.5 --out $(BAND_TEST)/congestion_$$floorplan.png || exit 1; \
	done
	python3 flow/band_judge.py $(BAND_TEST)/old/azeq_top/logs/global_route.log \
	  $(BAND_TEST)/new/azeq_top/logs/global_route.log --out $(BAND_TEST)/report.txt
band-test-fault:
	! python3 flow/band_judge.py $(BAND_TEST)/new/azeq_top/logs/global_route.log \
	  $(BAND_TEST)/old/azeq_top/logs/global_route.log --out $(BAND_TEST)/fault.txt
	grep -q "band routing test: FAIL" $(BAND_TEST)/fault.txt
	@echo "band routing test fails with the floorplans swapped, as it must"
