# timing across the hierarchy and the figures that sign-off does not measure

.PHONY: flat-timing clock-targets

TOP_NETLIST ?= $(TOP)/final/ofe_top.v
TOP_SPEF ?= $(TOP)/final/ofe_top.spef
STRIP_NETLIST ?= $(STRIP)/final/ofe_strip.v
STRIP_SPEF ?= $(STRIP)/final/ofe_strip.spef
FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= SS FF
FLAT_JOBS ?= 2

# A placed top has no SPEF of its own. Naming its DEF in TOP_DEF_PLACED has
# its wires estimated from the placement, and every report says so.
TOP_DEF_PLACED ?=
STRIP_LEF ?= $(STRIP_VIEWS)/ofe_strip.lef

flat_env = SS_LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" FLAT_DIR=$(FLAT_DIR) \
	TOP_NETLIST=$(FLAT_DIR)/ofe_top.v STRIP_NETLIST=$(FLAT_DIR)/ofe_strip.v STRIP_SPEF=$(STRIP_SPEF) \
	$(if $(TOP_DEF_PLACED),TOP_SPEF=$(FLAT_DIR)/ofe_top.spef TOP_WIRES=estimated,TOP_SPEF=$(TOP_SPEF) TOP_WIRES=extracted)

# Fillers and taps have no timing view and no connection, so they are left
# out of the netlists that the timer reads. A netlist is replaced only when
# it changes, and by a rename, so that a session that is reading it keeps
# its own copy.
connected_cells = grep -Ev '^ *[A-Za-z0-9_]+ [^ ]+ \(\);$$' $(1) > $(2).new; \
	if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi

define flat_inputs
	@mkdir -p $(FLAT_DIR)
	@for file in $(STRIP_NETLIST) $(if $(TOP_DEF_PLACED),$(TOP_DEF_PLACED) $(STRIP_LEF),$(TOP_NETLIST)); do \
		test -r $$file || { echo "FAIL missing input $$file"; exit 1; }; \
	done
	@$(call connected_cells,$(STRIP_NETLIST),$(FLAT_DIR)/ofe_strip.v)
	@if [ -n "$(TOP_DEF_PLACED)" ]; then \
		echo "estimating the top's wires from $(TOP_DEF_PLACED)"; \
		LEF_FILES="$(CELL_LEFS) $(STRIP_LEF)" LIB_FILES="$(SS_LIBS)" TOP_DEF=$(TOP_DEF_PLACED) \
		TOP_NETLIST=$(FLAT_DIR)/ofe_top.v TOP_SPEF=$(FLAT_DIR)/ofe_top.spef \
		openroad -no_init -exit scripts/estimate_top_wires.tcl > $(FLAT_DIR)/estimate.log 2>&1 \
			|| { tail -5 $(FLAT_DIR)/estimate.log; echo "FAIL the top's wires were not estimated"; exit 1; }; \
	else \
		$(call connected_cells,$(TOP_NETLIST),$(FLAT_DIR)/ofe_top.v); \
	fi
endef

# One session for each mode and corner, because several corners in one
# session mix the latency of the generated clock.
flat-timing:
	$(flat_inputs)
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do echo $$mode $$corner; done; done | \
	xargs -P $(FLAT_JOBS) -L 1 sh -c '$(flat_env) MODE=$$0 CORNER=$$1 SDC_DIR=$(or $(FLAT_SDC_DIR),constraints) \
		sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$0_$$1.log 2>&1' || true
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
		log=$(FLAT_DIR)/$${mode}_$${corner}.log; \
		grep -h '^flat: the top\|^flat: FLAT_\|^flat: .* clock gate\|^reference\|^setup\|^hold\|^  setup\|^  hold\|^hops\|^FAIL\|^PASS' $$log 2>/dev/null; \
		grep -q "^PASS $$mode $$corner" $$log 2>/dev/null || status=1; \
		grep -q "^flat: timed $$mode $$corner" $$log 2>/dev/null || { echo "FAIL $$mode $$corner was not timed ($$log)"; status=1; }; \
	done; done; exit $$status

# clock figures of the partition alone and of the flat top, with the shift
# phases at the copies' clock pins; a session that ends without its verdict
# fails
CLOCK_LEVELS ?= ofe_strip ofe_top
CLOCK_MODES ?= func shift
clock-targets:
	$(flat_inputs)
	@status=0; for level in $(CLOCK_LEVELS); do for mode in $(CLOCK_MODES); do \
		log=$(FLAT_DIR)/clocks_$${level}_$$mode.log; \
		$(flat_env) LEVEL=$$level MODE=$$mode CORNER=SS \
		sta -no_init -exit scripts/clock_targets.tcl > $$log 2>&1 || status=1; \
		grep -h '^clocks: the top\|^NOTE\|^PASS\|^FAIL' $$log; \
		grep -q "^PASS $$level $$mode SS: \|^FAIL $$level $$mode SS" $$log || { echo "FAIL $$level $$mode SS was not measured ($$log)"; status=1; }; \
	done; done; exit $$status

# Hold cells and scan hops of both routed levels, and the flow's figures
# that sign-off does not report (wire length, routing overflow), for the
# run records: build/layout_figures.txt
.PHONY: layout-figures
layout-figures:
	@for level in ofe_strip ofe_top; do \
		DB=$(BUILD)/$$level/final/$$level.odb LABEL=$$level $(PNR) scripts/hold_cells.tcl > $(BUILD)/$$level/hold_cells.log 2>&1 \
			|| { tail -5 $(BUILD)/$$level/hold_cells.log; echo "FAIL hold cells of $$level"; exit 1; }; \
	done
	python3 scripts/layout_figures.py $(BUILD) > $(BUILD)/layout_figures.txt
	@cat $(BUILD)/layout_figures.txt
