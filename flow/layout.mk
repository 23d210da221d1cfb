# Layout flow of both levels, one stage a session. Each stage is redone when the content of
# one of its inputs changes, so its prerequisites are md5 stamps of those inputs.

PNR ?= $(error PNR must name the placer and router; tools/tools.mk sets it)
OPENROAD ?= openroad
export OPENROAD
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_BUILD ?= $(BUILD)
STAMPS := $(LAYOUT_BUILD)/stamps

azeq_chan_NETLIST ?= $(LAYOUT_BUILD)/azeq_chan/synth/netlist.v
azeq_chan_SDC ?= constraints/azeq_chan.func.sdc
azeq_top_NETLIST ?= $(LAYOUT_BUILD)/azeq_top/synth/netlist.v
azeq_top_SDC ?= constraints/azeq_top.func.sdc

PARTITION_VIEWS := $(addprefix $(LAYOUT_BUILD)/azeq_chan/abstract/azeq_chan.,lef slow.lib fast.lib typ.lib)
.SECONDARY: $(PARTITION_VIEWS)

stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))
level_files = flow/load.tcl flow/kit_resistance.tcl flow/extract.tcl flow/reset_tree.tcl $(ROUTER_STEPS) constraints/long_life.tcl flow/fence.tcl flow/read_constraints.tcl flow/settings/kit.tcl flow/settings/$(1).tcl $($(1)_SDC)

.PHONY: FORCE layout layout-chan layout-top layout-ci floorplan-fault route route-chan route-top trunk-fault
FORCE:

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# one stage of one level: level, stage, inputs
define layout_stage
$(LAYOUT_BUILD)/$(1)/$(2).odb $(LAYOUT_BUILD)/$(1)/$(2).def &: $$(call stamp,$(call level_files,$(1)) flow/$(2).tcl $(3))
	@mkdir -p $(LAYOUT_BUILD)/$(1)/logs
	@echo "layout $(1) $(2)"
	@LEVEL=$(1) BUILD_ROOT=$(LAYOUT_BUILD) NETLIST=$$($(1)_NETLIST) SDC=$$($(1)_SDC) \
	  $$(PNR) -exit flow/$(2).tcl > $(LAYOUT_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -25 $(LAYOUT_BUILD)/$(1)/logs/$(2).log; false; }
endef

define layout_level
$(call layout_stage,$(1),floorplan,$$($(1)_NETLIST) $(addprefix flow/$(1)/,outline.tcl macros.tcl pins.tcl regions.tcl) $(2))
$(call layout_stage,$(1),scan_swap,$(LAYOUT_BUILD)/$(1)/floorplan.odb $(2))
$(call layout_stage,$(1),pdn,$(LAYOUT_BUILD)/$(1)/scan_swap.odb flow/$(1)/grid.tcl $(2))
$(call layout_stage,$(1),global_place,$(LAYOUT_BUILD)/$(1)/pdn.odb flow/macro_registers.tcl $(2))
$(call layout_stage,$(1),spares,$(LAYOUT_BUILD)/$(1)/global_place.odb $(2))
$(call layout_stage,$(1),scan_stitch,$(LAYOUT_BUILD)/$(1)/spares.odb flow/check_layout.tcl $(2))
$(call layout_stage,$(1),place,$(LAYOUT_BUILD)/$(1)/scan_stitch.odb flow/tie_groups.tcl flow/check_layout.tcl flow/report.tcl $(2))
$(call layout_stage,$(1),cts,$(LAYOUT_BUILD)/$(1)/place.odb flow/clock_nets.tcl flow/clock_report.tcl flow/report.tcl $(2))
$(call layout_stage,$(1),global_route,$(LAYOUT_BUILD)/$(1)/cts.odb flow/clock_nets.tcl flow/clock_report.tcl flow/report.tcl $(2))
$(call layout_stage,$(1),antenna,$(LAYOUT_BUILD)/$(1)/global_route.odb flow/report.tcl $(2))
$(call layout_stage,$(1),detailed_route,$(LAYOUT_BUILD)/$(1)/antenna.odb flow/clock_nets.tcl $(2))
$(call layout_stage,$(1),eco,$(LAYOUT_BUILD)/$(1)/detailed_route.odb flow/clock_nets.tcl $(2))
$(call layout_stage,$(1),fill,$(LAYOUT_BUILD)/$(1)/eco.odb $(2))
endef

