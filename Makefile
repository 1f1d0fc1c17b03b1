# trk_engine implementation flow

# Thread count of every stage. The layout stages repeat exactly only at the thread
# count that made them, so it is part of each stage's key: a bare make builds at 8,
# and a make at another count redoes the stages it reaches.
THREADS ?= 8
DESIGN_JSON ?= design.json
OUT := build/trk_engine
SIGNOFF_OUT := build/signoff/trk_engine.early
CHECK_ODB ?= $(OUT)/8_place_detail.odb

export DESIGN_JSON THREADS OUT
export FLOW_DIR := flow
# Yosys's ABC hangs with a long TMPDIR
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -exit -no_init
OPENROAD_PYTHON := openroad -python -exit
TOOLS := $(shell openroad -version 2>&1 | head -1) $(shell yosys -V 2>&1 | head -1)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
INCLUDES := $(shell python3 -c 'import json; print(" ".join(d + "/*" for d in json.load(open("$(DESIGN_JSON)"))["inc"]))' 2>/dev/null)
SDC := constraints/func.sdc constraints/crossings.sdc
SETTINGS := flow/floorplan.toml

.DELETE_ON_ERROR:
.PHONY: cases trig-rom ci-generated all synth scan floorplan pins pdn place_global scan_stitch place check-floorplan \
        check-floorplan-fails picture ir early ci ci-function ci-place ci-early ci-floorplan \
        ci-floorplan-selftest clean FORCE

all: place check-floorplan picture ir

