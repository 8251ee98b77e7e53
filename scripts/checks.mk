BUILD ?= build
CHECKS = $(BUILD)/checks
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

ifndef PORT_RTL
$(error PORT_RTL, the partition's sources, comes from the root Makefile)
endif

# The top is taken at its latest stage until it is routed.
CHECK_STAGES = place cts route eco final
PORT_LAYOUT ?= $(BUILD)/ec_port
TOP_LAYOUT ?= $(BUILD)/soldotna_ec
TOP_STAGE = $(lastword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(TOP_LAYOUT)/$(stage).def),$(stage))))
TOP_DEF = $(TOP_LAYOUT)/$(TOP_STAGE).def
TOP_NETLIST = $(TOP_LAYOUT)/$(TOP_STAGE).v
PORT_DEF = $(PORT_LAYOUT)/final.def
PORT_NETLIST = $(PORT_LAYOUT)/final.v
PORT_LEF = $(PORT_LAYOUT)/views/ec_port.lef

# the logs whose stitching report gives each chain's length, and the RTL
PORT_SCAN_LOG ?= $(PORT_LAYOUT)/logs/place.log
TOP_SCAN_LOG ?= $(TOP_LAYOUT)/logs/place.log
SOURCE_PREFIX ?=
SRAM_MODEL = rtl/sram/fakeram_256x128.sv
CELL_MODELS = $(CHECKS)/cells/kit_cells.v

comma := ,

# A check on a bad input must fail and name every fault: $(call expect_failure,NAME,COMMAND,PATTERNS)
define expect_failure
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; cat $(CHECKS)/$(1).log; \
	  test $$status -ne 0 || { echo "$(1): the check passed on a bad input"; exit 1; }; \
	  for pattern in $(3); do \
	    grep -q -- "$$pattern" $(CHECKS)/$(1).log || { echo "$(1): no failure on '$$pattern'"; exit 1; }; \
	  done; echo "$(1): failed as expected"
endef

.PHONY: checks checks-bad flat-timing vt-share outline-check ir-sum block-cells reset-sim scan-sim port-probe \
  via-enclosure flat-timing-bad vt-share-bad outline-check-bad ir-sum-bad block-cells-bad reset-sim-bad scan-sim-bad \
  port-probe-bad via-enclosure-bad

# every check runs, and the count decides
CHECK_TARGETS = flat-timing vt-share outline-check ir-sum block-cells reset-sim scan-sim port-probe via-enclosure
checks checks-bad:
	@passed=0; failed=0; \
	for target in $(if $(filter checks-bad,$@),$(addsuffix -bad,$(CHECK_TARGETS)),$(CHECK_TARGETS)); do \
	  if $(CHECK_MAKE) $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL $$target"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# flat timing: the hand-off's netlists and parasitics of both levels timed as
