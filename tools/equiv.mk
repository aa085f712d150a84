# Equivalence of the partition's last CI netlist, after global placement
# with scan stitched, against its RTL. The checker refuses paths through a
# symbolic link and inputs in its own folder, so it runs in the real folder
# with its inputs one below. Scan is held off and the scan outputs, which the
# RTL ties to 0, are taken off both designs.
EQUIV_WALL_S ?= 900

.PHONY: equiv-strip
equiv-strip: gpl-strip
	$(if $(STRIP_PARAMETERS),$(error the reference takes no parameters: equiv-strip needs SCATTER_QUEUE_DEPTH unset))
	@echo "equivalence ofe_strip"
	@root=$$(realpath $(STRIP)) && folder=$$root/equiv && rm -rf $$folder && mkdir -p $$folder/in && \
	$(SYNTH_TOOL) ref --top ofe_strip $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $$folder/in/findings.txt -o $$folder/in/ref.v $(STRIP_RTL) > $$folder/ref.log 2>&1 || { tail -20 $$folder/ref.log; exit 1; }; \
	sed -e '/^    scan_out,$$/d' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
		$$root/global/global.v > $$folder/in/global.v && \
	libraries=$$(printf "'%s', " $(SS_LIBS)) && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/global.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: ofe_strip"; \
	  echo "verilog_design2_top: ofe_strip"; \
	  echo "liberty_files: [$${libraries%, }]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: dont_care"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
	  echo "hints: ['$$root/synth/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: equiv.json"; } > $$folder/job.yaml && \
	cd $$folder && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	tail -5 $$folder/equiv.log; echo "equivalence exit $$status"; exit $$status
