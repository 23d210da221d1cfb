CHECKS_BUILD := $(BUILD)/checks
CHECK_PYTHON ?= python3 -B

# placed netlists until the routed ones exist, then CHECK_STAGE=final
CHECK_STAGE ?= place
CHAN_CHECK_NETLIST ?= $(BUILD)/azeq_chan/$(CHECK_STAGE).v
TOP_CHECK_NETLIST ?= $(BUILD)/azeq_top/$(CHECK_STAGE).v
KIT_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The layout's products are taken as they stand and are no prerequisites, so that a check never
# starts the layout flow again. A missing one fails the check.
need = @for file in $(1); do test -s $$file || { echo "missing $$file" >&2; exit 1; }; done

.PHONY: checks-always checks checks-faults clock-gate-model clock-gate-model-fault \
        scan-shift scan-shift-chan scan-shift-top scan-shift-fault \
        reset-x reset-x-rtl reset-x-netlist reset-x-fault flat-timing flat-timing-fault flat-ports-fault \
        partition-channels partition-channels-fault reset-crossing reset-crossing-fault \
        reset-load reset-load-fault
checks-always:

checks: clock-gate-model scan-shift reset-x reset-crossing reset-load flat-timing partition-channels
checks-faults: clock-gate-model-fault scan-shift-fault reset-x-fault reset-crossing-fault reset-load-fault \
  flat-timing-fault flat-ports-fault partition-channels-fault

# the kit's clock gate in the simulator, which every gated register of the netlists relies on
clock-gate-model: checks/clock_gate_tb.sv
	$(call bench_run,clock_gate_tb,,$(CHECKS_BUILD)/clock_gate,clock gate model)

# a clock gate whose enable latch is a plain buffer passes the enable at once
CLOCK_GATE_FAULT_DIR := $(CHECKS_BUILD)/faults/clock_gate
clock-gate-model-fault: checks/clock_gate_tb.sv
	@mkdir -p $(CLOCK_GATE_FAULT_DIR)
	sed -n -e '/^module sg13g2_slgcp_1 /,/^endmodule/p' $(KIT_CELLS) \
	  | sed -e 's/ihp_latch *(int_fwire_int_GATE, *notifier, *int_fwire_clk, *int_fwire_test);/buf (int_fwire_int_GATE, int_fwire_test);/' \
	  > $(CLOCK_GATE_FAULT_DIR)/sg13g2_slgcp_1.v
	grep -q "buf (int_fwire_int_GATE" $(CLOCK_GATE_FAULT_DIR)/sg13g2_slgcp_1.v
	! ( $(call bench_run,clock_gate_tb,$(CLOCK_GATE_FAULT_DIR)/sg13g2_slgcp_1.v,$(CLOCK_GATE_FAULT_DIR),clock gate model) )
	grep -q "passed a partial pulse" $(CLOCK_GATE_FAULT_DIR)/simulation.log
	@echo "clock gate check fails on a gate without its latch, as it must"

# scan shift: level, bench, netlists, folder
define scan_shift
mkdir -p $(4) && rm -f $(4)/trace.json $(4)/simulation.log $(4)/status $(4)/report.txt && \
$(CHECK_PYTHON) checks/scan_chains.py trace --top $(1) --cells $(KIT_CELLS) --out $(4)/trace.json $(3) && \
{ $(call simulate,$(2),$(3) checks/scan_shift_driver.sv checks/$(2).sv,) > $(4)/simulation.log 2>&1; \
  echo $$? > $(4)/status; } && \
$(CHECK_PYTHON) checks/scan_chains.py judge --trace $(4)/trace.json --log $(4)/simulation.log \
  --status $(4)/status --report $(4)/report.txt
endef

SCAN_CHAN_DIR ?= $(CHECKS_BUILD)/scan/azeq_chan
SCAN_TOP_DIR ?= $(CHECKS_BUILD)/scan/azeq_top

scan-shift: scan-shift-chan scan-shift-top

scan-shift-chan:
	$(call need,$(CHAN_CHECK_NETLIST))
	$(call scan_shift,azeq_chan,scan_shift_chan_tb,$(CHAN_CHECK_NETLIST),$(SCAN_CHAN_DIR))

