# Hand-off views, pin order and tap map

.PHONY: views check-views-sdc-fails check-views-lef-fails pin-map check-pin-map check-pin-map-fails
.PRECIOUS: $(OUT)/views_%.key $(OUT)/sdc_%.key

# Parasitics and timing model, one session a corner
# With both corners loaded, the fast model would get the slow clock-to-output. The slow
# session also writes the abstract and both netlists, after its own views.
$(OUT)/views_%.key: $(OUT)/final.odb flow/views.tcl $(BACKEND_TCL) $(SDC) $(BACKEND_SETTINGS) FORCE
	$(key)
$(VIEWS)/$(TOP)_%.spef: $(OUT)/views_%.key
	$(call run,CORNER=$* $(BACKEND_OPENROAD) flow/views.tcl,views_$*)

# Written by the same session after the parasitics. The key is a prerequisite of the
# parasitics alone, since make remakes every further target of a key whose recipe ran,
# even when the key stayed the same.
VIEWS_ONCE := $(OUT)/abstract.lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef
	@test -s $@ || { echo "$@ is missing: remove $< so that the $* session runs again"; exit 1; }
$(VIEWS_ONCE): $(VIEWS)/$(TOP)_slow.spef
	@test -s $@ || { echo "$@ is missing: remove $< so that the slow session runs again"; exit 1; }

# The abstract with the antenna areas of its signal pins, read back and compared with
# the database before it replaces the view
VIEWS_TECH_LEF := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
LEF_ANTENNA = timeout $(STAGE_TIMEOUT) $(BACKEND_PIN) $(OPENROAD_PYTHON) flow/lef_antenna.py \
  --odb $(OUT)/final.odb --tech $(VIEWS_TECH_LEF)
$(OUT)/views_lef.key: $(OUT)/abstract.lef $(OUT)/final.odb flow/lef_antenna.py FORCE
	$(key)
$(VIEWS)/$(TOP).lef: $(OUT)/views_lef.key
	@cp $(OUT)/abstract.lef $@.new
	$(call run,$(LEF_ANTENNA) --lef $@.new --check $@.new,views_lef)
	@mv $@.new $@

# A copy of the view with one pin's gate area doubled must fail the read-back
check-views-lef-fails: $(VIEWS)/$(TOP).lef
	@mkdir -p $(VIEWS_FAILS)
	@awk '!done && /ANTENNAGATEAREA/ { $$2 = 2 * $$2; done = 1; $$0 = "    " $$0 } { print }' $< > $(VIEWS_FAILS)/gate_area.lef
	@if cmp -s $< $(VIEWS_FAILS)/gate_area.lef; then echo "the altered copy equals the view"; exit 1; fi
	@if $(LEF_ANTENNA) --check $(VIEWS_FAILS)/gate_area.lef > $(VIEWS_FAILS)/gate_area.log 2>&1; then \
	  echo "the antenna read-back passed a doubled gate area"; exit 1; \
	elif grep -q "^FAIL .*: gate" $(VIEWS_FAILS)/gate_area.log; then \
	  grep "^FAIL" $(VIEWS_FAILS)/gate_area.log; echo "the antenna read-back failed the doubled gate area, as it must"; \
	else tail -30 $(VIEWS_FAILS)/gate_area.log; exit 1; fi

# Constraints per mode, read back in OpenSTA with only the netlist and Liberty
SDC_READBACK = timeout $(STAGE_TIMEOUT) $(BACKEND_PIN) sta -no_init -no_splash -exit flow/views_sdc.tcl
$(OUT)/sdc_%.key: $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP).v flow/views_sdc.tcl flow/kit.tcl $(MODE_SDC) FORCE
	$(key)
$(VIEWS)/$(TOP)_%.sdc: $(OUT)/sdc_%.key
	$(call run,MODE=$* $(BACKEND_OPENROAD) flow/views_sdc.tcl,views_sdc_$*)
	$(call run,READBACK=$@ $(SDC_READBACK),views_sdc_$*_readback)

VIEW_FILES := $(VIEWS_ONCE) $(VIEWS)/$(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc) $(OUT)/final.gds
views: $(VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "view $$file is missing or empty"; exit 1; }; done
	@echo "views: $(words $^) files in $(VIEWS) and $(OUT)"