# the routed level's results from its filled database
define layout_results
$(call layout_stage,$(1),final,$(LAYOUT_BUILD)/$(1)/fill.odb flow/check_layout.tcl flow/clock_nets.tcl flow/clock_report.tcl flow/report.tcl $(2))

$(LAYOUT_BUILD)/$(1)/scan_stitch.v: $(LAYOUT_BUILD)/$(1)/scan_stitch.odb ;
$(LAYOUT_BUILD)/$(1)/place.v: $(LAYOUT_BUILD)/$(1)/place.odb ;
$(LAYOUT_BUILD)/$(1)/final.v $(LAYOUT_BUILD)/$(1)/final.spef: $(LAYOUT_BUILD)/$(1)/final.odb ;

$(LAYOUT_BUILD)/$(1)/final.gds: $$(call stamp,$(LAYOUT_BUILD)/$(1)/final.def flow/gds.py $(3))
	@echo "layout $(1) gds"
	@$$(KLAYOUT_PYTHON) flow/gds.py $(1) $(LAYOUT_BUILD) > $(LAYOUT_BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -25 $(LAYOUT_BUILD)/$(1)/logs/gds.log; false; }

$(LAYOUT_BUILD)/$(1)/reports/trunks.rpt: $$(call stamp,$(LAYOUT_BUILD)/$(1)/final.def flow/trunk_report.py)
	@echo "layout $(1) trunks"
	@$$(PYTHON) flow/trunk_report.py $(1) $(LAYOUT_BUILD)/$(1)/final.def > $$@.new || { cat $$@.new; false; }
	@mv $$@.new $$@

$(LAYOUT_BUILD)/$(1)/%.png: $$(call stamp,$(LAYOUT_BUILD)/$(1)/%.def flow/picture.tcl $(2))
	@echo "layout $(1) picture $$*"
	@QT_QPA_PLATFORM=offscreen LEVEL=$(1) STAGE=$$* BUILD_ROOT=$(LAYOUT_BUILD) \
	  $$(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_BUILD)/$(1)/logs/picture_$$*.log 2>&1 \
	  || { tail -25 $(LAYOUT_BUILD)/$(1)/logs/picture_$$*.log; false; }
endef

# A metal-only change (ECO_BASE and ECO_GATES set) starts from a routed top and keeps the
# partition's results as they are, so neither level's earlier stages are defined then.
ifeq ($(ECO_BASE),)
$(eval $(call layout_level,azeq_chan,,))
$(eval $(call layout_results,azeq_chan,,))
$(eval $(call layout_level,azeq_top,$(PARTITION_VIEWS),$(LAYOUT_BUILD)/azeq_chan/final.gds))
else
$(LAYOUT_BUILD)/azeq_top/fill.odb $(LAYOUT_BUILD)/azeq_top/fill.def &: \
    $(call stamp,$(call level_files,azeq_top) flow/metal_eco.tcl $(ECO_BASE) $(ECO_GATES) $(PARTITION_VIEWS))
	@mkdir -p $(LAYOUT_BUILD)/azeq_top/logs
	@echo "layout azeq_top metal_eco"
	@LEVEL=azeq_top BUILD_ROOT=$(LAYOUT_BUILD) SDC=$(azeq_top_SDC) ECO_BASE=$(ECO_BASE) ECO_GATES=$(ECO_GATES) \
	  $(PNR) -exit flow/metal_eco.tcl > $(LAYOUT_BUILD)/azeq_top/logs/metal_eco.log 2>&1 \
	  || { tail -25 $(LAYOUT_BUILD)/azeq_top/logs/metal_eco.log; false; }