scan-shift-top:
	$(call need,$(TOP_CHECK_NETLIST) $(CHAN_CHECK_NETLIST))
	$(call scan_shift,azeq_top,scan_shift_top_tb,$(TOP_CHECK_NETLIST) $(CHAN_CHECK_NETLIST),$(SCAN_TOP_DIR))

# The first scan flop of the partition gets its scan enable tied low, so its chain takes
# functional data in shift. The chain is still whole in the netlist, so only the simulation sees it.
SCAN_FAULT_DIR := $(CHECKS_BUILD)/faults/scan
scan-shift-fault:
	$(call need,$(CHAN_CHECK_NETLIST))
	@mkdir -p $(SCAN_FAULT_DIR)
	sed -e "/sg13g2_sdfrbpq/,/;\$$/{s/\.SCE([^)]*)/.SCE(1'b0)/;T;:rest;n;b rest}" $(CHAN_CHECK_NETLIST) > $(SCAN_FAULT_DIR)/azeq_chan.v
	! cmp -s $(CHAN_CHECK_NETLIST) $(SCAN_FAULT_DIR)/azeq_chan.v
	! ( $(call scan_shift,azeq_chan,scan_shift_chan_tb,$(SCAN_FAULT_DIR)/azeq_chan.v,$(SCAN_FAULT_DIR)) )
	grep -q "^FAIL chain" $(SCAN_FAULT_DIR)/report.txt
	@echo "scan shift fails on a tied scan enable, as it must"

# a self-checking bench of this folder: bench, sources, folder, last line of a clean run
define bench_run
mkdir -p $(3) && rm -f $(3)/simulation.log $(3)/status && \
{ $(call simulate,$(1),$(2) checks/$(1).sv,) > $(3)/simulation.log 2>&1; echo $$? > $(3)/status; } && \
{ grep -E "^$(4)|ERROR" $(3)/simulation.log | head -20; true; } && \
test "$$(cat $(3)/status)" = 0 && grep -q "^$(4) done" $(3)/simulation.log && \
! grep -q -i -E "\b(error|fatal)\b" $(3)/simulation.log || { echo "$(4): FAIL ($(3)/simulation.log)"; false; }
endef

RESET_X_RTL_DIR ?= $(CHECKS_BUILD)/reset_x/rtl
RESET_X_NETLIST_DIR ?= $(CHECKS_BUILD)/reset_x/$(CHECK_STAGE)

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(TOP_RTL) checks/reset_x_tb.sv
	$(call bench_run,reset_x_tb,$(TOP_RTL),$(RESET_X_RTL_DIR),reset x check)

reset-x-netlist: checks/reset_x_tb.sv
	$(call need,$(TOP_CHECK_NETLIST) $(CHAN_CHECK_NETLIST))
	$(call bench_run,reset_x_tb,$(TOP_CHECK_NETLIST) $(CHAN_CHECK_NETLIST),$(RESET_X_NETLIST_DIR),reset x check)

# The ring's shift register loses its reset, so ring_so is unknown in and after reset.
RESET_X_FAULT_DIR := $(CHECKS_BUILD)/faults/reset_x
reset-x-fault: rtl/azeq_ring.sv
	@mkdir -p $(RESET_X_FAULT_DIR)
	sed -e "s/chain_q <= '0;/chain_q <= chain_q;/" $< > $(RESET_X_FAULT_DIR)/azeq_ring.sv
	! cmp -s $< $(RESET_X_FAULT_DIR)/azeq_ring.sv
	! ( $(call bench_run,reset_x_tb,$(filter-out $<,$(TOP_RTL)) $(RESET_X_FAULT_DIR)/azeq_ring.sv,$(RESET_X_FAULT_DIR),reset x check) )
	grep -q "ring_so is x in reset" $(RESET_X_FAULT_DIR)/simulation.log
	@echo "reset x check fails on a ring without reset, as it must"

# Resets against the held words of the configuration and status handshakes, with part of each
# word cleared late as by the reset tree's spread
RESET_CROSSING_DIR ?= $(CHECKS_BUILD)/reset_crossing

reset-crossing: $(TOP_RTL) checks/reset_crossing_tb.sv
	$(call bench_run,reset_crossing_tb,$(TOP_RTL),$(RESET_CROSSING_DIR),reset crossing check)

