# static-drop maps and cell counts by unit, from results already on disk

.PHONY: ir-maps unit-sizes

# Sign-off empties a run's folder when it starts, so IR_RESULTS can point at
# a copy of the runs instead.
IR_RESULTS ?= $(BUILD)/signoff
IR_LEVELS ?= ofe_strip ofe_top
IR_MODES ?= func shift
IR_IMAGES ?= doc/images

ir-maps:
	@status=0; for level in $(IR_LEVELS); do for mode in $(IR_MODES); do \
		python3 scripts/ir_map.py $(IR_RESULTS)/$$level-$$mode $(IR_IMAGES)/$${level}_ir_$$mode.png || status=1; \
	done; done; exit $$status

UNIT_SIZES ?= $(BUILD)/unit_sizes
UNIT_LEFS ?= $(CELL_LEFS) $(STRIP_VIEWS)/ofe_strip.lef
UNIT_STRIP_NETLIST ?= $(STRIP)/synth/ofe_strip.v
UNIT_STRIP_DEF ?= $(STRIP)/final/ofe_strip.def
UNIT_TOP_NETLIST ?= $(TOP)/synth/ofe_top.v
UNIT_TOP_DEF ?= $(TOP)/final/ofe_top.def

unit-sizes:
	@mkdir -p $(UNIT_SIZES)
	python3 scripts/unit_sizes.py --lef "$(UNIT_LEFS)" --netlist $(UNIT_STRIP_NETLIST) --def $(UNIT_STRIP_DEF) \
		> $(UNIT_SIZES)/ofe_strip.txt
	python3 scripts/unit_sizes.py --lef "$(UNIT_LEFS)" --netlist $(UNIT_TOP_NETLIST) --def $(UNIT_TOP_DEF) \
		> $(UNIT_SIZES)/ofe_top.txt
	@cat $(UNIT_SIZES)/ofe_strip.txt $(UNIT_SIZES)/ofe_top.txt
