# Extra bench: BIST_DONE after a core reset

BENCH_OUT ?= build/bench
DONE_BENCH := tests/bist_done_reset_tb.sv
DONE_FAULT := tests/cases/bist_done_no_reset.patch
DONE_RUN_TIMEOUT ?= 300
DONE_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
DONE_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))' 2>/dev/null)
DONE_MODELS := $(foreach macro,$(DONE_MACROS),$(DONE_KIT)/sg13g2_sram/verilog/$(macro).v) \
               $(DONE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb_gate/sg13g2_slgcp_1.v
DONE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 1 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
                  --top-module bist_done_reset_tb

.PHONY: check-bist-done check-bist-done-fails

# Build in $(1) from the RTL under $(2), run, and keep the log in $(3)
define done_bench
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(DONE_VERILATOR) -Mdir $(1) $(addprefix $(2)/,$(RTL)) $(DONE_MODELS) $(DONE_BENCH) > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }
	@timeout $(DONE_RUN_TIMEOUT) $(1)/Vbist_done_reset_tb +period_ns=8.51 > $(3) 2>&1; \
	echo "exit $$?" >> $(3)
endef

# Runs from the repository root, as sign-off runs the bench
check-bist-done: $(RTL) $(DONE_BENCH) $(DONE_MODELS)
	@echo "== $(DONE_BENCH) on the RTL"
	$(call done_bench,$(BENCH_OUT)/done,.,$(BENCH_OUT)/done.log)
	@grep "^BENCH\|rror" $(BENCH_OUT)/done.log; \
	grep -q "^BENCH PASS$$" $(BENCH_OUT)/done.log && grep -q "^exit 0$$" $(BENCH_OUT)/done.log \
	  && ! grep -q "BENCH FAIL\|%Error" $(BENCH_OUT)/done.log \
	  || { tail -20 $(BENCH_OUT)/done.log; echo "check-bist-done failed, see $(BENCH_OUT)/done.log"; exit 1; }

# The same bench on a copy of the RTL without the reset of BIST_DONE must fail on it
check-bist-done-fails: $(RTL) $(DONE_BENCH) $(DONE_MODELS) $(DONE_FAULT)
	@echo "== $(DONE_BENCH) on the RTL with $(DONE_FAULT)"
	@rm -rf $(BENCH_OUT)/done_fault_rtl
	@mkdir -p $(BENCH_OUT)/done_fault_rtl
	@cp --parents $(RTL) $(BENCH_OUT)/done_fault_rtl
	@patch -s -p1 -d $(BENCH_OUT)/done_fault_rtl < $(DONE_FAULT)
	@! cmp -s rtl/mem_bist.sv $(BENCH_OUT)/done_fault_rtl/rtl/mem_bist.sv || { echo "the patch changed nothing"; exit 1; }
	$(call done_bench,$(BENCH_OUT)/done_fault,$(BENCH_OUT)/done_fault_rtl,$(BENCH_OUT)/done_fault.log)
	@grep "^BENCH\|rror" $(BENCH_OUT)/done_fault.log; \
	if grep -q "^BENCH PASS" $(BENCH_OUT)/done_fault.log; then \
	  echo "check-bist-done passed the RTL without the reset of BIST_DONE"; exit 1; \
	elif grep -q "^BENCH FAIL.*BIST_DONE" $(BENCH_OUT)/done_fault.log; then \
	  echo "check-bist-done failed the RTL without the reset of BIST_DONE, as it must"; \
	else tail -20 $(BENCH_OUT)/done_fault.log; echo "the run failed, but not on BIST_DONE"; exit 1; fi
