BACKEND_SETTINGS := flow/backend.toml
CLOCK_PLAN := flow/clock_tree.tcl flow/clock_tree.toml
CLOCK_LIMITS := flow/clock_limits.toml
# Clock tree, routing, GDS, hand-off views and the clock check

.PHONY: cts route_global route_detail eco rail_vias final gds views check-clock check-clock-fails clock-spread

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
BACKEND_TCL := flow/kit.tcl flow/backend.tcl
MODE_SDC := constraints/func.sdc constraints/shift.sdc constraints/bist.sdc constraints/crossings.sdc
VIEW_CORNERS := slow fast
VIEW_MODES := func shift bist
VIEWS := $(OUT)/views
# Stages run on THREADS cores (the first ones unless BACKEND_CPUS names others), each
# for at most STAGE_TIMEOUT
BACKEND_CPUS ?= 0-$(shell echo $$(($(THREADS) - 1)))
BACKEND_PIN := taskset -c $(BACKEND_CPUS)
STAGE_TIMEOUT ?= 4h
BACKEND_OPENROAD := timeout $(STAGE_TIMEOUT) $(BACKEND_PIN) $(OPENROAD)
export FLOW_HOME ?= /opt/orfs/flow

# Clock trees and repair at both corners
$(OUT)/9_cts.key: $(OUT)/8_place_detail.odb flow/cts.tcl $(CLOCK_PLAN) $(BACKEND_TCL) $(SDC) $(BACKEND_SETTINGS) $(CLOCK_LIMITS) FORCE
	$(key)
$(OUT)/9_cts.odb: $(OUT)/9_cts.key
	$(call run,$(BACKEND_OPENROAD) flow/cts.tcl,9_cts)
cts: $(OUT)/9_cts.odb

# Global routing, macro antenna cells and antenna repair
$(OUT)/10_route_global.key: $(OUT)/9_cts.odb flow/route_global.tcl $(CLOCK_PLAN) $(BACKEND_TCL) $(SDC) $(BACKEND_SETTINGS) $(CLOCK_LIMITS) $(SETTINGS) FORCE
	$(key)
$(OUT)/10_route_global.odb: $(OUT)/10_route_global.key
	$(call run,$(BACKEND_OPENROAD) flow/route_global.tcl,10_route_global)
route_global: $(OUT)/10_route_global.odb

# Detailed routing
$(OUT)/11_route_detail.key: $(OUT)/10_route_global.odb flow/route_detail.tcl $(BACKEND_TCL) $(SDC) $(BACKEND_SETTINGS) FORCE
	$(key)
$(OUT)/11_route_detail.odb: $(OUT)/11_route_detail.key
	$(call run,$(BACKEND_OPENROAD) flow/route_detail.tcl,11_route_detail)
route_detail: $(OUT)/11_route_detail.odb

# Timing ECO on the routed database: setup, then hold. A round whose result is worse
# than its input fails and leaves no database (table in 12_eco_setup.txt, 13_eco_hold.txt).
$(OUT)/12_eco_setup.key: $(OUT)/11_route_detail.odb flow/eco.tcl flow/spef_opens.py flow/eco.toml $(CLOCK_PLAN) $(BACKEND_TCL) $(SDC) $(BACKEND_SETTINGS) $(SETTINGS) FORCE
	$(key)
$(OUT)/12_eco_setup.odb: $(OUT)/12_eco_setup.key
	$(call run,ECO=setup ECO_IN=11_route_detail ECO_OUT=12_eco_setup $(BACKEND_OPENROAD) flow/eco.tcl,12_eco_setup)
$(OUT)/13_eco_hold.key: $(OUT)/12_eco_setup.odb flow/eco.tcl flow/spef_opens.py flow/eco.toml $(CLOCK_PLAN) $(BACKEND_TCL) $(SDC) $(BACKEND_SETTINGS) $(SETTINGS) FORCE
	$(key)
$(OUT)/13_eco_hold.odb: $(OUT)/13_eco_hold.key
	$(call run,ECO=hold ECO_IN=12_eco_setup ECO_OUT=13_eco_hold $(BACKEND_OPENROAD) flow/eco.tcl,13_eco_hold)
eco: $(OUT)/13_eco_hold.odb

# Rail via stacks of two cuts
$(OUT)/14_rail_vias.key: $(OUT)/13_eco_hold.odb flow/rail_vias.py FORCE
	$(key)
$(OUT)/14_rail_vias.odb: $(OUT)/14_rail_vias.key
	$(call run,$(OPENROAD_PYTHON) flow/rail_vias.py,14_rail_vias)
rail_vias: $(OUT)/14_rail_vias.odb

