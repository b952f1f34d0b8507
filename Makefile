# ============================================================================
# Makefile  cxl_txll flow, checks and sign-off
# ============================================================================

DESIGN       := cxl_txll
RESULTS      ?= build/$(DESIGN)
export RESULTS
KIT          := build/kit
KIT_STAMP    := build/kit.stamp
STAMPS       := $(RESULTS)/stamps
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# One flow run at a time, on its own eight cores
FLOW_CPUS    ?= 0-7
FLOW_THREADS ?= 8
export FLOW_THREADS
RUN          := flock $(RESULTS)/.flow.lock taskset -c $(FLOW_CPUS)
OPENROAD     := $(RUN) openroad -exit -no_init
YOSYS        := $(RUN) yosys

RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
export RTL_FILES

FLOW_COMMON  := flow/settings.tcl flow/open.tcl

# Each stage report ends with the MD5 of its database's DEF, so that builds
# on two hosts can be compared stage by stage.
DEF_HASH     := taskset -c $(FLOW_CPUS) scripts/def_hash.sh
FILE_HASH     = printf '%-40s %s\n' "$(2)" $$(md5sum < $(1) | cut -d ' ' -f 1) >> $(3)
CONSTRAINTS  := $(wildcard constraints/*.sdc)

.PHONY: all kit synth floorplan pdn global_place place cts grt route eco finish gds handoff signoff ci check check-kit check-floorplan \
        test test-kit test-guards test-checks test-scan scan-shift four-state check-slvt pins early model function formal clean signoff-own FORCE \
        check-model test-handoff scan-enable datasheet test-datasheet replay-count test-replay-count \
        replay-count-netlist test-replay-count-netlist bank-gate test-bank-gate replay-path hold-shift \
        ring-skew test-ring-skew
.DELETE_ON_ERROR:

all: place

# A stage reruns when the content of its inputs changes, not their dates: its
# stamp holds their hashes and is rewritten only when one of them differs.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

kit: $(KIT)/lef.list

# The kit is shared by every results folder, so its stamp lives beside it.
$(KIT_STAMP): flow/kit.sh scripts/check_kit.sh FORCE
	$(call stamp,flow/kit.sh scripts/check_kit.sh,platform $(PLATFORM_DIR))

$(KIT)/lef.list: $(KIT_STAMP)
	PLATFORM_DIR=$(PLATFORM_DIR) flow/kit.sh $(KIT)
	scripts/check_kit.sh $(KIT)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(RESULTS)/1_synth.v

$(STAMPS)/synth: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl $(KIT)/lef.list FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl $(KIT_STAMP))

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	$(YOSYS) -c flow/synth.tcl > $(RESULTS)/1_synth.log 2>&1 || (tail -20 $(RESULTS)/1_synth.log; exit 1)
	scripts/host.sh > $(RESULTS)/host.txt
	$(call FILE_HASH,$@,netlist md5,$(RESULTS)/1_synth.rpt)
	scripts/check_kit.sh $(KIT) $@
	@cat $(RESULTS)/1_synth.rpt

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(RESULTS)/1_synth.v flow/floorplan.tcl flow/cxl_txll.pins $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(RESULTS)/1_synth.v flow/floorplan.tcl flow/cxl_txll.pins $(FLOW_COMMON) $(CONSTRAINTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(RESULTS)/2_floorplan.log 2>&1 || (tail -20 $(RESULTS)/2_floorplan.log; exit 1)
	$(DEF_HASH) $@ $(RESULTS)/2_floorplan.rpt
	@cat $(RESULTS)/2_floorplan.rpt

pdn: $(RESULTS)/3_pdn.odb

$(STAMPS)/pdn: $(RESULTS)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON))

$(RESULTS)/3_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl > $(RESULTS)/3_pdn.log 2>&1 || (tail -20 $(RESULTS)/3_pdn.log; exit 1)
	$(DEF_HASH) $@ $(RESULTS)/3_pdn.rpt

global_place: $(RESULTS)/4_1_global_place.odb

$(STAMPS)/global_place: $(RESULTS)/3_pdn.odb flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(RESULTS)/3_pdn.odb flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(RESULTS)/4_1_global_place.odb: $(STAMPS)/global_place
	$(OPENROAD) flow/global_place.tcl > $(RESULTS)/4_1_global_place.log 2>&1 || (tail -20 $(RESULTS)/4_1_global_place.log; exit 1)
	$(DEF_HASH) $@ $(RESULTS)/4_1_global_place.rpt

place: $(RESULTS)/4_place.odb

$(STAMPS)/place: $(RESULTS)/4_1_global_place.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(RESULTS)/4_1_global_place.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(RESULTS)/4_place.odb: $(STAMPS)/place
	$(OPENROAD) flow/place.tcl > $(RESULTS)/4_place.log 2>&1 || (tail -20 $(RESULTS)/4_place.log; exit 1)
	$(DEF_HASH) $@ $(RESULTS)/4_place.rpt
	$(call FILE_HASH,$(RESULTS)/scan_chains.tsv,scan_chains.tsv md5,$(RESULTS)/4_place.rpt)
	@cat $(RESULTS)/4_place.rpt

cts: $(RESULTS)/5_cts.odb

$(STAMPS)/cts: $(RESULTS)/4_place.odb flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(RESULTS)/4_place.odb flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(RESULTS)/5_cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl > $(RESULTS)/5_cts.log 2>&1 || (tail -20 $(RESULTS)/5_cts.log; exit 1)
	$(DEF_HASH) $@ $(RESULTS)/5_cts.rpt

grt: $(RESULTS)/6_1_grt.odb

$(STAMPS)/grt: $(RESULTS)/5_cts.odb flow/global_route.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(RESULTS)/5_cts.odb flow/global_route.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(RESULTS)/6_1_grt.odb: $(STAMPS)/grt
	$(OPENROAD) flow/global_route.tcl > $(RESULTS)/6_1_grt.log 2>&1 || (tail -20 $(RESULTS)/6_1_grt.log; exit 1)
	$(DEF_HASH) $@ $(RESULTS)/6_1_grt.rpt
	$(call FILE_HASH,$(RESULTS)/6_1_grt.guide,guide md5,$(RESULTS)/6_1_grt.rpt)

route: $(RESULTS)/6_route.odb

$(STAMPS)/route: $(RESULTS)/6_1_grt.odb flow/route.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(RESULTS)/6_1_grt.odb flow/route.tcl $(FLOW_COMMON))

$(RESULTS)/6_route.odb: $(STAMPS)/route
	$(OPENROAD) flow/route.tcl > $(RESULTS)/6_route.log 2>&1 || (tail -20 $(RESULTS)/6_route.log; exit 1)
	$(DEF_HASH) $@ $(RESULTS)/6_route.rpt

# Each round of the ECO is a session of its own on the database that the
# previous one wrote; the rounds end once timing is met. A round routes only
# the nets it changed. When that route stops on a pin without an access
# point (DRT-1231), a second session repeats the round with that pin's net
# routed again too; when that stops as well, or a route leaves violations,
# a last session routes the whole block again. A round that changed more than
# 400 nets routes the whole block in its first session, and a round whose only
# miss is setup mends it by Vt swaps, which move no wire (flow/eco.tcl).
ECO_ROUNDS ?= 3
ECO_ATTEMPTS ?= 2

eco: $(RESULTS)/6_eco.odb

$(STAMPS)/eco: $(RESULTS)/6_route.odb flow/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(RESULTS)/6_route.odb flow/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS),rounds $(ECO_ROUNDS) attempts $(ECO_ATTEMPTS))

$(RESULTS)/6_eco.odb: $(STAMPS)/eco
	cp $(RESULTS)/6_route.odb $@
	cp $(RESULTS)/6_route.spef $(RESULTS)/6_eco.spef
	cp $(RESULTS)/6_route.rpt $(RESULTS)/6_eco.rpt
	for round in $$(seq $(ECO_ROUNDS)); do \
	  log=$(RESULTS)/6_eco_$$round.log; pins=""; routed=0; \
	  for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	    if ECO_ROUND=$$round ECO_ROUTE=incremental ECO_FREE_PINS="$$pins" $(OPENROAD) flow/eco.tcl > $$log 2>&1; then routed=1; break; fi; \
	    grep -q "eco: incremental route" $$log || { tail -20 $$log; exit 1; }; \
	    grep -m1 "eco: incremental route" $$log; \
	    suffix=incremental; [ $$attempt = 1 ] || suffix=incremental_$$attempt; \
	    mv $$log $(RESULTS)/6_eco_$${round}_$$suffix.log; \
	    pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(RESULTS)/6_eco_$${round}_$$suffix.log | head -1); \
	    [ -n "$$pin" ] || break; \
	    pins="$$pins $$pin"; \
	  done; \
	  if [ $$routed = 0 ]; then \
	    ECO_ROUND=$$round ECO_ROUTE=whole $(OPENROAD) flow/eco.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  fi; \
	  if grep -q "nothing to repair" $$log; then break; fi; \
	  cp $(RESULTS)/6_eco_$$round.rpt $(RESULTS)/6_eco.rpt; \
	done
	$(DEF_HASH) $@ $(RESULTS)/6_eco.rpt

finish: $(RESULTS)/6_final.odb

$(STAMPS)/finish: $(RESULTS)/6_eco.odb flow/finish.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(RESULTS)/6_eco.odb flow/finish.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(RESULTS)/6_final.odb: $(STAMPS)/finish
	$(OPENROAD) flow/finish.tcl > $(RESULTS)/6_final.log 2>&1 || (tail -20 $(RESULTS)/6_final.log; exit 1)
	$(DEF_HASH) $@ $(RESULTS)/6_final.rpt

# ----------------------------------------------------------------------------
# Layout and hand-off views
# ----------------------------------------------------------------------------

PYTHON_EXE ?= python3

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb flow/gds.py flow/image.py
	$(RUN) $(PYTHON_EXE) flow/gds.py --def $(RESULTS)/6_final.def --tech $(KIT)/platform/asap7.lyt \
	  --lefs $(KIT)/lef.list --gds $(KIT)/gds.list --top $(DESIGN) --empty fakeram_256x128 \
	  --out $@ > $(RESULTS)/6_final_gds.log 2>&1 || (tail -20 $(RESULTS)/6_final_gds.log; exit 1)
	$(RUN) $(PYTHON_EXE) flow/image.py --gds $@ --layers $(KIT)/platform/asap7.lyp \
	  --out $(RESULTS)/$(DESIGN).png >> $(RESULTS)/6_final_gds.log 2>&1 || (tail -20 $(RESULTS)/6_final_gds.log; exit 1)

# Views for integration, from the final database. The views of one mode,
# corner or kind each come from a session of their own; see the
# integration notes for what each holds.
HANDOFF      := $(RESULTS)/handoff
HANDOFF_WORK := $(HANDOFF)/work
CORNERS      := ss tt ff
HANDOFF_SPEF := $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_SDC  := $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc
HANDOFF_LIB  := $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
ARRIVALS     := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(HANDOFF_WORK)/arrival_$(mode)_$(corner).tsv))

handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).lef $(HANDOFF_SDC) $(HANDOFF_LIB)

$(HANDOFF)/$(DESIGN).gds: $(RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(RESULTS)/6_final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

# Abstract, pin order, netlist with physical cells and parasitics
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).pins $(HANDOFF)/$(DESIGN)_physical.v $(HANDOFF_SPEF) &: \
  $(RESULTS)/6_final.odb flow/handoff.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_WORK)
	$(OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/handoff.log 2>&1 || (tail -20 $(HANDOFF_WORK)/handoff.log; exit 1)
	scripts/check_pin_order.sh $(HANDOFF)/$(DESIGN).pins

# Clock arrival at the port registers, per mode and corner, and the port
# slews of mode func
$(HANDOFF_WORK)/arrival_%.tsv: $(HANDOFF)/$(DESIGN)_ss.spef flow/handoff_arrival.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/handoff_arrival.tcl > $(HANDOFF_WORK)/arrival_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/arrival_$*.log; exit 1)

$(HANDOFF_WORK)/slews_func_%.sdc: $(HANDOFF_WORK)/arrival_func_%.tsv
	test -s $@

# Each view is read by OpenSTA alone and must leave no endpoint unconstrained.
$(HANDOFF_SDC) &: $(ARRIVALS) flow/handoff_sdc.tcl $(CONSTRAINTS) $(HANDOFF)/$(DESIGN).v scripts/check_sdc_view.tcl
	tclsh flow/handoff_sdc.tcl
	for mode in func shift; do \
	  MODE=$$mode CORNER=ss $(RUN) sta -exit scripts/check_sdc_view.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1; \
	  grep "check_sdc_view:" $(HANDOFF_WORK)/sdc_$$mode.log || { tail -20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	  if grep -q "check_sdc_view: FAIL\|^Error" $(HANDOFF_WORK)/sdc_$$mode.log; then rm -f $(HANDOFF_SDC); exit 1; fi; \
	done

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_WORK)/slews_func_%.sdc flow/handoff_model.tcl
	CORNER=$* $(OPENROAD) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1)

# The timing model against the block at the slow and the fast corner
MODEL_PORTS = SIDE=$(1) CORNER=$(2) LIBERTY=$(3) $(RUN) sta -exit scripts/model_ports.tcl > $(HANDOFF_WORK)/model_ports_$(1)_$(2).log 2>&1 \
  || (tail -20 $(HANDOFF_WORK)/model_ports_$(1)_$(2).log; exit 1)

check-model: $(HANDOFF_LIB) $(HANDOFF)/$(DESIGN).v
	status=0; \
	for corner in ss ff; do \
	  $(call MODEL_PORTS,block,$$corner) || status=1; \
	  $(call MODEL_PORTS,model,$$corner,$(HANDOFF)/$(DESIGN)_$$corner.lib) || status=1; \
	  python3 scripts/check_model.py $$corner $(HANDOFF_WORK)/model_ports_block_$$corner.tsv \
	    $(HANDOFF_WORK)/model_ports_model_$$corner.tsv || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Integration datasheet
# ----------------------------------------------------------------------------

# Every figure of the datasheet, from the sign-off report of the build, the
# hand-off views and one OpenSTA session for each corner. A figure that can't
# be found prints as MISSING and fails the target.
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
DATASHEET      := $(RESULTS)/datasheet

datasheet: $(RESULTS)/6_final.odb $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).pins $(HANDOFF)/$(DESIGN).v $(HANDOFF_SPEF) \
  $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/arrival_func_$(corner).tsv) scripts/datasheet.tcl scripts/datasheet.py
	@mkdir -p $(DATASHEET)
	status=0; \
	for corner in $(CORNERS); do \
	  rm -f $(DATASHEET)/sta_$$corner.tsv; \
	  CORNER=$$corner $(OPENROAD) scripts/datasheet.tcl > $(DATASHEET)/sta_$$corner.log 2>&1 || { tail -5 $(DATASHEET)/sta_$$corner.log; status=1; }; \
	done; \
	$(RUN) python3 scripts/datasheet.py $(RESULTS) $(SIGNOFF_REPORT) $(RESULTS)/datasheet.txt || status=1; \
	exit $$status

# The datasheet from a sign-off report without its ir check
test-datasheet:
	@mkdir -p $(TESTS)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(SIGNOFF_REPORT) $(TESTS)/report_without_ir.json
	$(call expect_failure,datasheet_without_ir,python3 scripts/datasheet.py $(RESULTS) $(TESTS)/report_without_ir.json $(TESTS)/datasheet_without_ir.txt,VDD block drop .*MISSING no ir check)

# ----------------------------------------------------------------------------
# scan_en tree: per-net figures of the routed and final block, and a picture
# ----------------------------------------------------------------------------

SCAN_ENABLE := $(RESULTS)/scan_enable

scan-enable: $(RESULTS)/6_final.odb
	@mkdir -p $(SCAN_ENABLE)
	for stage in 6_route 6_final; do \
	  SCAN_DB=$(RESULTS)/$$stage.odb SCAN_SPEF=$(RESULTS)/$$stage.spef SCAN_ESTIMATE=placement SCAN_OUT=$(SCAN_ENABLE)/$$stage CORNER=ss \
	    $(OPENROAD) scripts/scan_enable_tree.tcl > $(SCAN_ENABLE)/$$stage.log 2>&1 || { tail -20 $(SCAN_ENABLE)/$$stage.log; exit 1; }; \
	done
	python3 -c "import matplotlib" 2>/dev/null || python3 -m pip install -q matplotlib
	python3 scripts/scan_enable_picture.py --panel "routing stage" $(SCAN_ENABLE)/6_route.spef $(SCAN_ENABLE)/6_route.layout \
	  --panel "final" $(SCAN_ENABLE)/6_final.spef $(SCAN_ENABLE)/6_final.layout --out $(SCAN_ENABLE)/scan_en.png

# ----------------------------------------------------------------------------
# Murphi models, outside CI
# ----------------------------------------------------------------------------

model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	model/run.sh

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

pins:
	python3 flow/pins.py flow/cxl_txll.pins

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check: check-kit check-floorplan check-slvt

check-kit: $(RESULTS)/1_synth.v
	scripts/check_kit.sh $(KIT) $(RESULTS)/1_synth.v

PLACED_DB ?= $(RESULTS)/4_place.odb

check-floorplan: $(RESULTS)/2_floorplan.odb $(PLACED_DB)
	python3 flow/pins.py $(RESULTS)/pins.generated
	@cmp -s $(RESULTS)/pins.generated flow/cxl_txll.pins || (echo "flow/cxl_txll.pins differs from what flow/pins.py writes"; exit 1)
	FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=$(PLACED_DB) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(RESULTS)/check_floorplan.log 2>&1; \
	  status=$$?; grep "check_floorplan:" $(RESULTS)/check_floorplan.log; \
	  if [ $$status -ne 0 ] && ! grep -q "check_floorplan: FAIL" $(RESULTS)/check_floorplan.log; then tail -5 $(RESULTS)/check_floorplan.log; fi; \
	  exit $$status

CHECKS := build/checks

# Netlist of a database, for the simulations of the project's own
$(RESULTS)/4_place.v: $(PLACED_DB) scripts/write_netlist.tcl
	NETLIST_DB=$(PLACED_DB) NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl > $(RESULTS)/4_place_netlist.log 2>&1 \
	  || (tail -5 $(RESULTS)/4_place_netlist.log; exit 1)

# The netlist that the simulations read: the placed one in CI, the final one
# (written by the finish stage without physical cells) at sign-off.
SIM_NETLIST ?= $(RESULTS)/4_place.v
SIM_NAME    := $(basename $(notdir $(SIM_NETLIST)))

$(RESULTS)/6_final.v: $(RESULTS)/6_final.odb

# Scan shift through every chain of the netlist
scan-shift: $(SIM_NETLIST)
	python3 scripts/scan_shift.py $(SIM_NETLIST) $(RESULTS)/scan_chains.tsv $(CHECKS)/scan_shift_$(SIM_NAME)

# Four-state reset from all-X, on the RTL and the netlist
four-state: $(SIM_NETLIST)
	scripts/four_state.sh rtl $(CHECKS)/four_state_rtl
	scripts/four_state.sh $(SIM_NETLIST) $(CHECKS)/four_state_$(SIM_NAME)

# Retry buffer clock gates against the accesses, with the data read back
bank-gate:
	scripts/bank_gate.sh $(CHECKS)/bank_gate

# Ring write taken as the ring reset starts, swept over the skew of the two
# crossing wires and the core_clk phase
ring-skew:
	taskset -c $(FLOW_CPUS) scripts/ring_skew.sh $(CHECKS)/ring_skew

# Setup slack of the SRAM read paths into the read register, each corner
# timed alone on the final extraction
replay-path: $(RESULTS)/6_final.odb
	@mkdir -p $(CHECKS)
	@for corner in ss ff; do \
	  CORNER=$$corner REPLAY_DB=$(RESULTS)/6_final.odb REPLAY_SPEF=$(RESULTS)/6_final.spef \
	    $(OPENROAD) scripts/replay_path.tcl > $(CHECKS)/replay_path_$$corner.log 2>&1 || { tail -5 $(CHECKS)/replay_path_$$corner.log; exit 1; }; \
	  grep '^replay_path:' $(CHECKS)/replay_path_$$corner.log || exit 1; \
	done

# Hold slack per endpoint at global route against the routed extraction,
# with the change split into launch clock, capture clock and data path
hold-shift: $(RESULTS)/6_route.odb
	RESULTS=$(RESULTS) HOLD_OUT=$(CHECKS)/hold_shift FLOW_CPUS=$(FLOW_CPUS) scripts/hold_shift/run.sh
	@cat $(CHECKS)/hold_shift/hold_shift.txt

# SLVT share of the instances
check-slvt: $(PLACED_DB)
	CHECK_DB=$(PLACED_DB) $(OPENROAD) scripts/check_slvt.tcl

# ----------------------------------------------------------------------------
# Bad inputs from tests/cases: each must fail, with its own message
# ----------------------------------------------------------------------------

TESTS := build/tests

define expect_failure
	@mkdir -p $(TESTS)
	@if $(2) > $(TESTS)/$(1).log 2>&1; then echo "$(1): passed, but must fail"; exit 1; fi
	@grep -q "$(3)" $(TESTS)/$(1).log || (echo "$(1): failed without '$(3)'"; tail -5 $(TESTS)/$(1).log; exit 1)
	@echo "$(1): fails as it must: $$(grep -m1 "$(3)" $(TESTS)/$(1).log)"
endef

define damage
	@mkdir -p $(TESTS)
	SOURCE_DB=$(PLACED_DB) CASE=tests/cases/$(1).tcl DAMAGED_DB=$(TESTS)/$(1).odb \
	  $(OPENROAD) scripts/damage_db.tcl > $(TESTS)/$(1).damage.log 2>&1 || (tail -3 $(TESTS)/$(1).damage.log; exit 1)
endef

CHECK_FLOORPLAN = FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=$(TESTS)/$(1).odb $(OPENROAD) scripts/check_floorplan.tcl
GUARD = CASE=tests/cases/$(1) GUARD_DB=$(PLACED_DB) $(OPENROAD) scripts/guard_case.tcl

test: test-kit test-guards test-checks test-scan test-replay-count test-bank-gate test-ring-skew

test-kit: $(KIT)/lef.list
	$(call expect_failure,kit_withdrawn_check,scripts/check_kit.sh $(KIT) tests/cases/withdrawn_sram.v,instantiates fakeram7_256x256)
	$(call expect_failure,kit_withdrawn_link,NETLIST=tests/cases/withdrawn_sram.v TOP=retry_bank $(OPENROAD) scripts/link_netlist.tcl,ORD-2013)

test-guards: $(PLACED_DB)
	$(call expect_failure,guard_unmatched_name,$(call GUARD,unmatched_name.sdc),not found)
	$(call expect_failure,guard_unconstrained_output,$(call GUARD,unconstrained_output.sdc),not fully constrained)
	$(call expect_failure,guard_macro_overlap,$(call GUARD,floorplan_macro_overlap.tcl),illegal macro placement)
	$(call expect_failure,guard_unconnected_supply,$(call GUARD,unconnected_supply.tcl),supply pins unconnected)

test-checks: $(RESULTS)/2_floorplan.odb $(PLACED_DB)
	$(call damage,floorplan_flipped_macro)
	$(call expect_failure,check_flipped_macro,$(call CHECK_FLOORPLAN,floorplan_flipped_macro),FAIL macros)
	$(call damage,floorplan_swapped_pins)
	$(call expect_failure,check_swapped_pins,$(call CHECK_FLOORPLAN,floorplan_swapped_pins),FAIL pins)
	$(call damage,floorplan_macro_overlap)
	$(call expect_failure,check_macro_overlap,$(call CHECK_FLOORPLAN,floorplan_macro_overlap),FAIL macros)

test-scan: $(RESULTS)/2_floorplan.odb $(PLACED_DB)
	$(call damage,scan_cut_chain)
	NETLIST_DB=$(TESTS)/scan_cut_chain.odb NETLIST=$(TESTS)/scan_cut_chain.v $(OPENROAD) scripts/write_netlist.tcl > $(TESTS)/scan_cut_chain.netlist.log 2>&1
	$(call expect_failure,scan_shift_cut_chain,python3 scripts/scan_shift.py $(TESTS)/scan_cut_chain.v $(RESULTS)/scan_chains.tsv $(TESTS)/scan_shift_cut,chains do not shift)
	$(call expect_failure,check_cut_chain,$(call CHECK_FLOORPLAN,scan_cut_chain),FAIL scan)
	$(call damage,slvt_over)
	$(call expect_failure,check_slvt_over,CHECK_DB=$(TESTS)/slvt_over.odb $(OPENROAD) scripts/check_slvt.tcl,check_slvt: FAIL)
	rm -rf $(TESTS)/no_reset && mkdir -p $(TESTS)/no_reset && cp -r rtl $(TESTS)/no_reset/
	sed -i -f tests/cases/four_state_no_reset.sed $(TESTS)/no_reset/rtl/txll_out.sv
	! cmp -s rtl/txll_out.sv $(TESTS)/no_reset/rtl/txll_out.sv
	$(call expect_failure,four_state_no_reset,RTL_ROOT=$(TESTS)/no_reset scripts/four_state.sh rtl $(TESTS)/four_state_no_reset,control outputs unknown)

# A swapped pin in the hand-off pin order, and one slower arc in the model
test-handoff: $(HANDOFF)/$(DESIGN).pins $(HANDOFF)/$(DESIGN)_ss.lib
	@mkdir -p $(TESTS)
	test -s $(HANDOFF_WORK)/model_ports_block_ss.tsv || $(call MODEL_PORTS,block,ss)
	cp $(HANDOFF)/$(DESIGN).pins $(TESTS)/swapped.pins
	sed -i -f tests/cases/pin_order_swapped.sed $(TESTS)/swapped.pins
	$(call expect_failure,pin_order_swapped,scripts/check_pin_order.sh $(TESTS)/swapped.pins,check_pin_order: FAIL)
	cp $(HANDOFF)/$(DESIGN)_ss.lib $(TESTS)/slow_arc.lib
	sed -i -f tests/cases/model_slow_arc.sed $(TESTS)/slow_arc.lib
	! cmp -s $(HANDOFF)/$(DESIGN)_ss.lib $(TESTS)/slow_arc.lib
	$(call MODEL_PORTS,slow_arc,ss,$(TESTS)/slow_arc.lib)
	$(call expect_failure,model_slow_arc,python3 scripts/check_model.py ss $(HANDOFF_WORK)/model_ports_block_ss.tsv \
	  $(HANDOFF_WORK)/model_ports_slow_arc_ss.tsv,check_model: FAIL)

# Copies of the RTL with the SRAM clock gates held open, and opened by the
# other bank's command
test-bank-gate:
	@for case in open other_bank; do \
	  rm -rf $(TESTS)/bank_gate_$$case && mkdir -p $(TESTS)/bank_gate_$$case && cp -r rtl $(TESTS)/bank_gate_$$case/ && \
	  sed -i -f tests/cases/bank_gate_$$case.sed $(TESTS)/bank_gate_$$case/rtl/txll_rbuf.sv && \
	  ! cmp -s rtl/txll_rbuf.sv $(TESTS)/bank_gate_$$case/rtl/txll_rbuf.sv || exit 1; \
	done
	$(call expect_failure,bank_gate_open,RTL_ROOT=$(TESTS)/bank_gate_open scripts/bank_gate.sh $(TESTS)/bank_gate_open/out,bank_gate: FAIL)
	$(call expect_failure,bank_gate_other_bank,RTL_ROOT=$(TESTS)/bank_gate_other_bank scripts/bank_gate.sh $(TESTS)/bank_gate_other_bank/out,bank_gate: FAIL)

# A copy of the RTL whose request synchronizer has two stages, as many as the
# ring reset view
test-ring-skew:
	@rm -rf $(TESTS)/ring_two_stages && mkdir -p $(TESTS)/ring_two_stages && cp -r rtl $(TESTS)/ring_two_stages/ && \
	  sed -i -f tests/cases/ring_request_two_stages.sed $(TESTS)/ring_two_stages/rtl/txll_ring.sv && \
	  ! cmp -s rtl/txll_ring.sv $(TESTS)/ring_two_stages/rtl/txll_ring.sv
	$(call expect_failure,ring_skew_two_stages,RTL_ROOT=$(TESTS)/ring_two_stages taskset -c $(FLOW_CPUS) scripts/ring_skew.sh $(TESTS)/ring_two_stages/out,failing points)

# ----------------------------------------------------------------------------
# REPLAY_COUNT through bit 15 and saturation, a bench run of its own
# ----------------------------------------------------------------------------

# The run issues about 262,000 replays, far past the time of a sign-off run,
# so it stays out of design.json.
REPLAY_COUNT_RUN := TB_PLUSARGS="+test=replays" taskset -c $(FLOW_CPUS) tb/run.sh

replay-count:
	TB_BUILD=build/replay_count $(REPLAY_COUNT_RUN)

# A copy of the RTL with bit 13 stuck at 0, and one that wraps past FFFFh
test-replay-count:
	rm -rf $(TESTS)/replay_count_bit13 && mkdir -p $(TESTS)/replay_count_bit13 && cp -r rtl $(TESTS)/replay_count_bit13/
	sed -i -f tests/cases/replay_count_bit13.sed $(TESTS)/replay_count_bit13/rtl/txll_csr.sv
	! cmp -s rtl/txll_csr.sv $(TESTS)/replay_count_bit13/rtl/txll_csr.sv
	$(call expect_failure,replay_count_bit13,RTL_ROOT=$(TESTS)/replay_count_bit13 TB_BUILD=$(TESTS)/replay_count_bit13/tb $(REPLAY_COUNT_RUN),ERROR.*REPLAY_COUNT)
	rm -rf $(TESTS)/replay_count_wrap && mkdir -p $(TESTS)/replay_count_wrap && cp -r rtl $(TESTS)/replay_count_wrap/
	sed -i -f tests/cases/replay_count_wrap.sed $(TESTS)/replay_count_wrap/rtl/txll_csr.sv
	! cmp -s rtl/txll_csr.sv $(TESTS)/replay_count_wrap/rtl/txll_csr.sv
	$(call expect_failure,replay_count_wrap,RTL_ROOT=$(TESTS)/replay_count_wrap TB_BUILD=$(TESTS)/replay_count_wrap/tb $(REPLAY_COUNT_RUN),ERROR.*REPLAY_COUNT)

# The same run on a gate-level netlist, the final one unless SIM_NETLIST is
# given, with the kit's cell models. The flat netlist keeps the bench's view,
# since the bench reaches the block through its ports alone.
REPLAY_NETLIST      := $(if $(filter command line environment,$(origin SIM_NETLIST)),$(SIM_NETLIST),$(RESULTS)/6_final.v)
REPLAY_NETLIST_NAME := $(basename $(notdir $(REPLAY_NETLIST)))

replay-count-netlist: $(REPLAY_NETLIST)
	TB_BUILD=$(CHECKS)/replay_count_$(REPLAY_NETLIST_NAME) TB_NETLIST=$(REPLAY_NETLIST) $(REPLAY_COUNT_RUN)

# A copy of the netlist with the flop of REPLAY_COUNT[0] bit 13 tied
test-replay-count-netlist: $(REPLAY_NETLIST)
	@mkdir -p $(TESTS)/replay_count_netlist_bit13
	sed -f tests/cases/replay_count_netlist_bit13.sed $(REPLAY_NETLIST) > $(TESTS)/replay_count_netlist_bit13/netlist.v
	! cmp -s $(REPLAY_NETLIST) $(TESTS)/replay_count_netlist_bit13/netlist.v
	$(call expect_failure,replay_count_netlist_bit13,TB_NETLIST=$(TESTS)/replay_count_netlist_bit13/netlist.v \
	  TB_BUILD=$(TESTS)/replay_count_netlist_bit13/tb $(REPLAY_COUNT_RUN),ERROR.*REPLAY_COUNT)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Sign-off: the whole flow to GDS and hand-off views, every check of the
# signoff command in both modes at SS, TT and FF, and the project's own
# checks. Each part runs even if an earlier one fails.
# ----------------------------------------------------------------------------

# The project's own checks on the final database and netlist: utilization
# at the floorplan, pin sides and order, chains and their lengths, SLVT share,
# no instance or view of the withdrawn SRAM, scan shift through every chain,
# the four-state reset and the timing model against the block.
FINAL_CHECKS := PLACED_DB=$(RESULTS)/6_final.odb SIM_NETLIST=$(RESULTS)/6_final.v

signoff-own: $(RESULTS)/6_final.odb
	status=0; \
	for target in check-floorplan check-slvt check-kit scan-shift four-state bank-gate ring-skew replay-path check-model test-handoff; do \
	  $(MAKE) --no-print-directory $(FINAL_CHECKS) $$target || status=1; \
	done; \
	scripts/check_kit.sh $(KIT) $(RESULTS)/6_final.v || status=1; \
	exit $$status

signoff: gds
	scripts/host.sh | tee $(RESULTS)/host_signoff.txt
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run signoff/$(DESIGN).toml -D results=$(RESULTS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

early: $(PLACED_DB)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DB)

# RTL and bench checks of the sign-off command, from the sources alone
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff_function

# Mutants of txll_ring that survive the bench. Each proof ("equal") shows that
# the mutant changes no output under the specification's clocks and resets,
# and its partner ("differ") must find a difference once the environment is
# widened or the change made visible, so the proof is seen to depend on it.
RING_MUTANT  := taskset -c $(FLOW_CPUS) formal/ring_mutant.sh
SCHED_HELD   := taskset -c $(FLOW_CPUS) formal/sched_held.sh
FORMAL_JOBS  ?= 6

# Each proof runs on one core, so make runs them side by side.
FORMAL_CASES := abort_holding \
                abort_holding_free \
                abort_no_reset \
                waiting_reset \
                waiting_reset_free \
                waiting_stuck \
                waiting_stuck_free \
                data_ungated \
                data_ungated_free \
                request_after_acknowledge \
                sched_overflow \
                sched_overflow_threshold \
                sched_overflow_acks \
                sched_clear \
                sched_clear_threshold \
                sched_clear_acks

.PHONY: $(addprefix formal-,$(FORMAL_CASES))

formal:
	$(MAKE) --no-print-directory -j $(FORMAL_JOBS) $(addprefix formal-,$(FORMAL_CASES))

formal-abort_holding:
	$(RING_MUTANT) build/formal/abort_holding 81 "holding & core_reset_seen & ~send" "core_reset_seen & ~send" equal

formal-abort_holding_free:
	FREE_CLOCKS=1 $(RING_MUTANT) build/formal/abort_holding_free 81 "holding & core_reset_seen & ~send" "core_reset_seen & ~send" differ

formal-abort_no_reset:
	$(RING_MUTANT) build/formal/abort_no_reset 81 "holding & core_reset_seen & ~send" "holding & ~send" differ

formal-waiting_reset:
	CSR_DONE=1 $(RING_MUTANT) build/formal/waiting_reset 186 "1'b0" "1'b1" equal

formal-waiting_reset_free:
	$(RING_MUTANT) build/formal/waiting_reset_free 186 "1'b0" "1'b1" differ

formal-waiting_stuck:
	CSR_DONE=1 $(RING_MUTANT) build/formal/waiting_stuck 177 "access_done & waiting & request_seen" "access_done & request_seen" equal

formal-waiting_stuck_free:
	$(RING_MUTANT) build/formal/waiting_stuck_free 177 "access_done & waiting & request_seen" "access_done & request_seen" differ

formal-data_ungated:
	CSR_DONE=1 CSR_DATA=1 $(RING_MUTANT) build/formal/data_ungated 206 "if (answer) begin" "core_response_data <= access_read_data; if (answer) begin" equal

formal-data_ungated_free:
	CSR_DONE=1 $(RING_MUTANT) build/formal/data_ungated_free 206 "if (answer) begin" "core_response_data <= access_read_data; if (answer) begin" differ

# With four request stages the core side lowers acknowledge five core_clk
# edges after request falls, 4,705 ps, against a ring_clk period of 5 ns. The
# miter's ring periods start at 4.705 ns, so there the mutant raises the next
# request early and the proof must find the difference. At the specification's
# 5 ns the margin is 295 ps, so the mutant is not seen in RTL simulation.
formal-request_after_acknowledge:
	$(RING_MUTANT) build/formal/request_after_acknowledge 92 " & ~acknowledge_seen;" ";" differ

# Held-slot bound of txll_sched inside the core pipeline, every input free after
# reset: no accepted slot past the nine positions ("overflow"), and no x16
# grant of a four-slot beat with six slots held, the case of the txll_sched.sv
# line 183 mutant ("clear"). Neither is reached within 64 cycles (HOLD_DEPTH,
# about 7 and 3 minutes on one core). abc pdr decided neither (overflow in 20
# minutes, clear in 10) and k-induction to depth 24 fails on unreachable
# states, so no unbounded claim is made.
# Each partner undoes one part of the retry controller's fix in its copy, keeps
# the rule that closes the other route, and must find the trace again.
formal-sched_overflow:
	$(SCHED_HELD) build/formal/sched_overflow bounded SLOT_OVERFLOW

formal-sched_overflow_threshold:
	$(SCHED_HELD) build/formal/sched_overflow_threshold fails SLOT_OVERFLOW ACKS_SENT UNDO_LIMITS

formal-sched_overflow_acks:
	$(SCHED_HELD) build/formal/sched_overflow_acks fails SLOT_OVERFLOW THRESHOLD_IDLE UNDO_HEADROOM

formal-sched_clear:
	$(SCHED_HELD) build/formal/sched_clear bounded

formal-sched_clear_threshold:
	$(SCHED_HELD) build/formal/sched_clear_threshold fails ACKS_SENT UNDO_LIMITS

formal-sched_clear_acks:
	$(SCHED_HELD) build/formal/sched_clear_acks fails THRESHOLD_IDLE UNDO_HEADROOM

ci: function replay-count bank-gate ring-skew formal place check test early

clean:
	rm -rf $(RESULTS) $(KIT) $(TESTS)
