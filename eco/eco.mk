# Release 1.3 engineering change. The frozen sources stay as they are, and every change of
# RTL, model or cases is a patch applied to a copy under $(BUILD)/eco/src.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/cases.patch
ECO_TREES := rtl model tb tests designs design.json
ECO_CASE := realign

.PHONY: eco eco-src eco-cases eco-cases-check eco-model-test eco-model-test-base eco-sweep \
        eco-bench eco-bench-base eco-clean

# patched copy
eco-src: $(ECO_SRC)/patched.stamp

$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*')
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar --exclude=__pycache__ --exclude=.pytest_cache -cf - $(ECO_TREES) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# Only the new case is written into the copy, so that the model tests there still hold the
# frozen cases against the patched generator.
eco-cases: $(ECO_SRC)/tests/cases/$(ECO_CASE)/count.hex

$(ECO_SRC)/tests/cases/$(ECO_CASE)/count.hex: $(ECO_SRC)/patched.stamp
	cd $(ECO_SRC) && python3 model/gen_cases.py $(ECO_CASE)

# every frozen case, top and partition, written again by the patched model
eco-cases-check: $(ECO_SRC)/patched.stamp
	rm -rf $(ECO)/cases
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO)/cases
	python3 $(ECO_SRC)/model/gen_chan_cases.py --out $(ECO)/cases
	diff -r --brief --exclude=README.rst --exclude=$(ECO_CASE) tests/cases $(ECO)/cases
	@echo "every frozen case is byte for byte the same"

eco-model-test: eco-cases
	cd $(ECO_SRC)/model && python3 -m pytest tests -q -p no:cacheprovider

# The new tests of the copy run on the frozen model, where they must fail.
ECO_BASE_MODEL ?= model
eco-model-test-base: $(ECO_SRC)/patched.stamp
	rm -rf $(ECO)/base-model
	mkdir -p $(ECO)/base-model/model
	tar --exclude=__pycache__ -cf - -C $(ECO_BASE_MODEL) . | tar -xf - -C $(ECO)/base-model/model
	cp $(ECO_SRC)/model/tests/test_realign.py $(ECO)/base-model/model/tests/
	cd $(ECO)/base-model/model && python3 -m pytest tests/test_realign.py -q -p no:cacheprovider \
	  > ../pytest.log 2>&1; status=$$?; tail -12 ../pytest.log; \
	  if [ $$status -eq 1 ]; then echo "the frozen model fails the new tests, as it must"; \
	  else echo "FAILED: the frozen model passes the new tests (status $$status)"; exit 1; fi

# damaged line swept on the frozen and the patched model, written into eco/
eco-sweep: $(ECO_SRC)/patched.stamp
	python3 eco/sweep.py --model model --command "python3 eco/sweep.py --model model" > eco/sweep-base.txt
	python3 eco/sweep.py --model $(ECO_SRC)/model \
	  --command "python3 eco/sweep.py --model BUILD/eco/src/model (make eco-sweep)" > eco/sweep-patched.txt
	grep "next burst lost after" eco/sweep-base.txt eco/sweep-patched.txt

# Bench runs of every top case of the copy. ECO_DESIGN holds the design's files, the patched
# RTL unless a netlist run names its own, and ECO_RUN names the run's log folder.
eco_design_files = $(addprefix $(abspath $(ECO_SRC))/,$(call design_files,$(ECO_SRC)/design.json,$(1)))
ECO_RTL = $(call eco_design_files,["files"])
ECO_CASES = $(patsubst +case=%,%,$(call design_files,$(ECO_SRC)/design.json,["bench"]["plusargs"]))
ECO_DESIGN ?= $(ECO_RTL)
ECO_RUN ?= rtl
ECO_BENCH = $(abspath $(ECO))/bench/$(ECO_RUN)

eco-bench: eco-cases
	@mkdir -p $(ECO_BENCH)
	@passed=0; failed=0; \
	for name in $(ECO_CASES); do \
	  log=$(ECO_BENCH)/$$name.log; \
	  (cd $(ECO_SRC) && $(call simulate,azeq_tb,$(ECO_DESIGN) tb/azeq_tb.sv,+case=$$name)) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "passed: $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAILED: $$name ($$log)"; grep -m 5 'BENCH FAIL' $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The new case on the frozen RTL passes only when the bench reports a failure.
eco-bench-base: eco-cases
	@mkdir -p $(abspath $(ECO))/bench/base
	@log=$(abspath $(ECO))/bench/base/$(ECO_CASE).log; \
	(cd $(ECO_SRC) && $(call simulate,azeq_tb,$(abspath $(TOP_RTL)) tb/azeq_tb.sv,+case=$(ECO_CASE))) > $$log 2>&1; \
	grep 'BENCH FAIL\|mismatching beats' $$log | head -20; \
	if grep -q 'BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
	  echo "$(ECO_CASE) fails on the frozen RTL, as it must"; \
	else \
	  echo "FAILED: $(ECO_CASE) is not caught on the frozen RTL ($$log)"; exit 1; \
	fi

