BUILD ?= build
HOLD_STAGE ?= final
HOLD_OUT ?= $(BUILD)/hold_breakdown
HOLD_THREADS ?= 2
HOLD_VARIANTS ?= flow eco_margin no_uncertainty tone_registers

ifndef ROUTER
$(error ROUTER, the router's command, comes from tools/tools.mk)
endif

HOLD_RUN = FLOW_BUILD=$(BUILD)/soldotna_ec FLOW_NETLIST=$(BUILD)/soldotna_ec/synth/soldotna_ec.v \
  FLOW_SDC_FUNC=constraints/soldotna_ec_func.sdc FLOW_SDC_SHIFT=constraints/soldotna_ec_shift.sdc \
  FLOW_VIEWS="$(BUILD)/ec_port/views/ec_port.lef $(BUILD)/ec_port/views/ec_port_slow.lib" \
  FLOW_THREADS=$(HOLD_THREADS) ROUTER_HOOKS=$(ROUTER_HOOKS) HOLD_OUT=$(HOLD_OUT) \
  $(ROUTER) $(ROUTER_FLAGS) scripts/hold_breakdown.tcl

.PHONY: hold-breakdown hold-whatif

# cells added after synthesis by kind, hold buffers by the endpoint they
# protect, on the top's routed database
hold-breakdown: ROUTER_THREADS = $(HOLD_THREADS)
hold-breakdown:
	@mkdir -p $(HOLD_OUT)
	@HOLD_STEP=breakdown HOLD_STAGE=$(HOLD_STAGE) $(HOLD_RUN) > $(HOLD_OUT)/hold_breakdown.log 2>&1 \
	  || { tail -n 20 $(HOLD_OUT)/hold_breakdown.log; echo "hold-breakdown: FAIL, see $(HOLD_OUT)/hold_breakdown.log"; exit 1; }
	@cat $(HOLD_OUT)/hold_breakdown.txt

# the tree stage's hold repair again without its hold buffers, one setting
# changed in each run
hold-whatif: ROUTER_THREADS = $(HOLD_THREADS)
hold-whatif:
	@mkdir -p $(HOLD_OUT)
	@for variant in $(HOLD_VARIANTS); do \
	  HOLD_STEP=whatif HOLD_VARIANT=$$variant $(HOLD_RUN) > $(HOLD_OUT)/whatif_$$variant.log 2>&1 \
	  || { tail -n 20 $(HOLD_OUT)/whatif_$$variant.log; echo "hold-whatif: FAIL in $$variant"; exit 1; }; \
	  cat $(HOLD_OUT)/whatif_$$variant.txt; echo; \
	done

# Worst hold by path class: a level's database after the routed repair,
# timed as the flow times it, against a sign-off run's timing of the same
# level, each mode and corner of it in an OpenROAD session of its own. The
# gap must stay within the routed repair's hold margin (flow/LEVEL/eco.tcl).
# A run whose checkout is gone reads its SDC from HOLD_CLASSES_ROOT and its
# build from HOLD_CLASSES_BUILD. HOLD_CLASSES_TIMING = joint times the
# database as release 1.2's flow did, both corners in one mode and the SDC
# read ahead of the extraction.
HOLD_CLASSES_LEVEL ?= ec_port
HOLD_CLASSES_DB ?= $(BUILD)/$(HOLD_CLASSES_LEVEL)/eco.odb
HOLD_CLASSES_RUN ?= $(BUILD)/signoff/$(HOLD_CLASSES_LEVEL)
HOLD_CLASSES_VIEWS ?= $(BUILD)/ec_port/views/ec_port.lef $(BUILD)/ec_port/views/ec_port_slow.lib
HOLD_CLASSES_TIMING ?= corners
HOLD_CLASSES_ROOT ?=
HOLD_CLASSES_BUILD ?=
HOLD_CLASSES_OUT ?= $(BUILD)/hold_classes/$(HOLD_CLASSES_LEVEL)
HOLD_CLASSES_CASES = func:SS func:FF shift:SS shift:FF

HOLD_CLASSES_ENV = HOLD_CLASSES_LEVEL=$(HOLD_CLASSES_LEVEL) HOLD_CLASSES_OUT=$(HOLD_CLASSES_OUT) \
  HOLD_CLASSES_DB=$(HOLD_CLASSES_DB) HOLD_CLASSES_RUN=$(HOLD_CLASSES_RUN)

.PHONY: hold-classes

# Classes that the routed repair holds to a margin of their own: the
# partition's SRAM inputs, repaired to sram_hold_margin against the 15 ps that
# they keep at sign-off, and the top's partition inputs.
SRAM_HOLD_FLOOR = 15
hold_class_margins_ec_port = margin=$$(sed -n 's/^set sram_hold_margin \([0-9.]*\)$$/\1/p' flow/ec_port/eco.tcl); \
  test -n "$$margin" || { echo "FAIL hold classes: no SRAM margin in flow/ec_port/eco.tcl" >&2; exit 1; }; \
  echo "SRAM inputs=$$(awk "BEGIN { print $$margin - $(SRAM_HOLD_FLOOR) }")"
hold_class_margins_soldotna_ec = margin=$$(sed -n 's/^set partition_hold_margin \([0-9.]*\)$$/\1/p' flow/soldotna_ec/eco.tcl); \
  test -n "$$margin" || { echo "FAIL hold classes: no partition margin in flow/soldotna_ec/eco.tcl" >&2; exit 1; }; \
  echo "partition inputs=$$margin"

hold-classes: ROUTER_THREADS = $(HOLD_THREADS)
hold-classes:
	@rm -rf $(HOLD_CLASSES_OUT) && mkdir -p $(HOLD_CLASSES_OUT)
	@for input in $(HOLD_CLASSES_DB) $(HOLD_CLASSES_RUN)/report.json \
	  $(if $(filter soldotna_ec,$(HOLD_CLASSES_LEVEL)),$(HOLD_CLASSES_VIEWS)); do \
	  test -f $$input || { echo "FAIL hold classes: missing input $$input"; exit 1; }; \
	done
	@margin=$$(sed -n 's/^set hold_margin \([0-9.]*\)$$/\1/p' flow/$(HOLD_CLASSES_LEVEL)/eco.tcl); \
	  test -n "$$margin" || { echo "FAIL hold classes: no hold margin in flow/$(HOLD_CLASSES_LEVEL)/eco.tcl"; exit 1; }; \
	  echo $$margin > $(HOLD_CLASSES_OUT)/margin
	@$(call hold_class_margins_$(HOLD_CLASSES_LEVEL)) > $(HOLD_CLASSES_OUT)/class_margins
	@$(HOLD_CLASSES_ENV) HOLD_CLASSES_STEP=flow HOLD_CLASSES_TIMING=$(HOLD_CLASSES_TIMING) \
	  FLOW_BUILD=$(dir $(HOLD_CLASSES_DB)) FLOW_NETLIST= FLOW_SDC_FUNC=$($(HOLD_CLASSES_LEVEL)_SDC_FUNC) \
	  FLOW_SDC_SHIFT=$($(HOLD_CLASSES_LEVEL)_SDC_SHIFT) FLOW_VIEWS="$(HOLD_CLASSES_VIEWS)" \
	  FLOW_THREADS=$(HOLD_THREADS) ROUTER_HOOKS=$(ROUTER_HOOKS) \
	  $(ROUTER) $(ROUTER_FLAGS) scripts/hold_classes.tcl > $(HOLD_CLASSES_OUT)/flow.log 2>&1 \
	  || { tail -n 20 $(HOLD_CLASSES_OUT)/flow.log; echo "FAIL hold classes: the flow's timing"; exit 1; }
	@pids=""; for case in $(HOLD_CLASSES_CASES); do \
	  $(HOLD_CLASSES_ENV) HOLD_CLASSES_STEP=signoff HOLD_CLASSES_MODE=$${case%:*} HOLD_CLASSES_CORNER=$${case#*:} \
	    HOLD_CLASSES_ROOT=$(HOLD_CLASSES_ROOT) HOLD_CLASSES_BUILD=$(HOLD_CLASSES_BUILD) \
	    $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/hold_classes.tcl \
	    > $(HOLD_CLASSES_OUT)/signoff_$${case%:*}_$${case#*:}.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for case in $(HOLD_CLASSES_CASES); do \
	  log=$(HOLD_CLASSES_OUT)/signoff_$${case%:*}_$${case#*:}.log; \
	  grep -q '^hold classes: sign-off' $$log || { tail -n 5 $$log; echo "FAIL hold classes: sign-off $$case"; status=1; }; \
	done; exit $$status
	@$(HOLD_CLASSES_ENV) HOLD_CLASSES_STEP=table HOLD_CLASSES_MARGIN=$$(cat $(HOLD_CLASSES_OUT)/margin) \
	  HOLD_CLASSES_CLASS_MARGINS="$$(cat $(HOLD_CLASSES_OUT)/class_margins)" tclsh scripts/hold_classes.tcl
