# chain file and chain tables of the routed netlists, checked against the
# scan flush of the same netlists in $(SCAN_DIR)

.PHONY: scan-chains

# Each label is run, commit and the netlist's sha256 prefix. The write step
# fails on any other netlist, so a new layout needs a new label here.
SCAN_STRIP_LAYOUT ?= r23 8cac749 991ef56637ee
SCAN_TOP_LAYOUT ?= r31 2ef6c15 c1d96d140ae7
SCAN_STRIP_NETLIST ?= build/ofe_strip/final/ofe_strip.v
SCAN_TOP_NETLIST ?= build/ofe_top/final/ofe_top.v
SCAN_CHAIN_FILE ?= doc/scan_chains.csv
SCAN_CHAIN_TABLE ?= doc/scan_chains.rst.inc

# The netlists are read, never made: a prerequisite on them would let make
# rebuild a layout.
scan-chains:
	python3 scripts/scan_chains.py write --strip-netlist $(SCAN_STRIP_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) \
	  --strip-layout "$(SCAN_STRIP_LAYOUT)" --top-layout "$(SCAN_TOP_LAYOUT)" \
	  --chains $(SCAN_CHAIN_FILE) --table $(SCAN_CHAIN_TABLE)
	python3 scripts/scan_chains.py check --chains $(SCAN_CHAIN_FILE) --flush $(SCAN_DIR)
