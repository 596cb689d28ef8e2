# ----------------------------------------------------------------------------
# Makefile  Build flow of the Yaffle-ROC die
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BLOCK       ?= yaffle_roc
THREADS     ?= 4
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
BUILD       ?= build
OUT         := $(BUILD)/$(BLOCK)
MODES       := func mbist shift

RTL_FILES       ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS_DIR ?= constraints
SDC_FILES       := $(foreach mode,$(MODES),$(CONSTRAINTS_DIR)/$(BLOCK)_$(mode).sdc)
SDC_FUNC        := $(CONSTRAINTS_DIR)/$(BLOCK)_func.sdc

include tools/tools.mk
include checks/checks.mk

VIEW := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

export BLOCK THREADS CONSTRAINTS_DIR
export BUILD_DIR := $(abspath $(OUT))
export RTL_FILES

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs changes:
# inputs.sha is rewritten only then, and the stage depends on its time
FLOW_FILES := flow/lib/flow.tcl flow/$(BLOCK)/setup.tcl $(TOOL_FILES)

floorplan_inputs := $(OUT)/synth/$(BLOCK).v flow/lib/macro.tcl \
                    flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pad.tcl
scan_inputs      := $(OUT)/floorplan/$(BLOCK).odb flow/lib/scan.tcl flow/$(BLOCK)/scan.tcl
pdn_inputs       := $(OUT)/scan/$(BLOCK).odb flow/$(BLOCK)/pdn.tcl
gplace_inputs    := $(OUT)/pdn/$(BLOCK).odb flow/lib/place.tcl flow/lib/macro.tcl flow/$(BLOCK)/place.tcl \
                    $(SDC_FUNC)
stitch_inputs    := $(OUT)/gplace/$(BLOCK).odb flow/lib/scan.tcl flow/$(BLOCK)/stitch.tcl
dplace_inputs    := $(OUT)/stitch/$(BLOCK).odb flow/$(BLOCK)/detail.tcl $(SDC_FUNC)
cts_inputs       := $(OUT)/dplace/$(BLOCK).odb flow/$(BLOCK)/clock.tcl $(SDC_FILES)
route_inputs     := $(OUT)/cts/$(BLOCK).odb flow/$(BLOCK)/route.tcl $(SDC_FILES)
eco_inputs       := $(OUT)/route/$(BLOCK).odb flow/$(BLOCK)/eco.tcl $(SDC_FILES)
final_inputs     := $(OUT)/eco/$(BLOCK).odb flow/$(BLOCK)/finish.tcl

# Pictures of the floorplan, the placement and the routed layout
IMAGE_STAGES := floorplan dplace final

# stage previous
PNR_STAGES := floorplan:synth scan:floorplan pdn:scan gplace:pdn stitch:gplace \
              dplace:stitch cts:dplace route:cts eco:route final:eco

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

all: place

synth:     $(OUT)/synth/done
floorplan: $(OUT)/floorplan/done
place:     $(OUT)/dplace/done $(OUT)/timing/dplace.done
cts:       $(OUT)/cts/done
route:     $(OUT)/route/done
gds:       $(OUT)/final/gds.done
views:     $(OUT)/views/done

# CI: the flow through global placement and its chains, its checks and the
# equivalence of its last netlist
ci-flow: $(OUT)/stitch/done $(OUT)/check/floorplan.done $(OUT)/check/constraints.done \
         $(OUT)/check/equivalence.done

# CI: the lock, design and bench checks of the sign-off, then the flow
# through global placement with its checks and the early sign-off run
SIGNOFF_CI ?= lock,design,bench,coverage,mutants

ci:
	signoff run signoff/$(BLOCK).toml --only $(SIGNOFF_CI) --out $(BUILD)/signoff-ci
	$(MAKE) ci-flow
	$(MAKE) early

early: $(OUT)/stitch/done
	signoff run signoff/$(BLOCK).toml --early $(OUT)/stitch/$(BLOCK).def --out $(OUT)/early

# Every result from a clean build, the sign-off command, then the project's
# own checks, which run whatever the verdict; either miss fails the target.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff:
	rm -rf $(OUT)
	$(MAKE) gds views ci-flow
	@verdict=0; signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/$(BLOCK).toml || verdict=$$?; \
	 own=0; $(MAKE) check-final check-own || own=$$?; \
	 test $$verdict -eq 0 -a $$own -eq 0

