# Standalone constraints for the hand-off package. The source SDCs take their port budgets from
# sign-off's timing helper, which is not delivered, so the reference pins that it picks on the
# routed layout, one corner a session as sign-off reads them, are written into a plain SDC for
# every level, mode and corner.

SDC_LEVELS := azeq_chan azeq_top
SDC_MODES := func shift
SDC_CORNERS := slow fast typ
SDC_CASES := $(foreach mode,$(SDC_MODES),$(addprefix $(mode).,$(SDC_CORNERS)))
STANDALONE_SDC := $(foreach level,$(SDC_LEVELS),$(foreach case,$(SDC_CASES),$(LAYOUT_BUILD)/$(level)/handoff/$(level).$(case).sdc))
STANDALONE_SDC_REPORTS := $(foreach level,$(SDC_LEVELS),$(LAYOUT_BUILD)/$(level)/reports/standalone_sdc.rpt)
.SECONDARY: $(STANDALONE_SDC:.sdc=.pins)

.PHONY: standalone-sdc standalone-sdc-fault

# one session of the router: level, corner, SDC, script, output, log
router_session = LEVEL=$(1) CORNER=$(2) BUILD_ROOT=$(LAYOUT_BUILD) SDC=$(3) OUT=$(5) \
  $(PNR) -exit $(4) > $(6) 2>&1 || { tail -25 $(6); false; }

# inputs of a session on the routed level: level, partition views
routed_level = $(LAYOUT_BUILD)/$(1)/final.odb $(LAYOUT_BUILD)/$(1)/final.spef $(call level_files,$(1)) $(2)

# one level and mode: level, mode, partition views
define standalone_sdc
$(LAYOUT_BUILD)/$(1)/handoff/$(1).$(2).%.pins: \
    $$(call stamp,$$(call routed_level,$(1),$(3)) flow/reference_pins.tcl constraints/$(1).$(2).sdc)
	@mkdir -p $$(@D) $(LAYOUT_BUILD)/$(1)/logs
	@echo "handoff $(1) $(2) reference pins $$*"
	@$$(call router_session,$(1),$$*,constraints/$(1).$(2).sdc,flow/reference_pins.tcl,$$@,$(LAYOUT_BUILD)/$(1)/logs/reference_pins_$(2)_$$*.log)

$(LAYOUT_BUILD)/$(1)/handoff/$(1).$(2).%.sdc: $(LAYOUT_BUILD)/$(1)/handoff/$(1).$(2).%.pins \
    $$(call stamp,flow/standalone_sdc.tcl constraints/$(1).$(2).sdc constraints/long_life.tcl)
	@echo "handoff $(1) $(2) standalone SDC $$*"
	@$$(call router_session,$(1),$$*,constraints/$(1).$(2).sdc,flow/standalone_sdc.tcl,$$@,$(LAYOUT_BUILD)/$(1)/logs/standalone_sdc_$(2)_$$*.log)

$(LAYOUT_BUILD)/$(1)/reports/port_slack/$(2).%.source.tsv: \
    $$(call stamp,$$(call routed_level,$(1),$(3)) flow/port_slack.tcl constraints/$(1).$(2).sdc)
	@mkdir -p $$(@D) $(LAYOUT_BUILD)/$(1)/logs
	@echo "handoff $(1) $(2) port slack $$* source"
	@$$(call router_session,$(1),$$*,constraints/$(1).$(2).sdc,flow/port_slack.tcl,$$@,$(LAYOUT_BUILD)/$(1)/logs/port_slack_$(2)_$$*_source.log)

$(LAYOUT_BUILD)/$(1)/reports/port_slack/$(2).%.standalone.tsv: $(LAYOUT_BUILD)/$(1)/handoff/$(1).$(2).%.sdc \
    $$(call stamp,$$(call routed_level,$(1),$(3)) flow/port_slack.tcl)
	@mkdir -p $$(@D) $(LAYOUT_BUILD)/$(1)/logs
	@echo "handoff $(1) $(2) port slack $$* standalone"
	@PLAIN=1 $$(call router_session,$(1),$$*,$$<,flow/port_slack.tcl,$$@,$(LAYOUT_BUILD)/$(1)/logs/port_slack_$(2)_$$*_standalone.log)
endef

# the comparison of one level, every mode and corner
define standalone_report
$(LAYOUT_BUILD)/$(1)/reports/standalone_sdc.rpt: $(foreach case,$(SDC_CASES),$(addprefix $(LAYOUT_BUILD)/$(1)/reports/port_slack/$(case).,source.tsv standalone.tsv)) \
    $$(call stamp,flow/port_slack_report.py)
	@echo "handoff $(1) standalone SDC check"
	@$$(PYTHON) flow/port_slack_report.py $(1) $(LAYOUT_BUILD)/$(1)/reports/port_slack $(SDC_CASES) > $$@.new || { cat $$@.new; false; }
	@mv $$@.new $$@
	@cat $$@
endef

$(foreach mode,$(SDC_MODES),$(eval $(call standalone_sdc,azeq_chan,$(mode),)))
$(foreach mode,$(SDC_MODES),$(eval $(call standalone_sdc,azeq_top,$(mode),$(PARTITION_VIEWS))))
$(foreach level,$(SDC_LEVELS),$(eval $(call standalone_report,$(level))))

standalone-sdc: $(STANDALONE_SDC) $(STANDALONE_SDC_REPORTS)

# The comparison must fail on a standalone SDC whose slow reference is a register at the late end
# of the partition's tree, about 0.2 ns after the mean, and the standalone session must stop on a
# copy that holds a variable.
FAR_REFERENCE := $(LAYOUT_BUILD)/azeq_chan/far_reference
FAULT_REFERENCE := u_fft.u_stage1.captured[25]$$_DFF_PN0_/CLK
standalone-sdc-fault: $(LAYOUT_BUILD)/azeq_chan/handoff/azeq_chan.func.slow.sdc $(LAYOUT_BUILD)/azeq_chan/reports/port_slack/func.slow.source.tsv
	mkdir -p $(FAR_REFERENCE)
	cp $(LAYOUT_BUILD)/azeq_chan/reports/port_slack/func.slow.source.tsv $(FAR_REFERENCE)/
	sed -e 's|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {$(FAULT_REFERENCE)}]|' \
	  $< > $(FAR_REFERENCE)/azeq_chan.func.slow.sdc
	test $$(grep -c 'captured\[25\]' $(FAR_REFERENCE)/azeq_chan.func.slow.sdc) -eq $$(grep -c -- -reference_pin $<)
	PLAIN=1 $(call router_session,azeq_chan,slow,$(FAR_REFERENCE)/azeq_chan.func.slow.sdc,flow/port_slack.tcl,$(FAR_REFERENCE)/func.slow.standalone.tsv,$(FAR_REFERENCE)/port_slack.log)
	! $(PYTHON) flow/port_slack_report.py azeq_chan $(FAR_REFERENCE) func.slow > $(FAR_REFERENCE)/standalone_sdc.rpt
	grep -m 3 'FAIL' $(FAR_REFERENCE)/standalone_sdc.rpt
	sed -e '1i set period 7.142' -e 's|-period 7.142|-period $$period|' $< > $(FAR_REFERENCE)/variable.sdc
	! PLAIN=1 $(call router_session,azeq_chan,slow,$(FAR_REFERENCE)/variable.sdc,flow/port_slack.tcl,$(FAR_REFERENCE)/variable.tsv,$(FAR_REFERENCE)/variable.log)
	grep -m 1 'not plain SDC' $(FAR_REFERENCE)/variable.log
