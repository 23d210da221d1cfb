SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: top, constraints, output folder, sources, black boxes, resets, and keep for a run with the hierarchy
define synthesize
mkdir -p $(3)
$(SYNTH) tools/synth.tcl top $(1) sdc $(2) out $(3) files "$(4)" blackbox "$(5)" resets "$(6)" $(if $(7),hierarchy $(7)) > $(3)/synth.log 2>&1 \
  || { tail -20 $(3)/synth.log; false; }
sed -n '/FLOW-04[0-9]\|PROOF-001/p' $(3)/synth.log
endef

# equivalence of a netlist with the RTL: top, clocks, netlist, synthesis stages, work folder, sources
equivalence = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/eqcheck/run.sh $(1) "$(2)" $(3) $(4) $(5) $(6)

# one bench run on the RTL in four states, with the kit's cell and SRAM models: top, sources, plusargs
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(addprefix $(KIT_REF)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
  $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)
simulate = $(SIM) sim $(addprefix -v ,$(KIT_MODELS)) $(2) --top $(1) --seed 1 -nospecify $(3)

# the same with every register at 0 from the start, so that an unknown start value alone fails no run
simulate_from_zero = $(call simulate,$(1),$(2),$(3)) --x-initial 0

# every tool that the flow calls must be on the path
TOOL_COMMANDS := $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff openroad
.PHONY: tools-check
tools-check:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing: $$command" >&2; exit 1; }; \
	done

# procedures that the layout scripts call for steps of the router's own
ROUTER_STEPS := tools/router_steps.tcl
export ROUTER_STEPS
