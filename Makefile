SHELL := /bin/bash
export TMPDIR := /tmp

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include scripts/reports.mk
include scripts/scan.mk
include scripts/ir.mk
include scripts/handoff.mk

.PHONY: test install model cases units bench signoff strip-sources top-sources pictures

# the command that CI runs
test: install
	bash scripts/ci.sh

install:
	bash scripts/install.sh $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

# protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model model

cases:
	python3 model/gen_cases.py

units:
	@status=0; for suite in tests/units/*/run.sh; do echo "== $$suite"; bash $$suite || status=1; done; exit $$status

bench:
	signoff run signoff/ofe_top.toml --only lock,design,bench --out build/signoff/bench-top

# The partition's IR feed points, where the top's M7 straps land on its M6
# pins; the output is committed and read by signoff/ofe_strip.toml.
strip-sources: $(TOP)/pdn/pdn.odb
	TOP_DEF=$(TOP)/pdn/pdn.def OUT=signoff/ofe_strip.sources.toml \
	LEF_FILES="$(CELL_LEFS) $(STRIP_VIEWS)/ofe_strip.lef" \
	openroad -exit -no_init scripts/strip_sources.tcl

# The top's IR feed points at its bumps, likewise committed and read by
# signoff/ofe_top.toml.
top-sources: $(TOP)/pdn/pdn.odb
	TOP_DEF=$(TOP)/pdn/pdn.def OUT=signoff/ofe_top.sources.toml \
	LEF_FILES="$(CELL_LEFS) $(STRIP_VIEWS)/ofe_strip.lef" \
	openroad -exit -no_init scripts/top_sources.tcl

# layout pictures of both routed levels for the documents, from the layouts
# as they stand (nothing is rebuilt)
pictures:
	for level in ofe_strip ofe_top; do \
		QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$$level/final/$$level.def IMAGE=$$(mktemp -d)/$$level.png \
		LEF_FILES="$(CELL_LEFS) $(STRIP_VIEWS)/ofe_strip.lef" \
		bash -c 'openroad -exit -no_init scripts/picture.tcl > $$(dirname $$IMAGE)/picture.log 2>&1 && test -s $$IMAGE && cp $$IMAGE doc/images/'$$level'_routed.png' || exit 1; \
	done

# Both levels to GDS with the top's ECO, every sign-off run of both levels,
# then the project's own checks. The script builds the layouts itself, so
# that their time is recorded in build/signoff/summary.txt beside each
# check's. SIGNOFF_DRY=1 prints the steps and runs nothing.
signoff:
	bash scripts/signoff_all.sh $(if $(SIGNOFF_DRY),--dry) final-strip views-final-strip final-top
