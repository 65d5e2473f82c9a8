SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := honeydew_art
CONFIG := signoff/$(DESIGN).toml
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs

THREADS ?= 8
TRACKER_DEPTH ?= 48
# last detailed-route pass of the route and ECO stages, counted from 0; the route's first stage
# stops after DROUTE_FIRST_END_ITER, and its second runs DROUTE_END_ITER more
DROUTE_FIRST_END_ITER ?= 1
DROUTE_END_ITER ?= 64
ECO_END_ITER ?= 64
ECO_CLEAN_END_ITER ?= 64
# ECO_SCOPE=timing: the ECO stage repairs setup and hold alone (flow/eco.tcl)
ECO_SCOPE ?= timing
# ECO=0 takes the routed database to fill without the ECO stage; ECO=2 adds the router cleanup
# after it (flow/eco_clean.tcl), ECO=3 a further repair round on the cleaned-up layout
# (flow/eco_round.tcl), ECO=4 a last setup and hold fix on the round's routed layout
# (flow/eco_fix.tcl), ECO=5 a last slew fix by driver upsizing after it (flow/eco_slew.tcl)
ECO ?= 5
ifeq ($(ECO),1)
FINAL_START := $(BUILD)/7_eco.odb
else ifeq ($(ECO),2)
FINAL_START := $(BUILD)/7_eco_clean.odb
else ifeq ($(ECO),3)
FINAL_START := $(BUILD)/7_eco_round.odb
else ifeq ($(ECO),4)
FINAL_START := $(BUILD)/7_eco_fix.odb
else ifeq ($(ECO),5)
FINAL_START := $(BUILD)/7_eco_slew.odb
else
FINAL_START := $(BUILD)/7_droute.odb
endif
export THREADS TRACKER_DEPTH DROUTE_END_ITER ECO_END_ITER ECO_CLEAN_END_ITER ECO_SCOPE FINAL_START

OPENROAD := openroad -no_init -exit -threads $(THREADS)
SIGNOFF := signoff run $(CONFIG) -j $(THREADS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := flow/settings.tcl
SDC := sdc/func.sdc sdc/shift.sdc

.PHONY: all synth floorplan pdn place cts route eco final b0-rtl b0-synth b0 b0-signoff signoff model views ci check-place check-floorplan check-spares clean FORCE

all: final

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/7_droute.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/8_final.odb $(BUILD)/8_final.gds

# stage inputs by content
# A fresh checkout gives every file a new date, so each stage compares the hashes of its inputs instead.
# An .inputs file is rewritten only when a hash changes, and the stage behind it runs only then.
define inputs
@mkdir -p $(LOGS)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a tool into its log, and show the end of the log if it fails
define run
$(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 40 $(LOGS)/$(2).log; exit 1; }
endef

# a stage that routes: status 75 means that the router named a pin without an access point, which
# the stage's next session unroutes before its route (flow/route_restart.tcl)
define route_stage
rm -f $(LOGS)/$(2).no_access
for attempt in 1 2 3 4 5 6 7 8; do \
    status=0; \
    ROUTE_NO_ACCESS=$(LOGS)/$(2).no_access $(1) > $(LOGS)/$(2).log 2>&1 || status=$$?; \
    if [ $$status -ne 75 ]; then break; fi; \
    mv $(LOGS)/$(2).log $(LOGS)/$(2).restart$$attempt.log; \
done; \
if [ $$status -ne 0 ]; then tail -n 40 $(LOGS)/$(2).log; exit 1; fi
endef

$(BUILD):
	mkdir -p "$$(readlink -m build)/$(DESIGN)"

# synthesis
$(BUILD)/1_synth.inputs: design.json $(RTL) flow/synth.tcl $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell yosys -V) depth $(TRACKER_DEPTH))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	$(call run,yosys -c flow/synth.tcl,1_synth)
	touch $@

# floorplan, scan flops and pins
$(BUILD)/2_floorplan.inputs: $(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)
	touch $@

# power grid
$(BUILD)/3_pdn.inputs: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.inputs
	$(call run,$(OPENROAD) flow/pdn.tcl,3_pdn)
	touch $@

# placement, spares and scan stitching
$(BUILD)/4_place.inputs: $(BUILD)/3_pdn.odb flow/place.tcl flow/place_seed.txt $(SDC) $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version))