# Fill, final database, DEF and netlist
$(OUT)/final.key: $(OUT)/14_rail_vias.odb flow/finish.tcl flow/kit.tcl FORCE
	$(key)
$(OUT)/final.odb: $(OUT)/final.key
	$(call run,$(BACKEND_OPENROAD) flow/finish.tcl,final)
final: $(OUT)/final.odb

# Stream-out
$(OUT)/final.gds.key: $(OUT)/final.odb flow/gds.py $(DESIGN_JSON) FORCE
	$(key)
$(OUT)/final.gds: $(OUT)/final.gds.key
	$(call run,timeout $(STAGE_TIMEOUT) $(BACKEND_PIN) klayout -zz -r flow/gds.py,gds)
gds: $(OUT)/final.gds

# Hand-off views: make/views.mk

# Clock utilization, insertion delay, skew and macro lead, per mode and corner
CLOCK_REPORTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(OUT)/clock/$(mode)_$(corner).txt))
$(OUT)/clock/%.txt: $(OUT)/final.odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) \
    flow/clock_report.tcl $(BACKEND_TCL) $(MODE_SDC) $(CLOCK_LIMITS)
	@mkdir -p $(dir $@)
	$(call run,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) CLOCK_SETTINGS=$(CLOCK_LIMITS) \
	  $(BACKEND_OPENROAD) flow/clock_report.tcl,clock/$*)
check-clock: $(CLOCK_REPORTS)
	@cat $(CLOCK_REPORTS)

# Spread of core_clk's register arrivals, with the units outside the skew bound (a
# diagnosis of check-clock's skew, which passes or fails nothing)
clock-spread: $(OUT)/final.odb $(VIEWS)/$(TOP)_slow.spef flow/clock_spread.tcl $(CLOCK_LIMITS)
	$(call run,$(BACKEND_OPENROAD) flow/clock_spread.tcl,clock/spread)
	@grep -E "^(core_clk|stages|window|early|late) " $(OUT)/clock/spread.log

# The same report against a settings file with an impossible skew bound must fail
check-clock-fails: $(OUT)/final.odb $(VIEWS)/$(TOP)_slow.spef
	@mkdir -p $(OUT)/clock_fails
	@if MODE=func CORNER=slow CLOCK_SETTINGS=tests/cases/clock_impossible.toml CLOCK_OUT=$(OUT)/clock_fails \
	    $(BACKEND_OPENROAD) flow/clock_report.tcl > $(OUT)/clock_fails/check.log 2>&1; then \
	  echo "clock_report passed an impossible skew bound"; exit 1; \
	elif grep -q "^FAIL skew" $(OUT)/clock_fails/check.log; then \
	  echo "clock_report failed the impossible skew bound, as it must"; \
	else tail -30 $(OUT)/clock_fails/check.log; exit 1; fi

# The clock report and the spread on an earlier stage's database, in func at the slow
# corner: CLOCK_STAGE=9_cts on the placement estimate, CLOCK_STAGE=10_route_global on the
# global routes' parasitics that the stage writes
CLOCK_STAGE ?= 9_cts
STAGE_SPEF = $(wildcard $(OUT)/$(CLOCK_STAGE)_slow.spef)
STAGE_CLOCK_ENV = CLOCK_ODB=$(OUT)/$(CLOCK_STAGE).odb $(if $(STAGE_SPEF),CLOCK_SPEF=$(STAGE_SPEF)) \
  CLOCK_OUT=$(OUT)/clock_$(CLOCK_STAGE)
.PHONY: check-clock-stage
check-clock-stage:
	@test -r $(OUT)/$(CLOCK_STAGE).odb || { echo "no database $(OUT)/$(CLOCK_STAGE).odb"; exit 1; }
	@mkdir -p $(OUT)/clock_$(CLOCK_STAGE)
	@MODE=func CORNER=slow CLOCK_SETTINGS=$(CLOCK_LIMITS) $(STAGE_CLOCK_ENV) $(BACKEND_OPENROAD) flow/clock_report.tcl \
	  > $(OUT)/clock_$(CLOCK_STAGE)/report.log 2>&1; status=$$?; \
	$(STAGE_CLOCK_ENV) $(BACKEND_OPENROAD) flow/clock_spread.tcl > $(OUT)/clock_$(CLOCK_STAGE)/spread.log 2>&1 \
	  || { tail -20 $(OUT)/clock_$(CLOCK_STAGE)/spread.log; exit 1; }; \
	sed -n '/^mode /,$$p' $(OUT)/clock_$(CLOCK_STAGE)/report.log | grep -v "^\[\|^Error"; \
	grep -E "^(core_clk|stages|window|early|late) " $(OUT)/clock_$(CLOCK_STAGE)/spread.log; exit $$status