# ECO on the final database: each link's capture registers get their own
# clock net, split from the far branch behind a buffer. It is outside the
# build, since the clock tree script now makes the same split, and it
# applies to the layout of commit c06251b (run 23).
capture-eco: $(OUT)/final/done flow/eco/capture_split.tcl
	@mkdir -p $(OUT)/capture
	STAGE_DIR=$(OUT)/capture $(PNR) flow/eco/capture_split.tcl > $(OUT)/capture/capture.log 2>&1 \
	  || { tail -30 $(OUT)/capture/capture.log; exit 1; }
	@grep -E '^(lane|FIGURE)' $(OUT)/capture/capture.log

# Picture of the final layout, committed as runs/$(BLOCK)_layout.png
picture: $(OUT)/final/done flow/stages/picture.tcl
	PICTURE=runs/$(BLOCK)_layout.png STAGE_DIR=$(OUT)/final $(VIEW) flow/stages/picture.tcl

clean:
	rm -rf $(OUT)

.PHONY: all synth floorplan place cts route gds views ci ci-flow early signoff capture-eco picture clean check-final FORCE

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(OUT)/synth/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(RTL_FILES) $(SDC_FUNC) $(FLOW_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OUT)/synth/done: $(OUT)/synth/inputs.sha
	@echo "== synth"
	@rm -rf $(@D)/stages
	@start=$$(date +%s); \
	 STAGE_DIR=$(@D) SDC_FILE=$(SDC_FUNC) $(SYNTH) > $(@D)/synth.log 2>&1 \
	   || { tail -30 $(@D)/synth.log; exit 1; }; \
	 echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/time.txt
	@touch $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

define pnr_stage
$(OUT)/$(1)/inputs.sha: $(OUT)/$(2)/done FORCE
	@mkdir -p $$(@D)
	@sha256sum $(FLOW_FILES) flow/stages/$(1).tcl $$($(1)_inputs) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(OUT)/$(1)/done: $(OUT)/$(1)/inputs.sha
	@echo "== $(1)"
	@rm -f $$(@D)/figures.txt
	@start=$$$$(date +%s); \
	 STAGE_DIR=$$(@D) $$(PNR) flow/stages/$(1).tcl > $$(@D)/$(1).log 2>&1 \
	   || { tail -30 $$(@D)/$(1).log; exit 1; }; \
	 echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $$(@D)/time.txt
	$(if $(filter $(1),$(IMAGE_STAGES)),@STAGE=$(1) $$(VIEW) flow/stages/image.tcl > $$(@D)/image.log 2>&1 \
	  || { tail -10 $$(@D)/image.log; exit 1; })
	@touch $$@
endef

