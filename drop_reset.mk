# Drop counter across a core reset that reaches the read pointer synchronizer first

DROP_RESET_DIR ?= $(BUILD_DIR)/drop_reset
DROP_RESET_TIMEOUT ?= 600
DROP_RESET_BENCH := tb/cir_drop_reset_tb.sv
DROP_RESET_SOURCES := rtl/cir_sync.sv tests/netlist/clock_gate_model.sv rtl/cir_clock_gate.sv rtl/cir_ingest_fifo.sv

.PHONY: check-drop-reset

# Run the FIFO bench on the sources
# It passes only on a zero exit and the bench's own PASS line.
check-drop-reset:
	@$(if $(value rtl_sim),true,{ echo "$@: FAIL, the simulator command rtl_sim is not defined"; exit 1; })
	@rm -rf $(DROP_RESET_DIR)
	@mkdir -p $(DROP_RESET_DIR)
	@for file in $(DROP_RESET_SOURCES) $(DROP_RESET_BENCH); do \
	  test -s $$file || { echo "$@: FAIL, no file $$file"; exit 1; }; \
	  echo $$file; \
	done > $(DROP_RESET_DIR)/files.f
	@echo "$@: ingest FIFO with the write side's reset at the read pointer synchronizer just before a corr_clk edge"
	@set -o pipefail; start=$$(date +%s); status=0; \
	timeout $(DROP_RESET_TIMEOUT) $(call rtl_sim,$(DROP_RESET_DIR)/files.f,cir_drop_reset_tb) 2>&1 \
	  | tee $(DROP_RESET_DIR)/run.log || status=$$?; \
	echo "$@: simulation exited with $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^drop_reset: PASS' $(DROP_RESET_DIR)/run.log; then \
	  echo "$@: FAIL, see $(DROP_RESET_DIR)/run.log"; exit 1; \
	fi
	@echo "$@: PASS"