$(BUILD)/4_place.odb: $(BUILD)/4_place.inputs
	$(call run,$(OPENROAD) flow/place.tcl,4_place)
	touch $@

# clock tree, then repair at both corners
$(BUILD)/5_1_tree.inputs: $(BUILD)/4_place.odb flow/cts.tcl flow/leaf_split.tcl $(SDC) $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version))

$(BUILD)/5_1_tree.odb: $(BUILD)/5_1_tree.inputs
	$(call run,$(OPENROAD) flow/cts.tcl,5_1_tree)
	touch $@

$(BUILD)/5_cts.inputs: $(BUILD)/5_1_tree.odb flow/cts_repair.tcl flow/corners.tcl $(SDC) $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version))

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.inputs
	$(call run,$(OPENROAD) flow/cts_repair.tcl,5_cts)
	touch $@

# routing
$(BUILD)/6_groute.inputs: $(BUILD)/5_cts.odb flow/global_route.tcl flow/port_clock.tcl flow/corners.tcl $(SDC) $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version))

$(BUILD)/6_groute.odb: $(BUILD)/6_groute.inputs
	$(call run,$(OPENROAD) flow/global_route.tcl,6_groute)
	touch $@

$(BUILD)/7_droute_first.inputs: $(BUILD)/6_groute.odb flow/detail_route.tcl flow/route_restart.tcl flow/spare_pins.tcl $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version) passes $(DROUTE_FIRST_END_ITER))

$(BUILD)/7_droute_first.odb: $(BUILD)/7_droute_first.inputs
	$(call route_stage,DROUTE_STAGE=7_droute_first DROUTE_START=6_groute DROUTE_END_ITER=$(DROUTE_FIRST_END_ITER) $(OPENROAD) flow/detail_route.tcl,7_droute_first)
	touch $@

$(BUILD)/7_droute.inputs: $(BUILD)/7_droute_first.odb flow/detail_route.tcl flow/route_restart.tcl $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version) passes $(DROUTE_END_ITER))

$(BUILD)/7_droute.odb: $(BUILD)/7_droute.inputs
	$(call route_stage,DROUTE_STAGE=7_droute DROUTE_START=7_droute_first $(OPENROAD) flow/detail_route.tcl,7_droute)
	touch $@

# timing repair on the routed layout, from parasitics extracted in a session of their own
$(BUILD)/7_eco_extract.inputs: $(BUILD)/7_droute.odb flow/extract.tcl $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version))

$(BUILD)/7_eco_start.spef: $(BUILD)/7_eco_extract.inputs
	$(call run,EXTRACT_DB=$(BUILD)/7_droute.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl,7_eco_extract)

$(BUILD)/7_eco.inputs: $(BUILD)/7_droute.odb $(BUILD)/7_eco_start.spef flow/eco.tcl flow/eco_repair.tcl flow/route_restart.tcl flow/clock_slew.tcl flow/port_clock.tcl flow/leaf_split.tcl flow/corners.tcl $(SDC) $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version) passes $(ECO_END_ITER) scope $(ECO_SCOPE))

$(BUILD)/7_eco.odb: $(BUILD)/7_eco.inputs
	$(call route_stage,$(OPENROAD) flow/eco.tcl,7_eco)
	touch $@

# router cleanup: the nets that the ECO stage's last router markers name are routed again
$(BUILD)/7_eco_clean.inputs: $(BUILD)/7_eco.odb flow/eco_clean.tcl flow/route_restart.tcl $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version) passes $(ECO_CLEAN_END_ITER))

$(BUILD)/7_eco_clean.odb: $(BUILD)/7_eco_clean.inputs
	$(call route_stage,$(OPENROAD) flow/eco_clean.tcl,7_eco_clean)
	touch $@

# parasitics of the cleaned-up ECO layout, in a session of their own
$(BUILD)/7_eco_clean_extract.inputs: $(BUILD)/7_eco_clean.odb flow/extract.tcl $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version))

$(BUILD)/7_eco_clean.spef: $(BUILD)/7_eco_clean_extract.inputs
	$(call run,EXTRACT_DB=$(BUILD)/7_eco_clean.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl,7_eco_clean_extract)