# Stage keys
# A stage is redone only when the content of its inputs changes. Its key file holds a
# hash of the inputs, the tool versions and the thread count, and is rewritten only
# when that hash changes, so the dates of a fresh checkout do not matter.
define key
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOLS)'; echo 'threads $(THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage, keeping its log
define run
	@echo "== $(notdir $@)"
	@$(1) > $(OUT)/$(2).log 2>&1 || { tail -30 $(OUT)/$(2).log; exit 1; }
endef

# Synthesis
$(OUT)/1_synth.key: $(DESIGN_JSON) $(RTL) $(wildcard $(INCLUDES)) flow/synth.tcl flow/abc.script FORCE
	$(key)
$(OUT)/1_synth.v: $(OUT)/1_synth.key
	$(call run,$(YOSYS) -c flow/synth.tcl,1_synth)
synth: $(OUT)/1_synth.v

# Scan replacement, ahead of the power grid
$(OUT)/2_scan.key: $(OUT)/1_synth.v flow/scan.tcl flow/kit.tcl FORCE
	$(key)
$(OUT)/2_scan.odb: $(OUT)/2_scan.key
	$(call run,$(OPENROAD) flow/scan.tcl,2_scan)
scan: $(OUT)/2_scan.odb

# Floorplan
$(OUT)/3_floorplan.key: $(OUT)/2_scan.odb flow/floorplan.py $(SETTINGS) FORCE
	$(key)
$(OUT)/3_floorplan.odb: $(OUT)/3_floorplan.key
	$(call run,$(OPENROAD_PYTHON) flow/floorplan.py,3_floorplan)
floorplan: $(OUT)/3_floorplan.odb

# Signal pins
$(OUT)/4_pins.key: $(OUT)/3_floorplan.odb flow/pins.py $(SETTINGS) FORCE
	$(key)
$(OUT)/4_pins.odb: $(OUT)/4_pins.key
	$(call run,$(OPENROAD_PYTHON) flow/pins.py,4_pins)
pins: $(OUT)/4_pins.odb

# Power grid and supply taps
$(OUT)/5_pdn.key: $(OUT)/4_pins.odb flow/pdn.tcl flow/kit.tcl FORCE
	$(key)
$(OUT)/5_pdn.odb: $(OUT)/5_pdn.key
	$(call run,$(OPENROAD) flow/pdn.tcl,5_pdn)
pdn: $(OUT)/5_pdn.odb

# Global placement
$(OUT)/6_place_global.key: $(OUT)/5_pdn.odb flow/place_global.tcl flow/kit.tcl flow/backend.tcl flow/backend.toml $(SDC) FORCE
	$(key)
$(OUT)/6_place_global.odb: $(OUT)/6_place_global.key
	$(call run,$(OPENROAD) flow/place_global.tcl,6_place_global)
place_global: $(OUT)/6_place_global.odb

# Scan chains stitched by location
$(OUT)/7_scan_stitch.key: $(OUT)/6_place_global.odb flow/scan_stitch.py $(SETTINGS) FORCE
	$(key)
$(OUT)/7_scan_stitch.odb: $(OUT)/7_scan_stitch.key
	$(call run,$(OPENROAD_PYTHON) flow/scan_stitch.py,7_scan_stitch)
scan_stitch: $(OUT)/7_scan_stitch.odb

# Legalized global placement, for the landing checks
$(OUT)/7_legal.key: $(OUT)/7_scan_stitch.odb flow/legalize.tcl flow/kit.tcl FORCE
	$(key)
$(OUT)/7_legal.odb: $(OUT)/7_legal.key
	$(call run,$(OPENROAD) flow/legalize.tcl,7_legal)

# Electrical repair, detailed placement and placed timing
$(OUT)/8_place_detail.key: $(OUT)/7_scan_stitch.odb flow/place_detail.tcl flow/kit.tcl flow/backend.tcl flow/backend.toml $(SDC) FORCE
	$(key)
$(OUT)/8_place_detail.odb: $(OUT)/8_place_detail.key
	$(call run,$(OPENROAD) flow/place_detail.tcl,8_place_detail)
place: $(OUT)/8_place_detail.odb

# Early IR estimate on the placed design
$(OUT)/ir_estimate.key: $(OUT)/8_place_detail.odb flow/ir_estimate.tcl flow/kit.tcl FORCE
	$(key)
$(OUT)/ir_estimate.txt: $(OUT)/ir_estimate.key
	$(call run,$(OPENROAD) flow/ir_estimate.tcl,ir_estimate)
ir: $(OUT)/ir_estimate.txt

# Layout picture
$(OUT)/place_detail.key: $(OUT)/8_place_detail.odb flow/picture.py FORCE
	$(key)
$(OUT)/place_detail.png: $(OUT)/place_detail.key
	$(call run,klayout -zz -r flow/picture.py,picture)
picture: $(OUT)/place_detail.png

# Floorplan and scan targets, held on the placed design
check-floorplan: $(CHECK_ODB) $(OUT)/2_scan.odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py --odb $(CHECK_ODB) --settings $(SETTINGS) \
	  --scan-odb $(OUT)/2_scan.odb

# The same check on a settings file with one pin group on the wrong edge must fail
check-floorplan-fails: $(CHECK_ODB) $(OUT)/2_scan.odb
	@if $(OPENROAD_PYTHON) flow/check_floorplan.py --odb $(CHECK_ODB) \
	    --settings tests/cases/wrong_pin_side.toml --scan-odb $(OUT)/2_scan.odb \
	    > $(OUT)/check_fails.log 2>&1; then \
	  echo "check_floorplan passed a wrong pin side"; exit 1; \
	elif grep -q "FAIL pin_side" $(OUT)/check_fails.log; then \
	  echo "check_floorplan failed the wrong pin side, as it must"; \
	else cat $(OUT)/check_fails.log; exit 1; fi

# Constraints and taps before routing
early: $(CHECK_ODB)
	signoff run signoff/trk_engine.toml -j $(THREADS) -D design=$(DESIGN_JSON) --early $(CHECK_ODB) --out $(SIGNOFF_OUT)

# Landing checks. The early run reads the database stitched right after global
# placement, the floorplan check the legalized one, since cells that global placement
# leaves in a halo are moved out only by detailed placement.
ci-function:
	signoff run signoff/trk_engine.toml -j $(THREADS) -D design=$(DESIGN_JSON) --only lock,design,bench,mutants,coverage,faults \
	  --out build/signoff/trk_engine.function
ci-place: $(OUT)/7_scan_stitch.odb
ci-early: $(OUT)/7_scan_stitch.odb
	signoff run signoff/trk_engine.toml -j $(THREADS) -D design=$(DESIGN_JSON) --early $< --out $(SIGNOFF_OUT)
ci-floorplan:
	$(MAKE) check-floorplan CHECK_ODB=$(OUT)/7_legal.odb
ci-floorplan-selftest:
	$(MAKE) check-floorplan-fails CHECK_ODB=$(OUT)/7_legal.odb
ci-check-selftests: check-tm2-fails check-current-fails

# All of them as CI runs them: the function checks beside the flow, each step with its
# own log in build/ci
ci:
	.ci/run

clean:
	rm -rf $(OUT)

FORCE:

# Later stages, hand-off views and the project's own checks
include $(sort $(wildcard make/*.mk))

# Sign-off of the layout: every check of the signoff command, then the project's own
# checks and their failure cases. Every step runs, and the target fails if any failed.
SIGNOFF_FULL := build/signoff/trk_engine
OWN_CHECKS := check-floorplan check-clock check-scan check-reset-x check-reset-x-rtl check-tm2 check-current ir-final check-pin-map bist-final check-spef-opens
OWN_SELFTESTS := check-floorplan-fails check-clock-fails checks-fails check-current-fails ir-final-fails check-pin-map-fails check-views-sdc-fails check-views-lef-fails bist-final-stuck clock-inventory-fails check-spef-opens-fails
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
# The sign-off command runs its checks on every core, since the layout stages are done
# by then: its DRC took 2 h 1 min with 7 jobs (beside another run) and 28 min with 14 on
# release 1.0's layout, with the same figures (runs/backend_run9.rst). The job count is
# no stage's input.
SIGNOFF_JOBS ?= $(shell nproc)
.PHONY: signoff
signoff: $(OUT)/final.gds views
	@failed=""; \
	signoff run signoff/trk_engine.toml -j $(SIGNOFF_JOBS) -D design=$(DESIGN_JSON) -D out=$(OUT) \
	  --out $(SIGNOFF_FULL) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for target in $(OWN_CHECKS) $(OWN_SELFTESTS); do \
	  $(MAKE) -k --no-print-directory $$target CHECK_ODB=$(OUT)/final.odb || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Generated sources: the bench's cases and the cosine ROM
cases:
	python3 model/gen_cases.py
trig-rom:
	cd $(CURDIR) && python3 model/gen_trig_rom.py
ci-generated: cases trig-rom
	git diff --exit-code --stat tests/cases rtl/trig_rom.sv
