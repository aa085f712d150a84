# clock tree, routing and layout of the top
.PHONY: cts-top testhold-top grt-top route-top eco-top testsetup-top final-top timing-top

TOP_ROUTE_INPUTS := $(FLOW_SCRIPTS) $(TOP_TOOL_SCRIPTS) flow/ofe_top/setup.tcl flow/ofe_top/steps.tcl $(wildcard constraints/ofe_top.*) \
	$(EXTRA_LEFS_ofe_top) $(EXTRA_LIBS_ofe_top) $(STRIP_VIEWS)/ofe_strip_FF.lib
TOP_ROUTE_CONTENT := $(CELL_LEFS) $(SS_LIBS) $(FF_LIBS) $(DONT_USE) $(PLATFORM_DIR)/rcx_patterns.rules

# The tree is built and timed at the slow corner alone, since its delay
# chains are sized from latencies that several corners would mix. Routing
# and the routed hold repair time the fast corner as well.
TOP_FAST_LIBS := $(FF_LIBS) $(STRIP_VIEWS)/ofe_strip_FF.lib

$(TOP)/cts/inputs.sha: $(TOP)/detailed/detailed.odb FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(TOP_ROUTE_INPUTS) flow/ofe_top/cts.tcl,$(TOP_ROUTE_CONTENT))
$(TOP)/cts/cts.odb: $(TOP)/cts/inputs.sha
	$(call run_stage,ofe_top,cts,cts,$(TOP)/detailed/detailed.odb)

# hold in the test modes, under the shift constraints, at the slow corner
$(TOP)/testhold/inputs.sha: $(TOP)/cts/cts.odb FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(TOP_ROUTE_INPUTS) flow/ofe_top/testhold.tcl,$(TOP_ROUTE_CONTENT))
$(TOP)/testhold/testhold.odb: $(TOP)/testhold/inputs.sha
	$(call run_stage,ofe_top,testhold,testhold,$(TOP)/cts/cts.odb)

$(TOP)/grt/inputs.sha: $(TOP)/testhold/testhold.odb FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(TOP_ROUTE_INPUTS) flow/ofe_top/grt.tcl,$(TOP_ROUTE_CONTENT))
$(TOP)/grt/grt.odb: $(TOP)/grt/inputs.sha
	$(call run_stage,ofe_top,grt,grt,$(TOP)/testhold/testhold.odb,$(TOP_FAST_LIBS))

$(TOP)/route/inputs.sha: $(TOP)/grt/grt.odb FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(TOP_ROUTE_INPUTS) flow/ofe_top/route.tcl,$(TOP_ROUTE_CONTENT))
$(TOP)/route/route.odb: $(TOP)/route/inputs.sha
	$(call run_stage,ofe_top,route,route,$(TOP)/grt/grt.odb,$(TOP_FAST_LIBS))

# ECO on the routed layout: slew on the test pins' trees
$(TOP)/eco/inputs.sha: $(TOP)/route/route.odb FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(TOP_ROUTE_INPUTS) flow/ofe_top/eco.tcl,$(TOP_ROUTE_CONTENT))
$(TOP)/eco/eco.odb: $(TOP)/eco/inputs.sha
	$(call run_stage,ofe_top,eco,eco,$(TOP)/route/route.odb)

# setup in the capture mode on routed wires, repaired by sizing alone
$(TOP)/testsetup/inputs.sha: $(TOP)/eco/eco.odb FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(TOP_ROUTE_INPUTS) flow/ofe_top/testsetup.tcl,$(TOP_ROUTE_CONTENT))
$(TOP)/testsetup/testsetup.odb: $(TOP)/testsetup/inputs.sha
	$(call run_stage,ofe_top,testsetup,testsetup,$(TOP)/eco/eco.odb)

# The final stage merges each copy's layout into the top's GDS.
$(TOP)/final/inputs.sha: $(TOP)/testsetup/testsetup.odb $(STRIP_GDS) FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(TOP_ROUTE_INPUTS) flow/ofe_top/final.tcl,$(TOP_ROUTE_CONTENT) $(PLATFORM_DIR)/KLayout/asap7.lyt $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds))
$(TOP)/final/ofe_top.odb: export BLOCK_GDS := $(STRIP_GDS)
$(TOP)/final/ofe_top.odb: $(TOP)/final/inputs.sha
	$(call run_stage,ofe_top,final,final,$(TOP)/testsetup/testsetup.odb,$(TOP_FAST_LIBS))

cts-top: $(TOP)/cts/cts.odb
testhold-top: $(TOP)/testhold/testhold.odb
grt-top: $(TOP)/grt/grt.odb
route-top: $(TOP)/route/route.odb
eco-top: $(TOP)/eco/eco.odb
testsetup-top: $(TOP)/testsetup/testsetup.odb
final-top: $(TOP)/final/ofe_top.odb

# the final layout's timing at each corner, one corner a session
timing-top: $(TOP)/final/ofe_top.odb
	@mkdir -p $(TOP)/timing
	@for corner in SS FF; do \
		case $$corner in SS) libs="$(SS_LIBS) $(STRIP_VIEWS)/ofe_strip_SS.lib";; FF) libs="$(FF_LIBS) $(STRIP_VIEWS)/ofe_strip_FF.lib";; esac; \
		CORNER=$$corner PREVIOUS=$(TOP)/final/ofe_top.odb VIEW_SPEF=$(TOP)/final/ofe_top.spef STAGE_DIR=$(TOP)/timing \
		LEF_FILES="$(CELL_LEFS) $(EXTRA_LEFS_ofe_top)" LIB_FILES="$$libs" \
		$(PNR) flow/ofe_top/corner.tcl > $(TOP)/timing/$$corner.log 2>&1 || { tail -20 $(TOP)/timing/$$corner.log; exit 1; }; \
		echo "timing ofe_top $$corner"; cat $(TOP)/timing/$$corner.summary.rpt; \
	done