# Copies of the functional constraints must fail the read-back, one with a Tcl variable
# and one with a pin that the netlist lacks
VIEWS_FAILS := $(OUT)/views_fails
check-views-sdc-fails: $(VIEWS)/$(TOP)_func.sdc
	@mkdir -p $(VIEWS_FAILS)
	@{ cat $<; echo 'set_max_delay $$::core_period -to [get_ports res_valid]'; } > $(VIEWS_FAILS)/variable.sdc
	@{ cat $<; echo 'set_false_path -to [get_pins u_no_such_register/D]'; } > $(VIEWS_FAILS)/missing_pin.sdc
	@for case in variable missing_pin; do \
	  if READBACK=$(VIEWS_FAILS)/$$case.sdc $(SDC_READBACK) > $(VIEWS_FAILS)/$$case.log 2>&1; then \
	    echo "the read-back passed $$case.sdc"; exit 1; \
	  elif grep -q "^Error: .*$$case.sdc" $(VIEWS_FAILS)/$$case.log; then \
	    grep "^Error" $(VIEWS_FAILS)/$$case.log; \
	  else tail -30 $(VIEWS_FAILS)/$$case.log; exit 1; fi; \
	done; echo "the read-back failed both copies, as it must"

# Pin order and tap map
# Tap currents come from sign-off's IR run at the workload's power, so these files are
# made after make signoff.
PIN_MAP_IR ?= $(SIGNOFF_FULL)/ir
PIN_MAP_REFERENCE ?= doc/generated
PIN_MAP = $(OPENROAD_PYTHON) flow/pin_map.py --odb $(OUT)/final.odb --ir $(PIN_MAP_IR)
compare_pin_map = failed=0; for file in pin_order.csv tap_map.csv; do \
  if diff -u $(1)/$$file $(2)/$$file; then echo "PASS $$file"; \
  else echo "FAIL $$file: $(1)/$$file differs from the final database"; failed=1; fi; done; exit $$failed

pin-map: $(OUT)/final.odb
	$(PIN_MAP) --out doc/generated

check-pin-map: $(OUT)/final.odb
	@mkdir -p $(OUT)/pin_map
	@$(PIN_MAP) --out $(OUT)/pin_map > $(OUT)/pin_map.log 2>&1 || { cat $(OUT)/pin_map.log; exit 1; }
	@$(call compare_pin_map,$(PIN_MAP_REFERENCE),$(OUT)/pin_map)

# A copy with the names of the first two pins exchanged must fail the comparison
PIN_MAP_FAILS := $(OUT)/pin_map_fails
check-pin-map-fails: $(OUT)/final.odb
	@mkdir -p $(PIN_MAP_FAILS)/layout $(PIN_MAP_FAILS)/altered
	@$(PIN_MAP) --out $(PIN_MAP_FAILS)/layout > $(PIN_MAP_FAILS)/pin_map.log 2>&1 || { cat $(PIN_MAP_FAILS)/pin_map.log; exit 1; }
	@cp $(PIN_MAP_FAILS)/layout/tap_map.csv $(PIN_MAP_FAILS)/altered/
	@awk -F, -v OFS=, 'NR == FNR { if (FNR == 3) first = $$1; if (FNR == 4) second = $$1; next } \
	  FNR == 3 { $$1 = second } FNR == 4 { $$1 = first } { print }' \
	  $(PIN_MAP_FAILS)/layout/pin_order.csv $(PIN_MAP_FAILS)/layout/pin_order.csv > $(PIN_MAP_FAILS)/altered/pin_order.csv
	@if ( $(call compare_pin_map,$(PIN_MAP_FAILS)/altered,$(PIN_MAP_FAILS)/layout) ) > $(PIN_MAP_FAILS)/check.log 2>&1; then \
	  echo "the pin map comparison passed a copy with two pins exchanged"; exit 1; \
	elif grep -q "^FAIL pin_order.csv" $(PIN_MAP_FAILS)/check.log && grep -q "^PASS tap_map.csv" $(PIN_MAP_FAILS)/check.log; then \
	  grep "^[-+][^-+]" $(PIN_MAP_FAILS)/check.log; \
	  echo "the pin map comparison failed the exchanged pins, as it must"; \
	else cat $(PIN_MAP_FAILS)/check.log; exit 1; fi