# The held words are cleared by their own domain's reset, as in release 1.4, so an edge inside
# the spread takes a word that is part old and part cleared. The patch turns the current files
# into release 1.4's and is made again with git diff -R 635512b on these four files if they change.
RESET_CROSSING_FAULT_DIR := $(CHECKS_BUILD)/faults/reset_crossing
RESET_CROSSING_FAULT_RTL := rtl/azeq_top.sv rtl/azeq_ring.sv rtl/azeq_sts_core.sv rtl/azeq_cfg_core.sv
reset-crossing-fault: $(TOP_RTL) checks/reset_crossing_tb.sv checks/reset_crossing_fault.patch
	@mkdir -p $(RESET_CROSSING_FAULT_DIR)/rtl
	cp $(RESET_CROSSING_FAULT_RTL) $(RESET_CROSSING_FAULT_DIR)/rtl/
	patch --batch --forward --no-backup-if-mismatch --reject-file=- --silent -p1 \
	  -d $(RESET_CROSSING_FAULT_DIR) -i $(abspath checks/reset_crossing_fault.patch)
	! cmp -s rtl/azeq_sts_core.sv $(RESET_CROSSING_FAULT_DIR)/rtl/azeq_sts_core.sv
	! cmp -s rtl/azeq_ring.sv $(RESET_CROSSING_FAULT_DIR)/rtl/azeq_ring.sv
	! ( $(call bench_run,reset_crossing_tb,$(filter-out $(RESET_CROSSING_FAULT_RTL),$(TOP_RTL)) \
	  $(addprefix $(RESET_CROSSING_FAULT_DIR)/,$(RESET_CROSSING_FAULT_RTL)),$(RESET_CROSSING_FAULT_DIR),reset crossing check) )
	grep -q "status_q took a mixed status word" $(RESET_CROSSING_FAULT_DIR)/simulation.log
	grep -q "core took a mixed configuration" $(RESET_CROSSING_FAULT_DIR)/simulation.log
	grep -q "^reset crossing check: 4 of 4 windows met their edge" $(RESET_CROSSING_FAULT_DIR)/simulation.log
	@echo "reset crossing check fails on held words cleared by their reset, as it must"

# Resets that meet the load of a held word: the early registers of the reset tree are cleared
# before the loading edge and the rest after it, and a ring reset follows a status_clear update
RESET_LOAD_DIR ?= $(CHECKS_BUILD)/reset_load

reset-load: $(TOP_RTL) checks/reset_load_tb.sv
	$(call bench_run,reset_load_tb,$(TOP_RTL),$(RESET_LOAD_DIR),reset load check)
	@sed -n -e '/^reset load check: [0-9]/p' $(RESET_LOAD_DIR)/simulation.log

# Release 1.4.1 toggles each flag at the edge that loads its word and clears the flag with the
# sender's reset, so a reset that meets the load sends a mixed word, and a ring reset sends the
# taken word again. The patch turns the current files into release 1.4.1's and is made again
# with git diff -R 58d9af8 on these four files if they change.
RESET_LOAD_FAULT_DIR := $(CHECKS_BUILD)/faults/reset_load
RESET_LOAD_FAULT_RTL := rtl/azeq_top.sv rtl/azeq_ring.sv rtl/azeq_sts_core.sv rtl/azeq_cfg_core.sv
reset-load-fault: $(TOP_RTL) checks/reset_load_tb.sv checks/reset_load_fault.patch
	@mkdir -p $(RESET_LOAD_FAULT_DIR)/rtl
	cp $(RESET_LOAD_FAULT_RTL) $(RESET_LOAD_FAULT_DIR)/rtl/
	patch --batch --forward --no-backup-if-mismatch --reject-file=- --silent -p1 \
	  -d $(RESET_LOAD_FAULT_DIR) -i $(abspath checks/reset_load_fault.patch)
	! cmp -s rtl/azeq_sts_core.sv $(RESET_LOAD_FAULT_DIR)/rtl/azeq_sts_core.sv
	! cmp -s rtl/azeq_ring.sv $(RESET_LOAD_FAULT_DIR)/rtl/azeq_ring.sv
	! ( $(call bench_run,reset_load_tb,$(filter-out $(RESET_LOAD_FAULT_RTL),$(TOP_RTL)) \
	  $(addprefix $(RESET_LOAD_FAULT_DIR)/,$(RESET_LOAD_FAULT_RTL)),$(RESET_LOAD_FAULT_DIR),reset load check) )
	grep -q "status read in the core reset returned a mixed snapshot" $(RESET_LOAD_FAULT_DIR)/simulation.log
	grep -q "core took a mixed configuration" $(RESET_LOAD_FAULT_DIR)/simulation.log
	grep -q "status read after the ring reset lost line_error" $(RESET_LOAD_FAULT_DIR)/simulation.log
	grep -q "core gave 2 status_clear pulses for one update" $(RESET_LOAD_FAULT_DIR)/simulation.log
	grep -q "^reset load check: 4 of 4 windows met their edge, 94 of 94 status clear runs met their timing" \
	  $(RESET_LOAD_FAULT_DIR)/simulation.log
	@sed -n -e '/^reset load check: [0-9]/p' $(RESET_LOAD_FAULT_DIR)/simulation.log
	@echo "reset load check fails on release 1.4.1's crossings, as it must"