# every check of the change, with one closing count
ECO_STEPS := eco-cases-check eco-model-test eco-model-test-base eco-bench eco-bench-base
eco:
	@passed=0; failed=0; \
	for step in $(ECO_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A second change on the changed top (eco/reuse) must leave the spares of release 1.3 alone. The
# stage as release 1.3 had it takes them again, which the spare check must catch. The present
# stage takes others, and stops on a gate pinned to a used spare.
ECO_REUSE := $(ECO)/reuse
ECO_REUSE_RELEASE := dc3d1c0ea243751e4a6bcb7628af8fa4e973fa88
ECO_REUSE_CHECK = python3 scripts/spare_reuse.py --def $(ECO)/azeq_top/final.def $(addprefix --lef ,$(TOP_LEFS))
# one run of an ECO stage on the changed top, in a folder of its own: case, gate file, stage script
reuse_folder = mkdir -p $(ECO_REUSE)/$(1)/azeq_top/logs && ln -sfn $(abspath $(BUILD)/azeq_chan) $(ECO_REUSE)/$(1)/azeq_chan
reuse_stage = LEVEL=azeq_top BUILD_ROOT=$(ECO_REUSE)/$(1) SDC=$(azeq_top_SDC) ECO_BASE=$(ECO)/azeq_top/final.odb \
  ECO_GATES=$(2) $(PNR) -exit $(3) > $(ECO_REUSE)/$(1)/azeq_top/logs/metal_eco.log 2>&1

.PHONY: eco-reuse-test
eco-reuse-test: eco-route scripts/spare_reuse.py scripts/spare_list.py scripts/def_nets.py
	rm -rf $(ECO_REUSE)
	mkdir -p $(ECO_REUSE)
	git show $(ECO_REUSE_RELEASE):flow/metal_eco.tcl > $(ECO_REUSE)/metal_eco_release.tcl
	$(call reuse_folder,release)
	$(call reuse_stage,release,eco/reuse/second.eco,$(ECO_REUSE)/metal_eco_release.tcl) \
	  || { tail -5 $(ECO_REUSE)/release/azeq_top/logs/metal_eco.log; false; }
	! $(ECO_REUSE_CHECK) --cells $(ECO_REUSE)/release/azeq_top/eco_cells.tsv > $(ECO_REUSE)/release.rpt
	cat $(ECO_REUSE)/release.rpt
	grep -q '^FAIL: .* took spare_.*, used at the start' $(ECO_REUSE)/release.rpt
	@echo "the stage of release 1.3 takes used spares, and the check sees it"
	$(call reuse_folder,present)
	$(call reuse_stage,present,eco/reuse/second.eco,flow/metal_eco.tcl) \
	  || { tail -5 $(ECO_REUSE)/present/azeq_top/logs/metal_eco.log; false; }
	$(ECO_REUSE_CHECK) --cells $(ECO_REUSE)/present/azeq_top/eco_cells.tsv \
	  --stage-used $(ECO_REUSE)/present/azeq_top/reports/metal_eco_used.rpt > $(ECO_REUSE)/present.rpt \
	  || { cat $(ECO_REUSE)/present.rpt; false; }
	cat $(ECO_REUSE)/present.rpt
	$(call reuse_folder,pinned)
	! $(call reuse_stage,pinned,eco/reuse/pinned.eco,flow/metal_eco.tcl)
	grep 'pinned_flag: spare .* is used' $(ECO_REUSE)/pinned/azeq_top/logs/metal_eco.log
	@echo "the present stage takes free spares, and stops on a used one"

# The repairs after placement resize some spare flops of the base top. A flop placed at the data
# pin of such a spare, or pinned to it, must take it as it is. The stage before that rule never
# offers it, which the spare check must catch.
ECO_RESIZED := $(ECO)/resized
ECO_RESIZED_BEFORE := 763a0aa1062f8e3ba753affd161bf25397629647
ECO_RESIZED_CHECK = python3 scripts/spare_reuse.py --def $(BUILD)/azeq_top/final.def $(addprefix --lef ,$(TOP_LEFS))
resized_folder = mkdir -p $(ECO_RESIZED)/$(1)/azeq_top/logs && ln -sfn $(abspath $(BUILD)/azeq_chan) $(ECO_RESIZED)/$(1)/azeq_chan
resized_stage = LEVEL=azeq_top BUILD_ROOT=$(ECO_RESIZED)/$(1) SDC=$(azeq_top_SDC) ECO_BASE=$(BUILD)/azeq_top/final.odb \
  ECO_GATES=$(ECO_RESIZED)/$(2).eco $(PNR) -exit $(3) > $(ECO_RESIZED)/$(1)/azeq_top/logs/metal_eco.log 2>&1
resized_expect = --expect resized_$(1)=$$(cat $(ECO_RESIZED)/spare.txt)

.PHONY: eco-resized-test
eco-resized-test: $(TOP_FINAL) $(PARTITION_VIEWS) scripts/spare_reuse.py scripts/spare_list.py scripts/def_nets.py
	rm -rf $(ECO_RESIZED)
	mkdir -p $(ECO_RESIZED)
	$(ECO_RESIZED_CHECK) --probes $(ECO_RESIZED)
	git show $(ECO_RESIZED_BEFORE):flow/metal_eco.tcl > $(ECO_RESIZED)/metal_eco_before.tcl
	$(call resized_folder,before)
	$(call resized_stage,before,near,$(ECO_RESIZED)/metal_eco_before.tcl) \
	  || { tail -5 $(ECO_RESIZED)/before/azeq_top/logs/metal_eco.log; false; }
	! $(ECO_RESIZED_CHECK) --cells $(ECO_RESIZED)/before/azeq_top/eco_cells.tsv $(call resized_expect,near) \
	  > $(ECO_RESIZED)/before.rpt
	cat $(ECO_RESIZED)/before.rpt
	grep -q '^FAIL: resized_near (flop) took spare_.*, not spare_' $(ECO_RESIZED)/before.rpt
	$(call resized_folder,before_pinned)
	! $(call resized_stage,before_pinned,pinned,$(ECO_RESIZED)/metal_eco_before.tcl)
	grep 'resized_pinned: .* does not make flop' $(ECO_RESIZED)/before_pinned/azeq_top/logs/metal_eco.log
	@echo "the stage before the rule passes the resized spare by, and the check sees it"
	$(call resized_folder,present)
	$(call resized_stage,present,near,flow/metal_eco.tcl) \
	  || { tail -5 $(ECO_RESIZED)/present/azeq_top/logs/metal_eco.log; false; }
	$(ECO_RESIZED_CHECK) --cells $(ECO_RESIZED)/present/azeq_top/eco_cells.tsv $(call resized_expect,near) \
	  > $(ECO_RESIZED)/present.rpt || { cat $(ECO_RESIZED)/present.rpt; false; }
	cat $(ECO_RESIZED)/present.rpt
	$(call resized_folder,present_pinned)
	$(call resized_stage,present_pinned,pinned,flow/metal_eco.tcl) \
	  || { tail -5 $(ECO_RESIZED)/present_pinned/azeq_top/logs/metal_eco.log; false; }
	$(ECO_RESIZED_CHECK) --cells $(ECO_RESIZED)/present_pinned/azeq_top/eco_cells.tsv $(call resized_expect,pinned) \
	  > $(ECO_RESIZED)/present_pinned.rpt || { cat $(ECO_RESIZED)/present_pinned.rpt; false; }
	cat $(ECO_RESIZED)/present_pinned.rpt
	sed -e 's/\tsg13g2_sdfrbpq_[0-9]*\t/\tsg13g2_sdfrbpq_1\t/' $(ECO_RESIZED)/present/azeq_top/eco_cells.tsv \
	  > $(ECO_RESIZED)/resized_back.tsv
	! $(ECO_RESIZED_CHECK) --cells $(ECO_RESIZED)/resized_back.tsv > $(ECO_RESIZED)/resized_back.rpt
	grep '^FAIL: resized_near (flop) took spare_.* as sg13g2_sdfrbpq_1, a sg13g2_sdfrbpq_2' $(ECO_RESIZED)/resized_back.rpt
	@echo "the present stage takes the resized spare as it is, and the check sees a resize"

eco-clean:
	rm -rf $(ECO)

# Timing of the change's paths before and after, on sign-off's extraction: the pins that the change
# moved and the data inputs of the spare flops that it used, setup and hold at both corners.
ECO_PATHS := $(ECO_ROOT)/eco_paths
eco_session = LEVEL=azeq_top CORNER=$(2) BUILD_ROOT=$(1) SDC=constraints/azeq_top.func.sdc \
  SPEF=$(1)/azeq_top/final.$(2).spef ENDPOINTS=$(ECO_PATHS)/$(3).endpoints RESULT=$(ECO_PATHS)/$(3).$(2).txt \
  $(PNR) -exit checks/correlation.tcl > $(ECO_PATHS)/$(3).$(2).log 2>&1 || { tail -20 $(ECO_PATHS)/$(3).$(2).log; exit 1; }
.PHONY: eco-paths
eco-paths: eco-route
	@mkdir -p $(ECO_PATHS)
	python3 checks/eco_paths.py endpoints $(ECO_ROOT)/azeq_top/eco_cells.tsv $(ECO_PATHS)/changed.endpoints
	python3 checks/eco_paths.py endpoints $(ECO_ROOT)/azeq_top/eco_cells.tsv $(ECO_PATHS)/base.endpoints --base
	$(call eco_session,$(BUILD),slow,base)
	$(call eco_session,$(BUILD),fast,base)
	$(call eco_session,$(ECO_ROOT),slow,changed)
	$(call eco_session,$(ECO_ROOT),fast,changed)
	python3 checks/eco_paths.py table $(ECO_PATHS)/report.txt $(ECO_PATHS)/base.slow.txt $(ECO_PATHS)/base.fast.txt \
	  $(ECO_PATHS)/changed.slow.txt $(ECO_PATHS)/changed.fast.txt