# one, with its constraints, each file checked against the hand-off's manifest
FLAT_BUILD ?= $(BUILD)
FLAT_HANDOFF ?= $(FLAT_BUILD)/handoff
FLAT_SDC_FUNC ?= $(FLAT_HANDOFF)/sdc/soldotna_ec_func.sdc
FLAT_SDC_SHIFT ?= $(FLAT_HANDOFF)/sdc/soldotna_ec_shift.sdc
FLAT_PORT_SDC_FUNC ?= $(FLAT_HANDOFF)/sdc/ec_port_func.sdc
FLAT_PORT_SDC_SHIFT ?= $(FLAT_HANDOFF)/sdc/ec_port_shift.sdc
FLAT_WORK ?= $(CHECKS)/flat_timing
FLAT_REPORT ?= $(CHECKS)/flat_timing.txt
FLAT_VIEWS = netlist/ec_port.v netlist/soldotna_ec.v spef/ec_port_rc*.spef spef/soldotna_ec_rc*.spef sdc/*.sdc

flat-timing:
	@mkdir -p $(FLAT_WORK) $(dir $(FLAT_REPORT))
	@rm -f $(FLAT_REPORT)
	@for level in ec_port soldotna_ec; do \
	  ls $(FLAT_HANDOFF)/spef/$${level}_rc*.spef > /dev/null 2>&1 \
	    || { echo "flat-timing: FAIL, no parasitics of $$level in $(FLAT_HANDOFF)" | tee $(FLAT_REPORT); exit 1; }; \
	  test -f $(FLAT_HANDOFF)/netlist/$$level.v \
	    || { echo "flat-timing: FAIL, no netlist of $$level in $(FLAT_HANDOFF)" | tee $(FLAT_REPORT); exit 1; }; \
	  layout=$$([ $$level = soldotna_ec ] && echo $(TOP_LAYOUT) || echo $(PORT_LAYOUT)); \
	  if [ $$layout/final.def -nt $(FLAT_HANDOFF)/netlist/$$level.v ]; then \
	    echo "flat-timing: FAIL, $$layout/final.def is newer than its hand-off" | tee $(FLAT_REPORT); exit 1; fi; \
	done
	@views=$$(cd $(FLAT_HANDOFF) && echo $(FLAT_VIEWS)); \
	  python3 scripts/manifest.py check --dir $(FLAT_HANDOFF) $$views > $(FLAT_WORK)/manifest.log 2>&1 \
	  || { cat $(FLAT_WORK)/manifest.log; echo "flat-timing: FAIL, the hand-off differs from its manifest" \
	    | tee $(FLAT_REPORT); exit 1; }; cat $(FLAT_WORK)/manifest.log
	@FLAT_HANDOFF=$(FLAT_HANDOFF) FLAT_REPORT=$(FLAT_REPORT) \
	  FLAT_SDC_FUNC=$(FLAT_SDC_FUNC) FLAT_SDC_SHIFT=$(FLAT_SDC_SHIFT) \
	  FLAT_PORT_SDC_FUNC=$(FLAT_PORT_SDC_FUNC) FLAT_PORT_SDC_SHIFT=$(FLAT_PORT_SDC_SHIFT) \
	  $(ROUTER) $(ROUTER_FLAGS) scripts/flat_timing.tcl > $(FLAT_WORK)/timing.log 2>&1; status=$$?; \
	  if [ ! -s $(FLAT_REPORT) ]; then tail -n 3 $(FLAT_WORK)/timing.log; \
	    echo "flat-timing: FAIL, the timing run stopped" | tee $(FLAT_REPORT); exit 1; fi; \
	  cat $(FLAT_REPORT); exit $$status

flat-timing-bad:
	$(call expect_failure,flat_timing_bad_slack,\
	  $(CHECK_MAKE) flat-timing FLAT_SDC_FUNC=tests/cases/flat_timing_bad_slack/soldotna_ec_func.sdc \
	    FLAT_WORK=$(CHECKS)/flat_timing_bad_slack FLAT_REPORT=$(CHECKS)/flat_timing_bad_slack.txt,\
	  "FAIL setup func ss" "FAIL setup func ff")
	$(call expect_failure,flat_timing_bad_missing,\
	  $(CHECK_MAKE) flat-timing FLAT_BUILD=$(CHECKS)/flat_timing_bad_missing \
	    FLAT_WORK=$(CHECKS)/flat_timing_bad_missing FLAT_REPORT=$(CHECKS)/flat_timing_bad_missing.txt,\
	  "no parasitics of ec_port")

# SLVT share of each level and of the design
VT_SHARE = python3 scripts/vt_share.py

vt-share:
	@mkdir -p $(CHECKS)
	$(VT_SHARE) --partition $(PORT_DEF) --top $(TOP_DEF) --top-stage "$(TOP_STAGE)" --out $(CHECKS)/vt_share.txt

vt-share-bad:
	$(call expect_failure,vt_share_bad_slvt,\
	  $(VT_SHARE) --partition tests/cases/vt_share_bad_slvt/ec_port.def --top tests/cases/vt_share_bad_slvt/soldotna_ec.def \
	    --top-stage case --out $(CHECKS)/vt_share_bad_slvt.txt,\
	  "FAIL ec_port: SLVT" "FAIL design")
	$(call expect_failure,vt_share_bad_parse,\
	  $(VT_SHARE) --partition tests/cases/vt_share_bad_parse/ec_port.def --top tests/cases/vt_share_bad_parse/soldotna_ec.def \
	    --top-stage case --out $(CHECKS)/vt_share_bad_parse.txt,\
	  "FAIL input: .*no threshold flavour")

# via enclosure on two opposite sides, every cut of each level's GDS measured,
# with the cut layers that each level's routing and grid must hold
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)
VIA_ENCLOSURE = $(KLAYOUT_PYTHON) scripts/via_enclosure.py
PORT_GDS ?= $(PORT_LAYOUT)/final.gds
TOP_GDS ?= $(TOP_LAYOUT)/final.gds

via-enclosure:
	@mkdir -p $(CHECKS)
	$(VIA_ENCLOSURE) --gds $(PORT_GDS) --top ec_port --expect V2,V3,V4 --out $(CHECKS)/via_enclosure_ec_port.txt
	$(VIA_ENCLOSURE) --gds $(TOP_GDS) --top soldotna_ec --expect V2,V3,V4,V5,V6,V7,V8 \
	  --out $(CHECKS)/via_enclosure_soldotna_ec.txt

via-enclosure-bad:
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) tests/cases/via_enclosure_bad.py --out $(CHECKS)/via_enclosure_bad.gds
	$(call expect_failure,via_enclosure_bad,\
	  $(VIA_ENCLOSURE) --gds $(CHECKS)/via_enclosure_bad.gds --top bad --expect V4$(comma)V6$(comma)V7 \
	    --out $(CHECKS)/via_enclosure_bad.txt,\
	  "V7.M7.EN.1 .*: 3 cuts. 1 break" "at (1.016. 0.020) um" "V6.M7.EN.2 .*: 2 cuts. 1 break" \
	  "at (3.016. 0.026) um" "V4.M5.EN.2 .*: 1 cuts. 0 break" "FAIL. 2 cuts")
	$(call expect_failure,via_enclosure_bad_empty,\
	  $(VIA_ENCLOSURE) --gds $(CHECKS)/via_enclosure_bad.gds --top good --expect V4$(comma)V8 \
	    --out $(CHECKS)/via_enclosure_bad_empty.txt,\
	  "V8.M8.EN.1 .*: no cuts" "FAIL. no cuts on V8")
	$(call expect_failure,via_enclosure_bad_cell,\
	  $(VIA_ENCLOSURE) --gds $(CHECKS)/via_enclosure_bad.gds --top none --out $(CHECKS)/via_enclosure_bad_cell.txt,\
	  "FAIL. no cell none")
	@$(VIA_ENCLOSURE) --gds $(CHECKS)/via_enclosure_bad.gds --top good --expect V4,V6,V7 \
	  --out $(CHECKS)/via_enclosure_good.txt > /dev/null \
	  || { cat $(CHECKS)/via_enclosure_good.txt; echo "via-enclosure-bad: the cuts that meet the rules failed"; exit 1; }
	@echo "via-enclosure-bad: the cell of cuts that meet the rules passed"

# routed partition outline and utilization, the top's channels
OUTLINE_CHECK = python3 scripts/outline_check.py

outline-check:
	@mkdir -p $(CHECKS)
	$(OUTLINE_CHECK) --partition $(PORT_DEF) --partition-setup flow/ec_port/setup.tcl --top $(TOP_DEF) \
	  --top-stage "$(TOP_STAGE)" --lef $(PORT_LEF) --out $(CHECKS)/outline_check.txt

outline-check-bad:
	$(call expect_failure,outline_check_bad,\
	  $(OUTLINE_CHECK) --partition tests/cases/outline_bad/ec_port.def --partition-setup flow/ec_port/setup.tcl \
	    --top tests/cases/outline_bad/soldotna_ec.def --top-stage case --lef tests/cases/outline_bad/ec_port.lef \
	    --out $(CHECKS)/outline_check_bad.txt,\
	  "FAIL partition outline" "FAIL partition utilization" "FAIL channel u_port1 to u_port2")

# static IR drop of both levels from their sign-off reports
IR_SUM = python3 scripts/ir_sum.py --partition-limits signoff/ec_port.limits.toml --top-limits signoff/soldotna_ec.limits.toml
IR_PARTITION_REPORT ?= $(BUILD)/signoff/ec_port
IR_TOP_REPORT ?= $(BUILD)/signoff/soldotna_ec

ir-sum:
	@mkdir -p $(CHECKS)
	$(IR_SUM) --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT) --out $(CHECKS)/ir_sum.txt

# placed cells of the block: four partitions and the top, from their sign-off
# runs, with the spare cells that each level's final stage reports
BLOCK_CELLS = python3 scripts/block_cells.py --instances 4 --max 135000
PORT_SPARES ?= $(PORT_LAYOUT)/reports/spares.txt
TOP_SPARES ?= $(TOP_LAYOUT)/reports/spares.txt
BLOCK_CELLS_BAD = $(CHECKS)/block_cells_bad

block-cells:
	@mkdir -p $(CHECKS)
	$(BLOCK_CELLS) --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT) \
	  --partition-spares $(PORT_SPARES) --top-spares $(TOP_SPARES) --out $(CHECKS)/block_cells.txt

block-cells-bad:
	@mkdir -p $(BLOCK_CELLS_BAD)
	@echo "spare cells 435" > $(BLOCK_CELLS_BAD)/ec_port_spares.txt
	@echo "spare cells 420" > $(BLOCK_CELLS_BAD)/soldotna_ec_spares.txt
	$(call expect_failure,block_cells_bad_count,\
	  $(BLOCK_CELLS) --partition tests/cases/block_cells_over/ec_port.json --top tests/cases/block_cells_over/soldotna_ec.json \
	    --partition-spares $(BLOCK_CELLS_BAD)/ec_port_spares.txt --top-spares $(BLOCK_CELLS_BAD)/soldotna_ec_spares.txt \
	    --out $(CHECKS)/block_cells_bad_count.txt,\
	  "FAIL block")
	$(call expect_failure,block_cells_bad_missing,\
	  $(BLOCK_CELLS) --partition $(CHECKS)/block_cells_bad_missing --top tests/cases/block_cells_over/soldotna_ec.json \
	    --partition-spares $(BLOCK_CELLS_BAD)/ec_port_spares.txt --top-spares $(BLOCK_CELLS_BAD)/soldotna_ec_spares.txt \
	    --out $(CHECKS)/block_cells_bad_missing.txt,\
	  "FAIL input")
	$(call expect_failure,block_cells_bad_spares,\
	  $(BLOCK_CELLS) --partition tests/cases/block_cells_over/ec_port.json --top tests/cases/block_cells_over/soldotna_ec.json \
	    --partition-spares $(BLOCK_CELLS_BAD)/ec_port_spares.txt --top-spares $(BLOCK_CELLS_BAD)/missing.txt \
	    --out $(CHECKS)/block_cells_bad_spares.txt,\
	  "FAIL input: .*missing.txt")
	$(call expect_failure,block_cells_bad_used,\
	  $(BLOCK_CELLS) --partition tests/cases/block_cells_over/ec_port.json --top tests/cases/block_cells_over/soldotna_ec.json \
	    --partition-spares $(BLOCK_CELLS_BAD)/ec_port_spares.txt --top-spares tests/cases/block_cells_used_over.txt \
	    --out $(CHECKS)/block_cells_bad_used.txt,\
	  "FAIL input: .*spare cells used")

ir-sum-bad:
	$(call expect_failure,ir_sum_bad_drop,\
	  $(IR_SUM) --partition tests/cases/ir_sum_bad_drop/ec_port.json --top tests/cases/ir_sum_bad_drop/soldotna_ec.json \
	    --out $(CHECKS)/ir_sum_bad_drop.txt,\
	  "FAIL VDD: top" "FAIL VDD: sum")
	$(call expect_failure,ir_sum_bad_power,\
	  $(IR_SUM) --partition tests/cases/ir_sum_bad_power/ec_port.json --top tests/cases/ir_sum_bad_power/soldotna_ec.json \
	    --out $(CHECKS)/ir_sum_bad_power.txt,\
	  "FAIL input: .*own power out")
	$(call expect_failure,ir_sum_bad_missing,\
	  $(IR_SUM) --partition $(CHECKS)/ir_sum_bad_missing --top tests/cases/ir_sum_bad_drop/soldotna_ec.json \
	    --out $(CHECKS)/ir_sum_bad_missing.txt,\
	  "FAIL input")

# kit cell models in all three threshold flavours, outside the repository
$(CELL_MODELS): tests/scan_sim/kit_cells.py
	@mkdir -p $(@D)
	python3 tests/scan_sim/kit_cells.py $@

# reset in four states: the RTL top, then the routed partition
RESET_SOURCES = $(PORT_RTL) $(sort $(wildcard rtl/top/*.sv))
RESET_RTL = $(addprefix $(SOURCE_PREFIX),$(RESET_SOURCES)) $(SRAM_MODEL)
RESET_BAD_PATCH = tests/cases/reset_sim_bad/irq_status_reset.patch
RESET_BAD = $(CHECKS)/reset_sim_bad

reset-sim: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset_sim
	@status=0; \
	$(CHECK_SIM) --top reset_top_tb tests/reset_sim/reset_top_tb.sv $(RESET_RTL) $(CELL_MODELS) \
	  > $(CHECKS)/reset_sim/rtl.log 2>&1 || status=1; \
	$(CHECK_SIM) --top reset_port_tb tests/reset_sim/reset_port_tb.sv $(PORT_NETLIST) $(SRAM_MODEL) $(CELL_MODELS) \
	  > $(CHECKS)/reset_sim/ec_port.log 2>&1 || status=1; \
	{ echo "RTL top (soldotna_ec)"; grep -E '^[0-9]+ ps: |^reset: | unknown in |ERROR' $(CHECKS)/reset_sim/rtl.log; \
	  echo; echo "routed partition ($(PORT_NETLIST))"; \
	  grep -E '^[0-9]+ ps: |^reset: | unknown in |ERROR' $(CHECKS)/reset_sim/ec_port.log; \
	  echo; if [ $$status -eq 0 ]; then echo "reset-sim: PASS"; else echo "reset-sim: FAIL"; fi; \
	} | tee $(CHECKS)/reset_sim.txt; exit $$status

# a copy of the RTL with the reset of the interrupt status taken out
reset-sim-bad: $(CELL_MODELS)
	@rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)
	@cp -r rtl $(RESET_BAD)/rtl && patch -s -p1 -d $(RESET_BAD) < $(RESET_BAD_PATCH)
	$(call expect_failure,reset_sim_bad,\
	  $(CHECK_SIM) --top reset_top_tb tests/reset_sim/reset_top_tb.sv $(addprefix $(RESET_BAD)/,$(RESET_SOURCES) $(SRAM_MODEL)) $(CELL_MODELS),\
	  "irq\[0\] unknown in")

# scan shift through every chain: the routed partition, then the top with it
SCAN_BAD_FAULT = tests/cases/scan_sim_bad/rewire.txt
SCAN_TB = tests/scan_sim/scan_chain_check.sv

scan-sim: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_sim/ec_port $(CHECKS)/scan_sim/soldotna_ec
	@status=0; \
	python3 tests/scan_sim/chains.py --partition-def $(PORT_DEF) --partition-log $(PORT_SCAN_LOG) \
	  --out $(CHECKS)/scan_sim/ec_port/scan_chains.svh > $(CHECKS)/scan_sim/ec_port/chains.txt 2>&1 \
	&& $(CHECK_SIM) --top scan_port_tb -I $(CHECKS)/scan_sim/ec_port $(SCAN_TB) tests/scan_sim/scan_port_tb.sv \
	  $(PORT_NETLIST) $(SRAM_MODEL) $(CELL_MODELS) > $(CHECKS)/scan_sim/ec_port/sim.log 2>&1 || status=1; \
	python3 tests/scan_sim/chains.py --partition-def $(PORT_DEF) --partition-log $(PORT_SCAN_LOG) \
	  --top-def $(TOP_DEF) --top-log $(TOP_SCAN_LOG) --lef $(PORT_LEF) \
	  --out $(CHECKS)/scan_sim/soldotna_ec/scan_chains.svh > $(CHECKS)/scan_sim/soldotna_ec/chains.txt 2>&1 \
	&& $(CHECK_SIM) --top scan_top_tb -I $(CHECKS)/scan_sim/soldotna_ec $(SCAN_TB) tests/scan_sim/scan_top_tb.sv \
	  $(TOP_NETLIST) $(PORT_NETLIST) $(SRAM_MODEL) $(CELL_MODELS) > $(CHECKS)/scan_sim/soldotna_ec/sim.log 2>&1 || status=1; \
	{ for level in ec_port soldotna_ec; do \
	    if [ $$level = ec_port ]; then echo "partition: $(PORT_NETLIST)"; \
	    else echo; echo "top: $(TOP_NETLIST) ($(TOP_STAGE) stage) with $(PORT_NETLIST)"; fi; \
	    grep -E '^(ERROR|chain)' $(CHECKS)/scan_sim/$$level/chains.txt; \
	    grep -E '^chain |^scan shift|ERROR' $(CHECKS)/scan_sim/$$level/sim.log 2>/dev/null; \
	  done; \
	  echo; if [ $$status -eq 0 ]; then echo "scan-sim: PASS"; else echo "scan-sim: FAIL"; fi; \
	} | tee $(CHECKS)/scan_sim.txt; exit $$status

scan-sim-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_sim_bad
	@python3 tests/scan_sim/chains.py --partition-def $(PORT_DEF) --partition-log $(PORT_SCAN_LOG) \
	  --rewire $(PORT_NETLIST) $(CHECKS)/scan_sim_bad/ec_port.v $$(cat $(SCAN_BAD_FAULT)) \
	  --out $(CHECKS)/scan_sim_bad/scan_chains.svh
	$(call expect_failure,scan_sim_bad,\
	  $(CHECK_SIM) --top scan_port_tb -I $(CHECKS)/scan_sim_bad $(SCAN_TB) tests/scan_sim/scan_port_tb.sv \
	    $(CHECKS)/scan_sim_bad/ec_port.v $(SRAM_MODEL) $(CELL_MODELS),\
	  "chain 1: .* FAIL")

# Partition simulations that give every reference and tone its position
# along the streams and judge each decision, pairing and drop against it.
PORT_PROBE = python3 scripts/port_probe.py --cases tests/port_probe/cases.txt --files tests/port_probe/files.f \
  --top probe_tb --jobs 4 --out $(BUILD)/port_probe
port-probe:
	$(PORT_PROBE) --sim "$(UNIT_SIM)"

# The probe must fail on a log that keeps the update references the engine
# dropped, so that a later gain of the subband takes a dropped request's entry.
PORT_PROBE_BAD = $(BUILD)/port_probe_bad
port-probe-bad:
	@rm -rf $(PORT_PROBE_BAD) && mkdir -p $(PORT_PROBE_BAD)/src/rtl/port
	@cp rtl/port/ec_coef_update.sv $(PORT_PROBE_BAD)/src/rtl/port/
	@patch -s -p1 -d $(PORT_PROBE_BAD)/src < tests/port_probe/dropped_request_logged.patch
	@sed 's#^rtl/port/ec_coef_update.sv#$(PORT_PROBE_BAD)/src/rtl/port/ec_coef_update.sv#' tests/port_probe/files.f > $(PORT_PROBE_BAD)/files.f
	@grep drop16 tests/port_probe/cases.txt > $(PORT_PROBE_BAD)/cases.txt
	@python3 scripts/port_probe.py --cases $(PORT_PROBE_BAD)/cases.txt --files $(PORT_PROBE_BAD)/files.f --top probe_tb \
	  --jobs 4 --out $(PORT_PROBE_BAD)/logs --sim "$(UNIT_SIM)" > $(PORT_PROBE_BAD)/probe.log 2>&1; status=$$?; \
	  cat $(PORT_PROBE_BAD)/probe.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL drop16 .*errors' $(PORT_PROBE_BAD)/probe.log; then \
	    echo "port-probe-bad: the dropped request's entry was caught"; else echo "port-probe-bad: not caught (status $$status)"; exit 1; fi

# Partition mutant 16 of the sign-off's draw (the age's increment with bit 0
# inverted) survives the bench; the probe must catch it.
PORT_PROBE_AGE = $(BUILD)/port_probe_age
port-probe-age-mutant:
	@rm -rf $(PORT_PROBE_AGE) && mkdir -p $(PORT_PROBE_AGE)/src/rtl/port
	@cp rtl/port/ec_coef_queue.sv $(PORT_PROBE_AGE)/src/rtl/port/
	@patch -s -p1 -d $(PORT_PROBE_AGE)/src < tests/port_probe/age_increment_bit0.patch
	@sed 's#^rtl/port/ec_coef_queue.sv#$(PORT_PROBE_AGE)/src/rtl/port/ec_coef_queue.sv#' tests/port_probe/files.f > $(PORT_PROBE_AGE)/files.f
	@python3 scripts/port_probe.py --cases tests/port_probe/cases.txt --files $(PORT_PROBE_AGE)/files.f --top probe_tb \
	  --jobs 4 --out $(PORT_PROBE_AGE)/logs --sim "$(UNIT_SIM)" > $(PORT_PROBE_AGE)/probe.log 2>&1; status=$$?; \
	  tail -n 1 $(PORT_PROBE_AGE)/probe.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL drain ' $(PORT_PROBE_AGE)/probe.log; then \
	    echo "port-probe-age-mutant: the mutant was caught"; else echo "port-probe-age-mutant: not caught (status $$status)"; exit 1; fi
.PHONY: port-probe-age-mutant

# Survey of withdrawn tone sources at the partition's pins, some resuming at
# another lead. A tone cancelled with another symbol's reference, or dropped
# at the source, fails it; other failing runs are listed misses of the
# testbench record
withdraw-sweep:
	tests/port_stat/withdraw_sweep.sh $(BUILD)/withdraw_sweep
.PHONY: withdraw-sweep