$(foreach pair,$(PNR_STAGES),$(eval $(call pnr_stage,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# Timing of a stage, each mode and corner alone
$(OUT)/timing/%.done: $(OUT)/%/done flow/stages/timing.tcl
	@mkdir -p $(@D)
	@for mode in $(MODES); do for corner in slow fast; do \
	   log=$(@D)/$*_$${mode}_$$corner.log; \
	   STAGE=$* MODE=$$mode CORNER=$$corner STAGE_DIR=$(@D) $(PNR) flow/stages/timing.tcl \
	     > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	   grep -E '^(FIGURE|PATH)' $$log; \
	 done; done
	@touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Floorplan and scan targets on the placed design
$(OUT)/check/floorplan.done: $(OUT)/stitch/done flow/check/floorplan_check.tcl
	@mkdir -p $(@D)
	STAGE=stitch STAGE_DIR=$(@D) $(PNR) flow/check/floorplan_check.tcl 2>&1 | tee $(@D)/floorplan.log
	@touch $@

# Constraints of every mode: no unconstrained endpoint, no query that
# matches nothing
$(OUT)/check/constraints.done: $(OUT)/stitch/done flow/check/constraints_check.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@failed=0; for mode in $(MODES); do \
	   STAGE=stitch MODE=$$mode STAGE_DIR=$(@D) $(PNR) flow/check/constraints_check.tcl \
	     > $(@D)/constraints_$$mode.log 2>&1 || failed=1; \
	   grep -E '^(CHECK|unmatched|unconstrained|unclocked)' $(@D)/constraints_$$mode.log \
	     || { tail -20 $(@D)/constraints_$$mode.log; failed=1; }; \
	 done; exit $$failed
	@touch $@

# Last netlist of the CI flow against the RTL, scan enable held low
$(OUT)/check/equivalence.done: $(OUT)/stitch/done $(OUT)/synth/done
	@mkdir -p $(OUT)/equivalence
	@CHECK_DIR=$(OUT)/equivalence $(REFERENCE) > $(OUT)/equivalence/reference.log 2>&1 \
	  || { tail -20 $(OUT)/equivalence/reference.log; exit 1; }
	$(EQUIVALENCE) $(OUT)/stitch/$(BLOCK).v $(OUT)/synth/stages $(OUT)/equivalence 2>&1 \
	  | tail -20
	@mkdir -p $(@D)
	@touch $@

check-final: $(OUT)/check/floorplan.done

# ----------------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------------

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING   := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
               -r $(KIT_KLAYOUT)/tech/scripts/sealring.py

# Stream with the cells' layouts, the seal ring at the die edge, then
# density fill inside it
$(OUT)/final/gds.done: $(OUT)/final/done flow/gds/merge.py flow/gds/fill.py
	@echo "== gds"
	@stream=$(OUT)/final/stream.txt; \
	 klayout -zz -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	   -rd def_file=$(OUT)/final/$(BLOCK).def \
	   -rd lefs=$$(sed -n 's/^lefs=//p' $$stream) -rd gds=$$(sed -n 's/^gds=//p' $$stream) \
	   -rd out=$(OUT)/final/merged.gds -r flow/gds/merge.py > $(OUT)/final/gds.log 2>&1 \
	   || { tail -20 $(OUT)/final/gds.log; exit 1; }; \
	 die=$$(sed -n 's/^die=//p' $$stream); \
	 $(SEAL_RING) -rd width=$$die -rd height=$$die -rd input=$(OUT)/final/merged.gds \
	   -rd output=$(OUT)/final/sealed.gds >> $(OUT)/final/gds.log 2>&1 \
	   || { tail -20 $(OUT)/final/gds.log; exit 1; }; \
	 klayout -b -rd input=$(OUT)/final/sealed.gds -rd output=$(OUT)/final/$(BLOCK).gds \
	   -rd threads=$(THREADS) -r flow/gds/fill.py >> $(OUT)/final/gds.log 2>&1 \
	   || { tail -20 $(OUT)/final/gds.log; exit 1; }
	@rm -f $(OUT)/final/merged.gds $(OUT)/final/sealed.gds
	@touch $@

# Liberty and SPEF of each corner with the LEF and netlist, the constraints
# of each mode and the GDS, each session on its own; the check then reads
# every view back
VIEW_CORNERS := slow typ fast

$(OUT)/views/done: $(OUT)/final/done $(OUT)/final/gds.done flow/stages/views.tcl checks/views.tcl \
                   $(SDC_FILES)
	@echo "== views"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for corner in $(VIEW_CORNERS); do \
	   CORNER=$$corner STAGE_DIR=$(@D) $(PNR) flow/stages/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	     || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	 done
	@for mode in $(MODES); do \
	   MODE=$$mode STAGE_DIR=$(@D) $(PNR) flow/stages/views.tcl > $(@D)/views_$$mode.log 2>&1 \
	     || { tail -20 $(@D)/views_$$mode.log; exit 1; }; \
	 done
	@cp $(OUT)/final/$(BLOCK).gds $(@D)/
	@status=0; VIEWS_DIR=$(@D) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(MODES)" \
	   sta -no_init -no_splash -exit checks/views.tcl > $(@D)/check.log 2>&1 || status=$$?; \
	 grep -E '^(VIEW|LIBERTY|Found|FAULT|CHECK)' $(@D)/check.log || tail -20 $(@D)/check.log; \
	 test $$status -eq 0 && grep -q '^CHECK views PASS' $(@D)/check.log
	@touch $@
