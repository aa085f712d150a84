# views of both routed levels for integration

.PHONY: handoff handoff-check

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_TOP_RUN ?=
HANDOFF_STRIP_RUN ?=
HANDOFF_THREADS ?= 2
SIGNOFF_OUT ?= $(BUILD)/signoff

handoff_env = HANDOFF_DIR=$(HANDOFF_DIR) TOP_RUN=$(HANDOFF_TOP_RUN) STRIP_RUN=$(HANDOFF_STRIP_RUN) \
	TOP_DIR=$(TOP) STRIP_DIR=$(STRIP) STRIP_VIEWS=$(STRIP_VIEWS) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	CELL_LEFS="$(CELL_LEFS)" SS_LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" \
	PNR="$(PNR)" THREADS=$(HANDOFF_THREADS)

# The final databases and sign-off's parasitics are read as they stand. No
# layout target is a prerequisite, so a missing input stops the handoff
# instead of starting a layout stage.
handoff:
	@$(handoff_env) bash scripts/handoff.sh build

handoff-check:
	@$(handoff_env) bash scripts/handoff.sh check