# flat timing: a placed level has estimated parasitics of its own; a routed one takes sign-off's
# extraction of each corner, or with FLAT_SPEF_SOURCE=own the flow's copy of that extraction
FLAT_DIR ?= $(CHECKS_BUILD)/flat
FLAT_TIMER ?= $(PNR)
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SPEF_SOURCE ?= signoff

ifeq ($(CHECK_STAGE)$(FLAT_SPEF_SOURCE),finalsignoff)
flat_spef = $(FLAT_DIR)/signoff/$(1).$(2).spef
FLAT_TOP_NETLIST := $(TOP_CHECK_NETLIST)
FLAT_CHAN_NETLIST := $(CHAN_CHECK_NETLIST)
else ifeq ($(CHECK_STAGE),place)
flat_spef = $(FLAT_DIR)/parasitics/$(1).$(CHECK_STAGE).spef
FLAT_TOP_NETLIST := $(FLAT_DIR)/parasitics/azeq_top.$(CHECK_STAGE).v
FLAT_CHAN_NETLIST := $(FLAT_DIR)/parasitics/azeq_chan.$(CHECK_STAGE).v
else
flat_spef = $(FLAT_DIR)/parasitics/$(1).$(CHECK_STAGE).$(2).spef
FLAT_TOP_NETLIST := $(FLAT_DIR)/parasitics/azeq_top.$(CHECK_STAGE).v
FLAT_CHAN_NETLIST := $(FLAT_DIR)/parasitics/azeq_chan.$(CHECK_STAGE).v
endif

FLAT_SPEFS := $(sort $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,azeq_top,$(corner)) $(call flat_spef,azeq_chan,$(corner))))
FLAT_OWN := $(filter $(FLAT_DIR)/%,$(FLAT_SPEFS) $(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST))

# sign-off names its extraction by the corner's library
$(FLAT_DIR)/signoff/%.slow.spef: checks-always
	@mkdir -p $(@D)
	ln -sfn $(abspath $(BUILD)/signoff/$*/parasitics/slow_1p08V_125C.spef) $@

$(FLAT_DIR)/signoff/%.fast.spef: checks-always
	@mkdir -p $(@D)
	ln -sfn $(abspath $(BUILD)/signoff/$*/parasitics/fast_1p32V_m40C.spef) $@

# each level's parasitics and netlist are written from one database
$(FLAT_DIR)/parasitics/%.$(CHECK_STAGE).spef $(FLAT_DIR)/parasitics/%.$(CHECK_STAGE).v \
$(FLAT_DIR)/parasitics/%.$(CHECK_STAGE).slow.spef $(FLAT_DIR)/parasitics/%.$(CHECK_STAGE).fast.spef: checks/parasitics.tcl checks-always
	$(call need,$(BUILD)/$*/$(CHECK_STAGE).odb)
	@mkdir -p $(@D)
	LEVEL=$* BUILD_ROOT=$(BUILD) SDC=constraints/$*.func.sdc STAGE=$(CHECK_STAGE) \
	  SPEF=$(@D)/$*.$(CHECK_STAGE).spef NETLIST=$(@D)/$*.$(CHECK_STAGE).v \
	  $(PNR) -exit checks/parasitics.tcl > $(@D)/$*.$(CHECK_STAGE).log 2>&1 \
	  || { tail -20 $(@D)/$*.$(CHECK_STAGE).log; rm -f $(@D)/$*.$(CHECK_STAGE).spef; false; }