endif
$(eval $(call layout_results,azeq_top,$(PARTITION_VIEWS),$(LAYOUT_BUILD)/azeq_chan/final.gds))

# a level's abstract and timing views from its routed database, one session a corner
define level_views
$(LAYOUT_BUILD)/$(1)/abstract/$(1).lef $(LAYOUT_BUILD)/$(1)/abstract/$(1).slow.lib &: \
    $$(call stamp,$(LAYOUT_BUILD)/$(1)/final.odb flow/abstract.tcl $$(call level_files,$(1)))
	@echo "layout $(1) views slow"
	@LEVEL=$(1) CORNER=slow BUILD_ROOT=$(LAYOUT_BUILD) SDC=$$($(1)_SDC) \
	  $$(PNR) -exit flow/abstract.tcl > $(LAYOUT_BUILD)/$(1)/logs/abstract_slow.log 2>&1 \
	  || { tail -25 $(LAYOUT_BUILD)/$(1)/logs/abstract_slow.log; false; }

$(LAYOUT_BUILD)/$(1)/abstract/$(1).%.lib: \
    $$(call stamp,$(LAYOUT_BUILD)/$(1)/final.odb flow/abstract.tcl $$(call level_files,$(1)))
	@echo "layout $(1) views $$*"
	@LEVEL=$(1) CORNER=$$* BUILD_ROOT=$(LAYOUT_BUILD) SDC=$$($(1)_SDC) \
	  $$(PNR) -exit flow/abstract.tcl > $(LAYOUT_BUILD)/$(1)/logs/abstract_$$*.log 2>&1 \
	  || { tail -25 $(LAYOUT_BUILD)/$(1)/logs/abstract_$$*.log; false; }
endef

# the partition's views serve the top, and the top's the chip
TOP_VIEWS := $(addprefix $(LAYOUT_BUILD)/azeq_top/abstract/azeq_top.,lef slow.lib fast.lib typ.lib)
.SECONDARY: $(TOP_VIEWS)
ifeq ($(ECO_BASE),)
$(eval $(call level_views,azeq_chan))
endif
$(eval $(call level_views,azeq_top))

# placed levels, their pictures and the floorplan check
CHAN_PLACED_DEF := $(LAYOUT_BUILD)/azeq_chan/place.def
CHAN_PLACED_NETLIST := $(LAYOUT_BUILD)/azeq_chan/place.v
CHECK_FLOORPLAN := $(PYTHON) flow/check_floorplan.py
FLOORPLAN_CHECK := $(CHECK_FLOORPLAN) azeq_chan $(CHAN_PLACED_DEF)

layout-chan: $(LAYOUT_BUILD)/azeq_chan/place.def $(LAYOUT_BUILD)/azeq_chan/place.png
	$(CHECK_FLOORPLAN) azeq_chan $(LAYOUT_BUILD)/azeq_chan/place.def

layout-top: $(LAYOUT_BUILD)/azeq_top/place.def $(LAYOUT_BUILD)/azeq_top/place.png
	$(CHECK_FLOORPLAN) azeq_top $(LAYOUT_BUILD)/azeq_top/place.def

layout: layout-chan layout-top

# routed levels: GDS, trunk report and pictures
route-chan: $(addprefix $(LAYOUT_BUILD)/azeq_chan/,final.gds final.v final.spef reports/trunks.rpt place.png final.png)
route-top: $(addprefix $(LAYOUT_BUILD)/azeq_top/,final.gds final.v final.spef reports/trunks.rpt final.png reports/reset_tree.slow.rpt reports/reset_tree.fast.rpt) \
  $(if $(ECO_BASE),,$(LAYOUT_BUILD)/azeq_top/place.png)
route: route-chan route-top