# a further repair round on the cleaned-up ECO layout and its extraction
$(BUILD)/7_eco_round.inputs: $(BUILD)/7_eco_clean.odb $(BUILD)/7_eco_clean.spef flow/eco_round.tcl flow/eco_repair.tcl flow/clock_far_sinks.tcl flow/route_restart.tcl flow/corners.tcl $(SDC) $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version) passes $(ECO_END_ITER))

$(BUILD)/7_eco_round.odb: $(BUILD)/7_eco_round.inputs
	$(call route_stage,$(OPENROAD) flow/eco_round.tcl,7_eco_round)
	touch $@

# the last fix: setup and hold alone on the repair round's routed layout and its extraction
$(BUILD)/7_eco_fix.inputs: $(BUILD)/7_eco_round.odb flow/eco_fix.tcl flow/eco_repair.tcl flow/route_restart.tcl flow/corners.tcl $(SDC) $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version) passes $(ECO_END_ITER))

$(BUILD)/7_eco_fix.odb: $(BUILD)/7_eco_fix.inputs
	$(call route_stage,$(OPENROAD) flow/eco_fix.tcl,7_eco_fix)
	touch $@

# the last slew fix: drivers upsized on the last fix's routed layout and its extraction
$(BUILD)/7_eco_slew.inputs: $(BUILD)/7_eco_fix.odb flow/eco_slew.tcl flow/route_restart.tcl flow/corners.tcl $(SDC) $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version) passes $(ECO_END_ITER))

$(BUILD)/7_eco_slew.odb: $(BUILD)/7_eco_slew.inputs
	$(call route_stage,$(OPENROAD) flow/eco_slew.tcl,7_eco_slew)
	touch $@

# a VIA12 and an M2 piece on every spare gate output, for B0, once no stage routes any more
$(BUILD)/8_spare_access.inputs: $(FINAL_START) flow/spare_access.tcl flow/spare_pins.tcl $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version) start $(FINAL_START))

$(BUILD)/8_spare_access.odb: $(BUILD)/8_spare_access.inputs
	$(call run,SPARE_START=$(FINAL_START) $(OPENROAD) flow/spare_access.tcl,8_spare_access)
	touch $@

# fill, final database and layout
$(BUILD)/8_final.inputs: $(BUILD)/8_spare_access.odb flow/final.tcl flow/corners.tcl $(SDC) $(SETTINGS) FORCE | $(BUILD)
	$(call inputs,$(shell openroad -version))

$(BUILD)/8_final.odb: $(BUILD)/8_final.inputs
	$(call run,$(OPENROAD) flow/final.tcl,8_final)
	touch $@

$(BUILD)/8_final.gds: $(BUILD)/8_final.odb flow/gds.py
	$(call run,klayout -zz -rd design=$(DESIGN) -r flow/gds.py,8_gds)

# placed design against its constraints, macros and supplies
check-place: $(BUILD)/4_place.odb scripts/check_place.tcl $(SDC)
	$(call run,MODE=func $(OPENROAD) scripts/check_place.tcl,check_place_func)
	$(call run,MODE=shift $(OPENROAD) scripts/check_place.tcl,check_place_shift)
	tail -q -n 1 $(LOGS)/check_place_func.log $(LOGS)/check_place_shift.log

# placed design against the floorplan and scan targets
check-floorplan: $(BUILD)/4_place.odb scripts/check_floorplan.tcl
	$(call run,$(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)
	tail -n 1 $(LOGS)/check_floorplan.log

check-spares: $(BUILD)/4_place.odb scripts/check_spares.tcl
	$(call run,$(OPENROAD) scripts/check_spares.tcl,check_spares)
	tail -n 1 $(LOGS)/check_spares.log

# sign-off of A0 and B0
# every check runs, and the target fails if any of them failed
signoff: final
	status=0; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) check-cells || status=1; \
	$(MAKE) xprop-sim || status=1; \
	CHECK_DESIGN=$(BUILD)/8_final.odb $(OPENROAD) scripts/check_spares.tcl > $(LOGS)/check_spares_final.log 2>&1 || status=1; \
	tail -n 1 $(LOGS)/check_spares_final.log; \
	$(SIGNOFF) || status=1; \
	$(MAKE) b0-signoff || status=1; \
	exit $$status

# protocol models, outside CI
model:
	$(MAKE) -C verif/murphi model

# B0 sources, design file and netlist
B0_BUILD := build/$(DESIGN)_b0