# one session a mode and corner: mode, corner, top netlist, report
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/azeq_top.$(1).sdc \
  FLAT_TOP_NETLIST=$(3) FLAT_CHAN_NETLIST=$(FLAT_CHAN_NETLIST) \
  FLAT_TOP_SPEF=$(call flat_spef,azeq_top,$(2)) FLAT_CHAN_SPEF=$(call flat_spef,azeq_chan,$(2)) \
  FLAT_REPORT=$(4) $(FLAT_TIMER) -exit checks/flat_timing.tcl > $(basename $(4)).log 2>&1
endef

flat-timing: $(FLAT_OWN) checks/flat_timing.tcl
	$(call need,$(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST) $(FLAT_SPEFS))
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    rpt=$(FLAT_DIR)/$$mode.$$corner.rpt; \
	    rm -f $$rpt; \
	    $(call flat_session,$$mode,$$corner,$(FLAT_TOP_NETLIST),$$rpt) || status=1; \
	    test -s $$rpt || { echo "flat timing $$mode $$corner: no report"; tail -5 $(FLAT_DIR)/$$mode.$$corner.log; status=1; }; \
	  done; \
	done; \
	{ echo "flat timing of azeq_top with every azeq_chan, $(CHECK_STAGE) netlists"; echo; \
	  printf "%-6s %-5s %9s %10s %9s %10s %9s %9s %9s\n" mode corner "setup" "setup" "hold" "hold" "insertion" "skew" "clock"; \
	  printf "%-6s %-5s %9s %10s %9s %10s %9s %9s %9s\n" "" "" "WNS ns" "TNS ns" "WNS ns" "TNS ns" "max ns" "ns" "slew ns"; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    head -1 $(FLAT_DIR)/$$mode.$$corner.rpt 2>/dev/null || echo "$$mode $$corner: no report"; \
	  done; done; \
	  echo; echo "flat timing: $$( [ $$status = 0 ] && echo PASS || echo FAIL)"; \
	} > $(FLAT_DIR)/report.txt; \
	cat $(FLAT_DIR)/report.txt; \
	exit $$status

# Partition u_chan0 gets its clock through three delay cells in the top, so its registers are
# clocked late: a fault that only flat timing across both levels can see. Its registers must
# arrive at least 1 ns later than in the same session on the real netlist.
FLAT_FAULT_DIR := $(CHECKS_BUILD)/faults/flat
flat-timing-fault: $(FLAT_OWN) checks/flat_timing.tcl
	$(call need,$(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST) $(FLAT_SPEFS))
	@mkdir -p $(FLAT_FAULT_DIR)
	clock=$$(sed -n '/^ *azeq_chan u_chan0 /,/;$$/s/.*\.core_clk(\([^)]*\)).*/\1/p' $(FLAT_TOP_NETLIST)); \
	test -n "$$clock" && \
	sed -e '/^ *azeq_chan u_chan0 /,/;$$/s/\.core_clk([^)]*)/.core_clk(late_clock_2)/' \
	  -e "s/^endmodule/ sg13g2_dlygate4sd3_1 late_clock_delay_0 (.A($$clock), .X(late_clock_0));\n&/" \
	  -e "s/^endmodule/ sg13g2_dlygate4sd3_1 late_clock_delay_1 (.A(late_clock_0), .X(late_clock_1));\n&/M" \
	  -e "s/^endmodule/ sg13g2_dlygate4sd3_1 late_clock_delay_2 (.A(late_clock_1), .X(late_clock_2));\n&/M" \
	  $(FLAT_TOP_NETLIST) > $(FLAT_FAULT_DIR)/azeq_top.v
	-$(call flat_session,func,slow,$(FLAT_TOP_NETLIST),$(FLAT_FAULT_DIR)/real.rpt)
	! $(call flat_session,func,slow,$(FLAT_FAULT_DIR)/azeq_top.v,$(FLAT_FAULT_DIR)/late.rpt)
	grep -q "^FAIL core_clk" $(FLAT_FAULT_DIR)/late.rpt
	real=$$(awk '$$1 == "arrival" && $$2 == "u_chan0" { print $$5 }' $(FLAT_FAULT_DIR)/real.rpt); \
	late=$$(awk '$$1 == "arrival" && $$2 == "u_chan0" { print $$5 }' $(FLAT_FAULT_DIR)/late.rpt); \
	echo "u_chan0 earliest register: $$real ns, $$late ns with the late clock"; \
	awk -v real="$$real" -v late="$$late" 'BEGIN { exit !(real != "" && late != "" && late - real >= 1.0) }'
	@echo "flat timing fails on a late partition clock, as it must"

