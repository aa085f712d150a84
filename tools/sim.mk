SIM_THREADS ?= 3

# four-state reset simulation of ofe_top from RTL
XRESET_DIR := build/xreset
XRESET_SEED ?= 1
XRESET_ARGS ?=

.PHONY: xreset scan-flush scan-flush-strip scan-flush-top

xreset:
	bash tests/xreset/files.sh $(XRESET_DIR)/files.f
	set -o pipefail; $(SIM_TOOL) sim -f $(XRESET_DIR)/files.f --top xreset_tb --seed $(XRESET_SEED) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(XRESET_ARGS) 2>&1 | tee $(XRESET_DIR)/xreset.log
	grep -q '^XRESET PASS' $(XRESET_DIR)/xreset.log

# scan shift through every chain of the routed netlists
SCAN_DIR := build/scan
SCAN_SEED ?= 1

scan-flush: scan-flush-strip scan-flush-top

scan-flush-strip scan-flush-top: scan-flush-%:
	bash tests/scan/prepare.sh $* $(SCAN_DIR)/$*
	set -o pipefail; $(SIM_TOOL) sim -f $(SCAN_DIR)/$*/files.f --top flush_tb --seed $(SCAN_SEED) -nospecify \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +seed=$(SCAN_SEED) 2>&1 | tee $(SCAN_DIR)/$*/flush.log
	grep -q '^FLUSH PASS' $(SCAN_DIR)/$*/flush.log