B0_END_ITER ?= 12
export B0_END_ITER
B0_ROUNDS ?= 4

b0-rtl: eco/b0_rtl.patch eco/apply_b0.sh eco/b0_design.py $(RTL) design.json
	eco/apply_b0.sh $(B0_BUILD)/rtl
	python3 eco/b0_design.py $(B0_BUILD)/rtl $(B0_BUILD)/design.json

# B0's netlist, the reference of its equivalence check; it runs again only when its inputs'
# content changes, as A0's stages do
b0-synth: $(B0_BUILD)/1_synth.v

$(B0_BUILD)/1_synth.inputs: eco/b0_rtl.patch eco/apply_b0.sh eco/b0_design.py design.json $(RTL) flow/synth.tcl $(SETTINGS) FORCE
	@mkdir -p $(B0_BUILD)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "$(shell yosys -V) depth $(TRACKER_DEPTH)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_BUILD)/1_synth.v: $(B0_BUILD)/1_synth.inputs
	$(MAKE) b0-rtl
	SYNTH_BUILD=$(B0_BUILD) SYNTH_DESIGN=$(B0_BUILD)/design.json yosys -c flow/synth.tcl \
	    > $(B0_BUILD)/logs/1_synth.log 2>&1 || { tail -n 40 $(B0_BUILD)/logs/1_synth.log; exit 1; }
	touch $@

# B0's layout: the spare rewiring on A0's final database, its new wires routed in a scratch
# session that holds every other net, spliced back, then its GDS. A round whose route ends with
# violations names the held nets that it met, and the next round routes them again as well.
b0: b0-synth $(BUILD)/8_final.odb eco/b0_eco.tcl eco/b0_wires.tcl eco/b0_route.tcl eco/b0_splice.tcl
	rm -f $(B0_BUILD)/b0_freed.txt
	for round in $$(seq 1 $(B0_ROUNDS)); do \
	    B0_START=$(BUILD)/8_final.odb B0_OUT=$(B0_BUILD)/8_final.odb $(OPENROAD) eco/b0_eco.tcl \
	        > $(B0_BUILD)/logs/8_b0_eco_$$round.log 2>&1 || { tail -n 40 $(B0_BUILD)/logs/8_b0_eco_$$round.log; exit 1; }; \
	    if B0_DIR=$(B0_BUILD) $(OPENROAD) eco/b0_route.tcl > $(B0_BUILD)/logs/8_b0_route_$$round.log 2>&1; then \
	        break; \
	    fi; \
	    tail -n 3 $(B0_BUILD)/logs/8_b0_route_$$round.log; \
	    if [ ! -s $(B0_BUILD)/b0_met.txt ] || [ $$round -eq $(B0_ROUNDS) ]; then exit 1; fi; \
	    { cat $(B0_BUILD)/b0_met.txt; echo; } >> $(B0_BUILD)/b0_freed.txt; \
	done
	B0_OUT=$(B0_BUILD)/8_final.odb $(OPENROAD) eco/b0_splice.tcl \
	    > $(B0_BUILD)/logs/8_b0_splice.log 2>&1 || { tail -n 40 $(B0_BUILD)/logs/8_b0_splice.log; exit 1; }
	klayout -zz -rd design=$(DESIGN) -rd build=$(B0_BUILD) -r flow/gds.py > $(B0_BUILD)/logs/8_b0_gds.log 2>&1 \
	    || { tail -n 40 $(B0_BUILD)/logs/8_b0_gds.log; exit 1; }

# B0's sign-off, which compares its frozen layers with A0's final layout
b0-signoff: b0
	signoff run signoff/honeydew_art_b0.toml -j $(THREADS) --out build/signoff_b0

# hand-off views
views: $(BUILD)/8_final.odb flow/views.tcl
	for corner in slow typical fast; do \
	    $(call run,CORNER=$$corner $(OPENROAD) flow/views.tcl,views_$$corner); \
	done

include scripts/checks.mk

# landing checks
ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/ci/function
	PLACE_CONGESTION=0 $(MAKE) place
	$(MAKE) check-place
	$(SIGNOFF) --early $(BUILD)/4_place.odb --out build/ci/early
	$(MAKE) check-floorplan
	$(MAKE) check-spares

clean:
	rm -rf $(BUILD)