# What CI runs: the partition through legalized placement, whose stages check constraints, macros
# and supplies, then the floorplan check. The global placement alone is not legal, so halos and
# blockages are judged on the legalized DEF.
layout-ci: $(CHAN_PLACED_DEF)
	$(FLOORPLAN_CHECK)

# the check must fail on a partition whose macros are turned
floorplan-fault: $(CHAN_PLACED_DEF)
	sed -e '/RM_IHPSG13_2P_256x32_c2_bm_bist/{s/ N ;/ S ;/;}' $(CHAN_PLACED_DEF) > $(LAYOUT_BUILD)/azeq_chan/turned_macro.def
	! $(CHECK_FLOORPLAN) azeq_chan $(LAYOUT_BUILD)/azeq_chan/turned_macro.def > $(LAYOUT_BUILD)/azeq_chan/turned_macro.rpt
	grep 'is turned' $(LAYOUT_BUILD)/azeq_chan/turned_macro.rpt

# the trunk report must fail on a clock trunk and on a reset trunk whose rule is taken away
trunk-fault: $(LAYOUT_BUILD)/azeq_chan/reports/trunks.rpt
	sed -e '0,/ + NONDEFAULTRULE clock_trunk/s///' $(LAYOUT_BUILD)/azeq_chan/final.def > $(LAYOUT_BUILD)/azeq_chan/trunk_without_rule.def
	! $(PYTHON) flow/trunk_report.py azeq_chan $(LAYOUT_BUILD)/azeq_chan/trunk_without_rule.def > $(LAYOUT_BUILD)/azeq_chan/trunk_without_rule.rpt
	grep 'FAIL: no rule' $(LAYOUT_BUILD)/azeq_chan/trunk_without_rule.rpt
	sed -e '/^ *- reset_tree_1_0_net /,/;$$/s/ + NONDEFAULTRULE clock_trunk//' $(LAYOUT_BUILD)/azeq_chan/final.def \
	  > $(LAYOUT_BUILD)/azeq_chan/reset_trunk_without_rule.def
	! $(PYTHON) flow/trunk_report.py azeq_chan $(LAYOUT_BUILD)/azeq_chan/reset_trunk_without_rule.def \
	  > $(LAYOUT_BUILD)/azeq_chan/reset_trunk_without_rule.rpt
	grep '^reset_tree_1_0_net .*FAIL: no rule' $(LAYOUT_BUILD)/azeq_chan/reset_trunk_without_rule.rpt

# the top's reset tree at each corner, from its routed database on sign-off's extraction
$(LAYOUT_BUILD)/azeq_top/reports/reset_tree.%.rpt: \
    $(call stamp,$(LAYOUT_BUILD)/azeq_top/final.odb $(LAYOUT_BUILD)/azeq_top/final.spef flow/reset_report.tcl $(call level_files,azeq_top))
	@echo "layout azeq_top reset tree $*"
	@LEVEL=azeq_top CORNER=$* BUILD_ROOT=$(LAYOUT_BUILD) SDC=$(azeq_top_SDC) OUT=$@ \
	  $(PNR) -exit flow/reset_report.tcl > $(LAYOUT_BUILD)/azeq_top/logs/reset_report_$*.log 2>&1 \
	  || { tail -25 $(LAYOUT_BUILD)/azeq_top/logs/reset_report_$*.log; false; }

# map of the top's global-routing overflow over its macros
LAYOUT_MAP_LEFS = $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(LAYOUT_BUILD)/azeq_chan/abstract/azeq_chan.lef
$(LAYOUT_BUILD)/azeq_top/congestion.png: $(call stamp,$(LAYOUT_BUILD)/azeq_top/global_route.def flow/layout_map.py)
	@echo "layout azeq_top congestion map"
	@$(PYTHON) flow/layout_map.py $(LAYOUT_BUILD)/azeq_top/global_route.def $(LAYOUT_MAP_LEFS) \
	  --congestion $(LAYOUT_BUILD)/azeq_top/reports/global_route_congestion.rpt \
	  --window 2650 450 3679 1650 --scale 1.5 --out $@