# The output streams' setup budget grown until their worst flat setup is 0.01 ns: still met, but
# under the output window's margin, so that this rule alone fails. The growth is read from the
# flat check's own port list of the real netlists.
FLAT_PORTS_FAULT_DIR := $(CHECKS_BUILD)/faults/flat_ports
flat-ports-fault: $(FLAT_OWN) checks/flat_timing.tcl
	$(call need,$(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST) $(FLAT_SPEFS) $(FLAT_DIR)/func.slow.ports)
	@mkdir -p $(FLAT_PORTS_FAULT_DIR)
	budget=$$(awk '$$1 ~ /^out[0-3]_/ { if (worst == "" || $$2 < worst) worst = $$2 } \
	  END { if (worst == "") exit 1; printf "%.3f", 3.6 + worst - 0.01 }' $(FLAT_DIR)/func.slow.ports) && \
	sed -e "s/^set_output_delay {\*}\$$core -max 3.6 \$$stream_out\$$/set_output_delay {*}\$$core -max $$budget \$$stream_out/" \
	  constraints/azeq_top.func.sdc > $(FLAT_PORTS_FAULT_DIR)/azeq_top.func.sdc && \
	grep -q -- "-max $$budget \$$stream_out" $(FLAT_PORTS_FAULT_DIR)/azeq_top.func.sdc
	cp constraints/long_life.tcl $(FLAT_PORTS_FAULT_DIR)/
	! FLAT_SDC=$(FLAT_PORTS_FAULT_DIR)/azeq_top.func.sdc FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_CHAN_NETLIST=$(FLAT_CHAN_NETLIST) \
	  FLAT_TOP_SPEF=$(call flat_spef,azeq_top,slow) FLAT_CHAN_SPEF=$(call flat_spef,azeq_chan,slow) \
	  FLAT_REPORT=$(FLAT_PORTS_FAULT_DIR)/func.slow.rpt $(FLAT_TIMER) -exit checks/flat_timing.tcl \
	  > $(FLAT_PORTS_FAULT_DIR)/func.slow.log 2>&1
	grep -q "^FAIL output setup slack" $(FLAT_PORTS_FAULT_DIR)/func.slow.rpt
	! grep -q "^FAIL setup slack" $(FLAT_PORTS_FAULT_DIR)/func.slow.rpt
	@echo "flat timing fails on an output window under its margin, as it must"

# plain channels between the stacked partitions
PARTITION_CHANNEL_LIMIT := 30.0
CHANNEL_TOP_DEF ?= $(BUILD)/azeq_top/$(CHECK_STAGE).def
CHANNEL_CHAN_LEF ?= $(BUILD)/azeq_chan/abstract/azeq_chan.lef

partition-channels:
	$(call need,$(CHANNEL_TOP_DEF) $(CHANNEL_CHAN_LEF))
	@mkdir -p $(CHECKS_BUILD)/channels
	$(CHECK_PYTHON) checks/partition_channels.py --def $(CHANNEL_TOP_DEF) --lef $(CHANNEL_CHAN_LEF) \
	  --limit $(PARTITION_CHANNEL_LIMIT) --report $(CHECKS_BUILD)/channels/report.txt

# u_chan3 moved 12 um north (DEF units of 1000 a micron) opens its channel to 42 um
CHANNEL_FAULT_DIR := $(CHECKS_BUILD)/faults/channels
partition-channels-fault:
	$(call need,$(CHANNEL_TOP_DEF) $(CHANNEL_CHAN_LEF))
	@mkdir -p $(CHANNEL_FAULT_DIR)
	awk '$$2 == "u_chan3" && $$3 == "azeq_chan" && $$6 == "(" { $$8 += 12000 } { print }' $(CHANNEL_TOP_DEF) > $(CHANNEL_FAULT_DIR)/azeq_top.def
	! cmp -s $(CHANNEL_TOP_DEF) $(CHANNEL_FAULT_DIR)/azeq_top.def
	! $(CHECK_PYTHON) checks/partition_channels.py --def $(CHANNEL_FAULT_DIR)/azeq_top.def --lef $(CHANNEL_CHAN_LEF) \
	  --limit $(PARTITION_CHANNEL_LIMIT) --report $(CHANNEL_FAULT_DIR)/report.txt
	grep -q "^FAIL channel u_chan2 to u_chan3" $(CHANNEL_FAULT_DIR)/report.txt
	@echo "partition channel check fails on a wide channel, as it must"

