# ----------------------------------------------------------------------------
# checks.mk  Project checks of targets outside the sign-off command
# ----------------------------------------------------------------------------

CHECK_DIR     ?= $(BUILD)/$(BLOCK)/checks
CHECK_PYTHON  ?= python3
CHECK_TIMEOUT ?= 1800
XPROP         ?= tools/xprop.sh
XPROP_SEED    ?= 1

# Layout inputs: the latest stage that has been built
CHECK_NETLIST = $(firstword $(wildcard $(OUT)/final/$(BLOCK).v $(OUT)/stitch/$(BLOCK).v))
CHECK_ODB     = $(firstword $(wildcard $(OUT)/final/$(BLOCK).odb $(OUT)/eco/$(BLOCK).odb \
                  $(OUT)/route/$(BLOCK).odb))
CHECK_DEF     = $(firstword $(wildcard $(OUT)/final/$(BLOCK).def $(OUT)/floorplan/$(BLOCK).def))

# Limits of the specification
INSERTION_LIMIT_NS := 3.5
INSERTION_CORNERS  := slow typ fast
FE_BUDGET_NS       := 12.0
IDLE_LIMIT_PCT     := 15

# Kit models of the cells and macros that the RTL instantiates
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XPROP_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
               $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
               $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

OWN_CHECKS := check-scan check-xprop check-gates check-insertion check-fe-outputs check-idle-power \
              check-padlist

.PHONY: check-own $(OWN_CHECKS) padlist power-breakdown

# Every check runs, and the summary names those that failed
check-own:
	@failed=""; \
	 for check in $(OWN_CHECKS); do \
	   $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	 done; \
	 if [ -n "$$failed" ]; then echo "CHECK own FAIL:$$failed"; exit 1; fi; \
	 echo "CHECK own PASS"

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

check-scan:
	@echo "== check-scan"
	@test -n "$(CHECK_NETLIST)" || { echo "CHECK scan ERROR no final or stitched netlist"; exit 1; }
	@mkdir -p $(CHECK_DIR)/scan
	$(CHECK_PYTHON) checks/scan_shift.py --netlist $(CHECK_NETLIST) \
	  --report $(OUT)/stitch/chains.txt --setup flow/$(BLOCK)/setup.tcl --corner typ \
	  --work $(CHECK_DIR)/scan --threads $(THREADS) --timeout $(CHECK_TIMEOUT)

# ----------------------------------------------------------------------------
# Control outputs known after reset, four-state RTL simulation
# ----------------------------------------------------------------------------

check-xprop:
	@echo "== check-xprop"
	@mkdir -p $(CHECK_DIR)/xprop
	@for file in $(XPROP_MODELS); do \
	   test -f $$file || { echo "CHECK xprop ERROR missing model $$file"; exit 1; }; \
	 done
	@printf '%s\n' $(RTL_FILES) $(XPROP_MODELS) checks/xprop_tb.sv -nospecify \
	  > $(CHECK_DIR)/xprop/files.f
	@$(XPROP) $(CHECK_DIR)/xprop/files.f xprop_tb $(XPROP_SEED) $(CHECK_TIMEOUT) \
	  > $(CHECK_DIR)/xprop/xprop.log 2>&1; status=$$?; \
	 grep -E '^(XPROP|ERROR)' $(CHECK_DIR)/xprop/xprop.log | head -30; \
	 if [ $$status -ne 0 ] || ! grep -q '^XPROP PASS' $(CHECK_DIR)/xprop/xprop.log; then \
	   echo "CHECK xprop FAIL: see $(CHECK_DIR)/xprop/xprop.log"; exit 1; fi; \
	 echo "CHECK xprop PASS"

# ----------------------------------------------------------------------------
# Clock gate outputs against the clk pad, every testbench run on the RTL
# ----------------------------------------------------------------------------

check-gates:
	@echo "== check-gates"
	@mkdir -p $(CHECK_DIR)/gates
	$(CHECK_PYTHON) checks/gate_check.py --work $(CHECK_DIR)/gates --threads $(THREADS) \
	  --timeout $(CHECK_TIMEOUT)

# ----------------------------------------------------------------------------
# Core clock insertion at every corner
# ----------------------------------------------------------------------------

check-insertion:
	@echo "== check-insertion"
	@test -n "$(CHECK_ODB)" || { echo "CHECK insertion ERROR no routed database"; exit 1; }
	@mkdir -p $(CHECK_DIR)/insertion
	@failed=0; for corner in $(INSERTION_CORNERS); do \
	   log=$(CHECK_DIR)/insertion/insertion_$$corner.log; \
	   CORNER=$$corner LAYOUT_ODB=$(CHECK_ODB) CHECK_DIR=$(CHECK_DIR)/insertion \
	   INSERTION_LIMIT_NS=$(INSERTION_LIMIT_NS) timeout $(CHECK_TIMEOUT) \
	     $(PNR) checks/insertion.tcl > $$log 2>&1 || failed=1; \
	   grep -E '^(FIGURE|FAULT|CHECK)' $$log || { tail -5 $$log; failed=1; }; \
	   grep -q "^CHECK insertion $$corner PASS" $$log || failed=1; \
	 done; \
	 if [ $$failed -ne 0 ]; then echo "CHECK insertion FAIL"; exit 1; fi; \
	 echo "CHECK insertion PASS"

