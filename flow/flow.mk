FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
THREADS ?= 4
export PLATFORM_DIR THREADS

# libraries
VT_TAGS := R L SL
corner_libs = $(foreach vt,$(VT_TAGS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
	$(LIB_DIR)/fakeram_256x128.lib
SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)
TT_LIBS := $(call corner_libs,TT)
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LEF_DIR)/fakeram_256x128.lef

# Flops without a scan twin and the cells that crowd pins are barred.
# Synthesis maps no scan flop: the scan stage swaps them in.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE) SDF*

SCATTER_QUEUE_DEPTH ?=
STRIP_PARAMETERS := $(if $(SCATTER_QUEUE_DEPTH),SCATTER_QUEUE_DEPTH=$(SCATTER_QUEUE_DEPTH))

design_files = $(or $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))" 2>/dev/null),$(sort $(wildcard rtl/*.v)))
STRIP_RTL := $(call design_files,ofe_strip)
TOP_RTL := $(call design_files,ofe_top)

BUILD := build
STRIP := $(BUILD)/ofe_strip
TOP := $(BUILD)/ofe_top
# the top's own tool procedures count only in the top's stages
TOP_TOOL_SCRIPTS := tools/top_layout.tcl
FLOW_SCRIPTS := $(wildcard flow/lib/*.tcl) $(filter-out $(TOP_TOOL_SCRIPTS),$(wildcard tools/*.tcl)) flow/flow.mk tools/tools.mk

.PHONY: synth-strip gpl-strip place-strip views-strip cts-strip route-strip final-strip views-final-strip synth-top place-top gpl-top check-targets FORCE
FORCE:

# A stage reruns when the hash of its inputs' content changes: the hash file
# is rewritten only then, so its date moves only then.
define refresh_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# one layout stage: level, stage, script, previous database, and the fast
# corner's libraries for a stage that times both corners
define run_stage
	@mkdir -p $(@D)
	@echo "$(2) $(1)"
	@LEVEL=$(1) STAGE=$(2) SCRIPT=$(3) PREVIOUS=$(4) STAGE_DIR=$(@D) \
	NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	LEF_FILES="$(CELL_LEFS) $(EXTRA_LEFS_$(1))" LIB_FILES="$(SS_LIBS) $(EXTRA_LIBS_$(1))" \
	FAST_LIB_FILES="$(5)" DONT_USE="$(DONT_USE)" \
	$(PNR) flow/lib/run.tcl > $(@D)/$(2).log 2>&1 || { tail -20 $(@D)/$(2).log; exit 1; }
	@grep -h '^floorplan:\|^scan:' $(@D)/$(2).log || true
	@cat $(@D)/$(2).summary.rpt 2>/dev/null || true
endef

# synthesis
define run_synth
	@mkdir -p $(@D)
	@echo "synthesis $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$@ SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(2)" SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_BLACKBOXES="$(3)" SYNTH_PARAMETERS="$(4)" SYNTH_KEEP="$(5)" \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log || true
endef

$(STRIP)/synth/inputs.sha: FORCE
	$(call refresh_hash,$(STRIP_RTL) $(wildcard constraints/ofe_strip.*) $(SYNTH_SCRIPT) flow/flow.mk tools/tools.mk,$(SS_LIBS) $(SYNTH_DONT_USE) $(STRIP_PARAMETERS))
$(STRIP)/synth/ofe_strip.v: $(STRIP)/synth/inputs.sha
	$(call run_synth,ofe_strip,$(STRIP_RTL),,$(STRIP_PARAMETERS))

# Each clock multiplexer stays apart from other logic, so that case analysis
# selects exactly one clock at each copy.
TOP_KEEP := ofe_clock_mux

$(TOP)/synth/inputs.sha: FORCE
	$(call refresh_hash,$(TOP_RTL) $(wildcard constraints/ofe_top.*) $(SYNTH_SCRIPT) flow/flow.mk tools/tools.mk,$(SS_LIBS) $(SYNTH_DONT_USE))
$(TOP)/synth/ofe_top.v: $(TOP)/synth/inputs.sha
	$(call run_synth,ofe_top,$(TOP_RTL),ofe_strip,,$(TOP_KEEP))

synth-strip: $(STRIP)/synth/ofe_strip.v
synth-top: $(TOP)/synth/ofe_top.v

# layout stages of one level: floorplan, power grid, global and detailed placement
define layout_stages
$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/$(1).v $(EXTRA_DEPS_$(1)) FORCE
	$$(call refresh_hash,$$(filter-out FORCE,$$^) $(FLOW_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(wildcard constraints/$(1).*) $(EXTRA_LIBS_$(1)),$(CELL_LEFS) $(SS_LIBS) $(DONT_USE))
$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/inputs.sha
	$$(call run_stage,$(1),floorplan,floorplan,)

$(BUILD)/$(1)/pdn/inputs.sha: $(BUILD)/$(1)/floorplan/floorplan.odb FORCE
	$$(call refresh_hash,$$(filter-out FORCE,$$^) $(FLOW_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl $(wildcard constraints/$(1).*) $(EXTRA_LIBS_$(1)),)
$(BUILD)/$(1)/pdn/pdn.odb: $(BUILD)/$(1)/pdn/inputs.sha
	$$(call run_stage,$(1),pdn,pdn,$(BUILD)/$(1)/floorplan/floorplan.odb)

$(BUILD)/$(1)/global/inputs.sha: $(BUILD)/$(1)/pdn/pdn.odb FORCE
	$$(call refresh_hash,$$(filter-out FORCE,$$^) $(FLOW_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/place.tcl $(wildcard constraints/$(1).*) $(EXTRA_LIBS_$(1)),)
$(BUILD)/$(1)/global/global.odb: $(BUILD)/$(1)/global/inputs.sha
	$$(call run_stage,$(1),global,place,$(BUILD)/$(1)/pdn/pdn.odb)

$(BUILD)/$(1)/detailed/inputs.sha: $(BUILD)/$(1)/global/global.odb FORCE
	$$(call refresh_hash,$$(filter-out FORCE,$$^) $(FLOW_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/place.tcl $(wildcard constraints/$(1).*) $(EXTRA_LIBS_$(1)),)
$(BUILD)/$(1)/detailed/detailed.odb: $(BUILD)/$(1)/detailed/inputs.sha
	$$(call run_stage,$(1),detailed,place,$(BUILD)/$(1)/global/global.odb)
endef

# The top reads each copy as the abstract and timing views of the routed
# partition, and merges its layout.
STRIP_VIEWS ?= $(STRIP)/final/views
STRIP_GDS ?= $(STRIP)/final/ofe_strip.gds
EXTRA_LEFS_ofe_top := $(STRIP_VIEWS)/ofe_strip.lef
EXTRA_LIBS_ofe_top := $(STRIP_VIEWS)/ofe_strip_SS.lib
EXTRA_DEPS_ofe_top := $(STRIP_VIEWS)/ofe_strip.lef

$(eval $(call layout_stages,ofe_strip))
$(eval $(call layout_stages,ofe_top))

gpl-strip: $(STRIP)/global/global.odb
place-strip: $(STRIP)/detailed/detailed.odb views-strip
gpl-top: $(TOP)/global/global.odb
place-top: $(TOP)/detailed/detailed.odb

# partition views, each corner in a session of its own: folder, database,
# and the SPEF of a routed database
define write_views
	@mkdir -p $(1)/sdc
	@sed '/set_driving_cell/d' constraints/ofe_strip.func.sdc > $(1)/sdc/ofe_strip.func.sdc
	@cp constraints/ofe_strip.ports.sdc $(1)/sdc/
	@echo "views ofe_strip"
	@for corner in SS FF TT; do \
		case $$corner in SS) libs="$(SS_LIBS)";; FF) libs="$(FF_LIBS)";; TT) libs="$(TT_LIBS)";; esac; \
		LEVEL=ofe_strip CORNER=$$corner PREVIOUS=$(2) STAGE_DIR=$(1) VIEW_SPEF=$(3) \
		VIEW_SDC=$(1)/sdc/ofe_strip.func.sdc \
		LEF_FILES="$(CELL_LEFS)" LIB_FILES="$$libs" \
		$(PNR) flow/lib/views.tcl > $(1)/views_$$corner.log 2>&1 || { tail -20 $(1)/views_$$corner.log; exit 1; }; \
	done
endef
VIEW_INPUTS := flow/lib/views.tcl flow/lib/common.tcl flow/lib/checks.tcl flow/flow.mk tools/tools.mk constraints/ofe_strip.func.sdc constraints/ofe_strip.ports.sdc

$(STRIP)/views/inputs.sha: $(STRIP)/detailed/detailed.odb FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(VIEW_INPUTS),$(SS_LIBS) $(FF_LIBS) $(TT_LIBS))
$(STRIP)/views/ofe_strip.lef: $(STRIP)/views/inputs.sha
	$(call write_views,$(@D),$(STRIP)/detailed/detailed.odb,)

views-strip: $(STRIP)/views/ofe_strip.lef

# clock tree, global and detailed routing of the partition, timed and
# repaired at the slow and the fast corner
ROUTE_INPUTS := $(FLOW_SCRIPTS) flow/ofe_strip/setup.tcl $(wildcard constraints/ofe_strip.*)
ROUTE_CONTENT := $(CELL_LEFS) $(SS_LIBS) $(FF_LIBS) $(DONT_USE) $(PLATFORM_DIR)/rcx_patterns.rules

$(STRIP)/cts/inputs.sha: $(STRIP)/detailed/detailed.odb FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(ROUTE_INPUTS) flow/ofe_strip/cts.tcl,$(ROUTE_CONTENT))
$(STRIP)/cts/cts.odb: $(STRIP)/cts/inputs.sha
	$(call run_stage,ofe_strip,cts,cts,$(STRIP)/detailed/detailed.odb,$(FF_LIBS))

$(STRIP)/grt/inputs.sha: $(STRIP)/cts/cts.odb FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(ROUTE_INPUTS) flow/ofe_strip/grt.tcl,$(ROUTE_CONTENT))
$(STRIP)/grt/grt.odb: $(STRIP)/grt/inputs.sha
	$(call run_stage,ofe_strip,grt,grt,$(STRIP)/cts/cts.odb,$(FF_LIBS))

$(STRIP)/route/inputs.sha: $(STRIP)/grt/grt.odb FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(ROUTE_INPUTS) flow/ofe_strip/route.tcl,$(ROUTE_CONTENT))
$(STRIP)/route/route.odb: $(STRIP)/route/inputs.sha
	$(call run_stage,ofe_strip,route,route,$(STRIP)/grt/grt.odb,$(FF_LIBS))

# fillers, the layout and the parasitics of the routed partition
$(STRIP)/final/inputs.sha: $(STRIP)/route/route.odb FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(ROUTE_INPUTS) flow/ofe_strip/final.tcl,$(ROUTE_CONTENT) $(PLATFORM_DIR)/KLayout/asap7.lyt $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds))
$(STRIP)/final/ofe_strip.odb: $(STRIP)/final/inputs.sha
	$(call run_stage,ofe_strip,final,final,$(STRIP)/route/route.odb,$(FF_LIBS))

cts-strip: $(STRIP)/cts/cts.odb
route-strip: $(STRIP)/route/route.odb
final-strip: $(STRIP)/final/ofe_strip.odb

$(STRIP)/final/views/inputs.sha: $(STRIP)/final/ofe_strip.odb FORCE
	$(call refresh_hash,$(filter-out FORCE,$^) $(STRIP)/final/ofe_strip.spef $(VIEW_INPUTS),$(SS_LIBS) $(FF_LIBS) $(TT_LIBS))
$(STRIP)/final/views/ofe_strip.lef: $(STRIP)/final/views/inputs.sha
	$(call write_views,$(@D),$(STRIP)/final/ofe_strip.odb,$(STRIP)/final/ofe_strip.spef)

# views of the routed partition, beside those of the placed one that the top reads
views-final-strip: $(STRIP)/final/views/ofe_strip.lef

CHECK_LEVELS ?= ofe_strip ofe_top
CHECK_STAGE ?= detailed
check-targets:
	@status=0; for level in $(CHECK_LEVELS); do \
		mkdir -p $(BUILD)/$$level; \
		LEVEL=$$level DEF=$(BUILD)/$$level/$(CHECK_STAGE)/$(CHECK_STAGE).def \
		LEF_FILES="$(CELL_LEFS) $(wildcard $(STRIP_VIEWS)/ofe_strip.lef)" \
		openroad -exit -no_init scripts/check_targets.tcl > $(BUILD)/$$level/check_targets.log 2>&1 || status=1; \
		grep '^PASS\|^FAIL\|^OPEN\|^NOTE\|^check_targets\|rror' $(BUILD)/$$level/check_targets.log; \
	done; exit $$status

include flow/top.mk
