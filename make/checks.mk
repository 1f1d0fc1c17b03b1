# Scan shift, reset and TopMetal2 checks on the final layout

CHECKS_OUT ?= build/checks
FINAL_GDS ?= $(OUT)/final.gds
# The final netlist is written with the final database, and the chain list with the
# stitched one. CHECK_INPUTS may be emptied to check files from elsewhere.
FINAL_NETLIST ?= $(OUT)/final.v
SCAN_CHAINS ?= $(OUT)/scan_chains.txt
CHECK_INPUTS ?= $(OUT)/final.odb
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: checks checks-fails check-scan check-scan-fails check-reset-x check-reset-x-rtl check-reset-x-fails \
        check-tm2 check-tm2-fails check-spef-opens check-spef-opens-fails

checks: check-scan check-reset-x check-reset-x-rtl check-tm2
checks-fails: check-scan-fails check-reset-x-fails check-tm2-fails

# Scan shift through every chain
check-scan: $(CHECK_INPUTS)
	python3 check/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	  --threads $(THREADS) --out $(CHECKS_OUT)/scan

# A copy of the netlist with two links of chain 0 exchanged must fail the shift
check-scan-fails: $(CHECK_INPUTS)
	@mkdir -p $(CHECKS_OUT)/scan_fails
	python3 tests/cases/scan_swap_links.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECKS_OUT)/scan_fails/swapped.v
	@if python3 check/scan_shift.py --netlist $(CHECKS_OUT)/scan_fails/swapped.v --chains $(SCAN_CHAINS) \
	    --threads $(THREADS) --out $(CHECKS_OUT)/scan_fails > $(CHECKS_OUT)/scan_fails.log 2>&1; then \
	  echo "scan_shift passed a netlist with exchanged links"; exit 1; \
	elif grep -q "^FAIL shift_0" $(CHECKS_OUT)/scan_fails.log; then \
	  grep "^FAIL" $(CHECKS_OUT)/scan_fails.log; \
	  echo "scan_shift failed the exchanged links, as it must"; \
	else cat $(CHECKS_OUT)/scan_fails.log; exit 1; fi

# No control output unknown after the minimum resets
check-reset-x: $(CHECK_INPUTS)
	python3 check/reset_x.py --netlist $(FINAL_NETLIST) --out $(CHECKS_OUT)/reset_x

check-reset-x-rtl:
	python3 check/reset_x.py --rtl --out $(CHECKS_OUT)/reset_x_rtl

# The same run with core_rst_n never asserted must leave corr_ready unknown
check-reset-x-fails: $(CHECK_INPUTS)
	@mkdir -p $(CHECKS_OUT)
	@if python3 check/reset_x.py --netlist $(FINAL_NETLIST) --resets tests/cases/reset_x_no_core_reset.toml \
	    --out $(CHECKS_OUT)/reset_x_fails > $(CHECKS_OUT)/reset_x_fails.log 2>&1; then \
	  echo "reset_x passed a run without core_rst_n"; exit 1; \
	elif grep -q "^FAIL corr_ready" $(CHECKS_OUT)/reset_x_fails.log; then \
	  grep "^FAIL" $(CHECKS_OUT)/reset_x_fails.log; \
	  echo "reset_x failed the run without core_rst_n, as it must"; \
	else cat $(CHECKS_OUT)/reset_x_fails.log; exit 1; fi

# TopMetal2 wide-line spacing, and no TopMetal2 in the block
check-tm2: $(FINAL_GDS)
	@mkdir -p $(CHECKS_OUT)
	$(KLAYOUT_PYTHON) check/tm2_spacing.py --gds $(FINAL_GDS) --top trk_engine --none-allowed \
	  --report $(CHECKS_OUT)/tm2_spacing.lyrdb

# Two 6 um TopMetal2 lines 3 um apart over 100 um must fail TM2.bR
check-tm2-fails:
	@mkdir -p $(CHECKS_OUT)/tm2_fails
	$(KLAYOUT_PYTHON) tests/cases/tm2_close_lines.py $(CHECKS_OUT)/tm2_fails/tm2_close_lines.gds
	@if $(KLAYOUT_PYTHON) check/tm2_spacing.py --gds $(CHECKS_OUT)/tm2_fails/tm2_close_lines.gds \
	    > $(CHECKS_OUT)/tm2_fails.log 2>&1; then \
	  echo "tm2_spacing passed two close wide lines"; exit 1; \
	elif grep -q "^FAIL TM2.bR" $(CHECKS_OUT)/tm2_fails.log; then \
	  grep "^FAIL" $(CHECKS_OUT)/tm2_fails.log; \
	  echo "tm2_spacing failed the close wide lines, as it must"; \
	else cat $(CHECKS_OUT)/tm2_fails.log; exit 1; fi

# Every net of the hand-off parasitics connected: in each corner's SPEF of the final
# layout, the driver reaches every load through the extracted resistors
# (flow/spef_opens.py)
SPEF_OPENS := $(CHECKS_OUT)/spef_opens
check-spef-opens: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
	@mkdir -p $(SPEF_OPENS)
	@for corner in $(VIEW_CORNERS); do \
	  result=$$(python3 flow/spef_opens.py $(VIEWS)/$(TOP)_$$corner.spef --report $(SPEF_OPENS)/$$corner.txt) || exit 1; \
	  echo "$$corner: $$result"; \
	  case "$$result" in "open_nets 0 of "*) ;; *) head -20 $(SPEF_OPENS)/$$corner.txt; exit 1;; esac; \
	done

# The slow SPEF with one net's resistors taken out must give that net, and only it
check-spef-opens-fails: $(VIEWS)/$(TOP)_slow.spef
	@mkdir -p $(SPEF_OPENS)
	python3 tests/cases/spef_cut_net.py $< $(SPEF_OPENS)/cut.spef
	@result=$$(python3 flow/spef_opens.py $(SPEF_OPENS)/cut.spef --report $(SPEF_OPENS)/cut.txt) || exit 1; \
	net=$$(cat $(SPEF_OPENS)/cut.spef.net); \
	if [ "$$result" = "$${result#open_nets 1 of }" ] || ! grep -q "^$$net " $(SPEF_OPENS)/cut.txt; then \
	  echo "$$result"; cat $(SPEF_OPENS)/cut.txt; echo "spef_opens.py missed the cut net $$net"; exit 1; \
	fi; \
	echo "spef_opens.py found the cut net $$net, as it must"; rm -f $(SPEF_OPENS)/cut.spef