# ----------------------------------------------------------------------------
# Front-end control clock-to-out from the clk pad at every corner
# ----------------------------------------------------------------------------

check-fe-outputs:
	@echo "== check-fe-outputs"
	@test -n "$(CHECK_ODB)" || { echo "CHECK fe_outputs ERROR no routed database"; exit 1; }
	@mkdir -p $(CHECK_DIR)/fe_outputs
	@failed=0; for corner in $(INSERTION_CORNERS); do \
	   log=$(CHECK_DIR)/fe_outputs/fe_outputs_$$corner.log; \
	   CORNER=$$corner LAYOUT_ODB=$(CHECK_ODB) CHECK_DIR=$(CHECK_DIR)/fe_outputs \
	   FE_BUDGET_NS=$(FE_BUDGET_NS) timeout $(CHECK_TIMEOUT) \
	     $(PNR) checks/fe_outputs.tcl > $$log 2>&1 || failed=1; \
	   grep -E '^(FIGURE|FAULT|CHECK)' $$log || { tail -5 $$log; failed=1; }; \
	   grep -q "^CHECK fe_outputs $$corner PASS" $$log || failed=1; \
	 done; \
	 if [ $$failed -ne 0 ]; then echo "CHECK fe_outputs FAIL"; exit 1; fi; \
	 echo "CHECK fe_outputs PASS"

# ----------------------------------------------------------------------------
# Standard-cell idle power against the drain
# ----------------------------------------------------------------------------

# The final netlist runs the workload for the judged figure; the RTL's run
# gives a second figure beside it
IDLE_ODB      ?= $(OUT)/final/$(BLOCK).odb
IDLE_NETLIST  ?= $(OUT)/final/$(BLOCK).v
IDLE_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

check-idle-power:
	@echo "== check-idle-power"
	@mkdir -p $(CHECK_DIR)/power
	$(CHECK_PYTHON) checks/idle_power.py --odb $(IDLE_ODB) --netlist $(IDLE_NETLIST) \
	  --setup flow/$(BLOCK)/setup.tcl --pnr "$(PNR)" --sdc $(SDC_FUNC) --cell-lib $(IDLE_CELL_LIB) \
	  --limit-pct $(IDLE_LIMIT_PCT) --work $(CHECK_DIR)/power --threads $(THREADS) \
	  --timeout $(CHECK_TIMEOUT)

# Drain power by group, unit and register bank, from the activity and dump
# that check-idle-power left
BREAKDOWN_DIR  := $(CHECK_DIR)/power/breakdown
BREAKDOWN_RC    = $(if $(filter route eco final,$(notdir $(patsubst %/,%,$(dir $(IDLE_ODB))))),extract,placement)

power-breakdown:
	@test -f $(CHECK_DIR)/power/gates/activity_drain.txt \
	  || { echo "BREAKDOWN ERROR no drain activity: run check-idle-power first"; exit 1; }
	@mkdir -p $(BREAKDOWN_DIR)
	LAYOUT_ODB=$(IDLE_ODB) POWER_SETUP=flow/$(BLOCK)/setup.tcl POWER_CORNER=typ POWER_WINDOW=drain \
	POWER_SDC=$(SDC_FUNC) POWER_WORK=$(BREAKDOWN_DIR) POWER_ACTIVITY_KIND=nets \
	POWER_ACTIVITY=$(CHECK_DIR)/power/gates/activity_drain.txt POWER_PARASITICS=$(BREAKDOWN_RC) \
	  timeout $(CHECK_TIMEOUT) $(PNR) checks/power_breakdown.tcl > $(BREAKDOWN_DIR)/cells.log 2>&1 \
	  || { tail -20 $(BREAKDOWN_DIR)/cells.log; exit 1; }
	$(CHECK_PYTHON) checks/power_breakdown.py --cells $(BREAKDOWN_DIR)/cells_drain.tsv \
	  --dump $(CHECK_DIR)/power/gates/drain.vcd --workload-log $(CHECK_DIR)/power/gates/workload.log \
	  --out $(BREAKDOWN_DIR)

# ----------------------------------------------------------------------------
# Pad list by group and pad sides
# ----------------------------------------------------------------------------

PADLIST_ARGS = --rtl rtl/$(BLOCK).sv --interface doc/interface.rst \
               --specification doc/specification.rst \
               --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef

check-padlist:
	@echo "== check-padlist"
	@test -n "$(CHECK_DEF)" || { echo "CHECK padlist ERROR no final or floorplan DEF"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) checks/padlist.py --def $(CHECK_DEF) $(PADLIST_ARGS) \
	  --rst $(CHECK_DIR)/padlist.rst --compare doc/padlist.rst

# Writes the document; the check then holds it to the layout
padlist:
	@test -n "$(CHECK_DEF)" || { echo "no final or floorplan DEF"; exit 1; }
	$(CHECK_PYTHON) checks/padlist.py --def $(CHECK_DEF) $(PADLIST_ARGS) --rst doc/padlist.rst