# Correlation of the flow's slack with sign-off's, on sign-off's 20 worst endpoints a side at both
# corners of a level: the flow's final extraction (sign-off's RC corners) and the router's own
# nominal one, on which its routed repairs time. The transition ratio of the 20 worst clock and
# data pins is taken at the slow corner. CORR_SIGNOFF_LEVEL names the sign-off run's folder.
CORR_DIR := $(CHECKS_BUILD)/correlation
CORR_SIGNOFF_azeq_chan ?= $(BUILD)/signoff/azeq_chan
CORR_SIGNOFF_azeq_top ?= $(BUILD)/signoff/azeq_top
corr_tsv = $(CORR_SIGNOFF_$(1))/timing/func/$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m40C)/sta.tsv
corr_session = LEVEL=$(1) CORNER=$(2) BUILD_ROOT=$(BUILD) SDC=constraints/$(1).func.sdc SPEF=$(3) \
  ENDPOINTS=$(CORR_DIR)/$(1).$(2).endpoints RESULT=$(CORR_DIR)/$(1).$(2).$(4).txt $(5) \
  $(PNR) -exit checks/correlation.tcl > $(CORR_DIR)/$(1).$(2).$(4).log 2>&1 \
  || { tail -20 $(CORR_DIR)/$(1).$(2).$(4).log; exit 1; }
.PHONY: correlation
correlation: correlation-azeq_chan correlation-azeq_top
correlation-%:
	$(call need,$(BUILD)/$*/final.odb $(BUILD)/$*/final.slow.spef $(BUILD)/$*/final.fast.spef \
	  $(call corr_tsv,$*,slow) $(call corr_tsv,$*,fast))
	@mkdir -p $(CORR_DIR)
	LEVEL=$* BUILD_ROOT=$(BUILD) SDC=constraints/$*.func.sdc CORNER=slow SPEF=$(CORR_DIR)/$*.router.spef \
	  $(PNR) -exit checks/router_extract.tcl > $(CORR_DIR)/$*.router.log 2>&1 || { tail -20 $(CORR_DIR)/$*.router.log; exit 1; }
	$(CHECK_PYTHON) checks/correlation.py endpoints $(call corr_tsv,$*,slow) 20 $(CORR_DIR)/$*.slow.endpoints
	$(CHECK_PYTHON) checks/correlation.py endpoints $(call corr_tsv,$*,fast) 20 $(CORR_DIR)/$*.fast.endpoints
	$(call corr_session,$*,slow,$(BUILD)/$*/final.slow.spef,flow,SLEWS=$(CORR_DIR)/$*.slews.flow)
	$(call corr_session,$*,slow,$(CORR_DIR)/$*.router.spef,router,SLEWS=$(CORR_DIR)/$*.slews.router)
	$(call corr_session,$*,fast,$(BUILD)/$*/final.fast.spef,flow,)
	$(call corr_session,$*,fast,$(CORR_DIR)/$*.router.spef,router,)
	$(CHECK_PYTHON) checks/correlation.py table $* slow $(call corr_tsv,$*,slow) $(CORR_DIR)/$*.slow.table \
	  flow=$(CORR_DIR)/$*.slow.flow.txt router=$(CORR_DIR)/$*.slow.router.txt
	$(CHECK_PYTHON) checks/correlation.py table $* fast $(call corr_tsv,$*,fast) $(CORR_DIR)/$*.fast.table \
	  flow=$(CORR_DIR)/$*.fast.flow.txt router=$(CORR_DIR)/$*.fast.router.txt
	$(CHECK_PYTHON) checks/correlation.py slews $* $(CORR_DIR)/$*.slews $(CORR_DIR)/$*.slews.flow $(CORR_DIR)/$*.slews.router
	cat $(CORR_DIR)/$*.slow.table $(CORR_DIR)/$*.fast.table $(CORR_DIR)/$*.slews > $(CORR_DIR)/$*.txt
	@grep -h "sign-off from\|ratio over" $(CORR_DIR)/$*.txt
