BUILD ?= build
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

ifndef ROUTER
$(error ROUTER, the router's command, comes from tools/tools.mk)
endif

# the router's own commands, which the stages and checks source
ifndef ROUTER_HOOKS
$(error ROUTER_HOOKS, the router's hook file, comes from tools/tools.mk)
endif
export ROUTER_HOOKS

# level inputs
ec_port_NETLIST ?= $(BUILD)/ec_port/synth/ec_port.v
ec_port_SDC_FUNC ?= constraints/ec_port_func.sdc
ec_port_SDC_SHIFT ?= constraints/ec_port_shift.sdc
soldotna_ec_NETLIST ?= $(BUILD)/soldotna_ec/synth/soldotna_ec.v
soldotna_ec_SDC_FUNC ?= constraints/soldotna_ec_func.sdc
soldotna_ec_SDC_SHIFT ?= constraints/soldotna_ec_shift.sdc

# The top is placed with the partition's abstract and slow timing view.
VIEW_STAGE ?= final
PARTITION_VIEWS := $(BUILD)/ec_port/views/ec_port.lef $(BUILD)/ec_port/views/ec_port_slow.lib

# stage inputs, besides the level's setup and the shared procedures
ec_port_floorplan_INPUTS = $(ec_port_NETLIST) $(ec_port_SDC_FUNC) flow/ec_port/floorplan.tcl flow/ec_port/pdn.tcl
ec_port_place_INPUTS = $(BUILD)/ec_port/floorplan.odb $(ec_port_SDC_FUNC) flow/ec_port/place.tcl
ec_port_cts_INPUTS = $(BUILD)/ec_port/place.odb $(ec_port_SDC_FUNC) flow/ec_port/cts.tcl
ec_port_route_INPUTS = $(BUILD)/ec_port/cts.odb $(ec_port_SDC_FUNC) flow/ec_port/route.tcl
ec_port_eco_INPUTS = $(BUILD)/ec_port/route.odb $(ec_port_SDC_FUNC) $(ec_port_SDC_SHIFT) flow/ec_port/eco.tcl
ec_port_final_INPUTS = $(BUILD)/ec_port/eco.odb flow/ec_port/final.tcl flow/lib/merge_gds.py
soldotna_ec_floorplan_INPUTS = $(soldotna_ec_NETLIST) $(soldotna_ec_SDC_FUNC) $(PARTITION_VIEWS) \
  flow/soldotna_ec/floorplan.tcl flow/soldotna_ec/pdn.tcl
soldotna_ec_place_INPUTS = $(BUILD)/soldotna_ec/floorplan.odb $(soldotna_ec_SDC_FUNC) $(PARTITION_VIEWS) \
  flow/soldotna_ec/place.tcl

# A stage runs again only when the content of its inputs changes.
define stage
$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/$(2).sha,$$($(1)_$(2)_INPUTS) flow/$(1)/setup.tcl $(FLOW_LIB) $(ROUTER_HOOKS),threads $(ROUTER_THREADS)))
$(BUILD)/$(1)/stamps/$(2).sha: $$($(1)_$(2)_INPUTS)

$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/$(2).v &: $(BUILD)/$(1)/stamps/$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs
	@rm -f $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/$(2).v
	@echo "$(1): $(2)"
	@FLOW_BUILD=$(BUILD)/$(1) FLOW_NETLIST=$$($(1)_NETLIST) FLOW_SDC_FUNC=$$($(1)_SDC_FUNC) FLOW_SDC_SHIFT=$$($(1)_SDC_SHIFT) \
	  FLOW_THREADS=$(ROUTER_THREADS) FLOW_VIEWS="$(PARTITION_VIEWS)" \
	  $(ROUTER) $(ROUTER_FLAGS) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
	@grep -E '^(outline|$(2):|worst slack|tns|scan:|clock:|timing:|reset:|gds:)' $(BUILD)/$(1)/logs/$(2).log || true

$(2)-$(1): $(BUILD)/$(1)/$(2).odb
.PHONY: $(2)-$(1)
endef

$(foreach level,ec_port soldotna_ec,$(foreach step,floorplan place,$(eval $(call stage,$(level),$(step)))))

# partition: clock trees, routing, repair on the extracted routes, fill and GDS
$(foreach step,cts route eco final,$(eval $(call stage,ec_port,$(step))))
$(BUILD)/ec_port/final.gds: $(BUILD)/ec_port/final.odb ;

# top: trunk and trees, routing, repair on the extracted routes, fill and the
# GDS with the partitions merged in; timing on every corner's partition view
TOP_VIEWS = $(PARTITION_VIEWS) $(BUILD)/ec_port/views/ec_port_fast.lib
CLOCK_REPORT = $(BUILD)/clock_report
soldotna_ec_cts_INPUTS = $(BUILD)/soldotna_ec/place.odb $(soldotna_ec_SDC_FUNC) $(soldotna_ec_SDC_SHIFT) \
  $(TOP_VIEWS) $(CLOCK_REPORT)/ec_port_sinks.txt flow/soldotna_ec/cts.tcl
soldotna_ec_route_INPUTS = $(BUILD)/soldotna_ec/cts.odb $(soldotna_ec_SDC_FUNC) $(soldotna_ec_SDC_SHIFT) \
  $(TOP_VIEWS) flow/soldotna_ec/route.tcl
soldotna_ec_eco_INPUTS = $(BUILD)/soldotna_ec/route.odb $(soldotna_ec_SDC_FUNC) $(soldotna_ec_SDC_SHIFT) \
  $(TOP_VIEWS) flow/soldotna_ec/eco.tcl
soldotna_ec_final_INPUTS = $(BUILD)/soldotna_ec/eco.odb $(TOP_VIEWS) $(BUILD)/ec_port/final.gds \
  flow/soldotna_ec/final.tcl flow/soldotna_ec/merge_gds.py
$(foreach step,cts route eco final,$(eval $(call stage,soldotna_ec,$(step))))
$(BUILD)/soldotna_ec/final.gds: $(BUILD)/soldotna_ec/final.odb ;

# The routed layouts that the clock report, the hand-off, the checks and the
# pictures read.
PORT_LAYOUT ?= $(BUILD)/ec_port
TOP_LAYOUT ?= $(BUILD)/soldotna_ec

# clock report: the partition's pin-to-sink latencies from its routed
# database, then every sink of the block from the routed top
CLOCK_REPORT_RUN = $(ROUTER) $(ROUTER_FLAGS) scripts/clock_report.tcl
TOP_CLOCK_REPORT = CLOCK_REPORT_LEVEL=top CLOCK_REPORT_DB=$(BUILD)/soldotna_ec/final.odb \
  CLOCK_REPORT_SDC=$(soldotna_ec_SDC_FUNC) CLOCK_REPORT_VIEWS="$(PARTITION_VIEWS)"

$(CLOCK_REPORT)/ec_port_sinks.txt: $(BUILD)/ec_port/final.odb $(ec_port_SDC_FUNC) scripts/clock_report.tcl flow/lib/kit.tcl \
  $(ROUTER_HOOKS)
	@mkdir -p $(@D)
	CLOCK_REPORT_LEVEL=partition CLOCK_REPORT_DB=$< CLOCK_REPORT_SDC=$(ec_port_SDC_FUNC) CLOCK_REPORT_OUT=$@.new \
	  $(CLOCK_REPORT_RUN) > $(CLOCK_REPORT)/ec_port.log 2>&1 || { tail -n 20 $(CLOCK_REPORT)/ec_port.log; exit 1; }
	mv $@.new $@

# The report is judged at SS in functional mode, and FF and scan shift are
# for information. It reads the routed databases as they stand and stops on
# a missing one, so that it never rebuilds a signed-off layout.
CLOCK_REPORT_CASES = ss_func ff_func ss_shift
CLOCK_REPORT_INPUTS = $(PORT_LAYOUT)/final.odb $(TOP_LAYOUT)/final.odb $(PORT_LAYOUT)/views/ec_port.lef $(PORT_LAYOUT)/views/ec_port_slow.lib $(PORT_LAYOUT)/views/ec_port_fast.lib \
  $(ec_port_SDC_FUNC) $(ec_port_SDC_SHIFT) $(soldotna_ec_SDC_FUNC) $(soldotna_ec_SDC_SHIFT)

clock-report:
	@mkdir -p $(CLOCK_REPORT)
	@rm -f $(CLOCK_REPORT)/clock_report.txt
	@for input in $(CLOCK_REPORT_INPUTS); do \
	  test -f $$input || { echo "FAIL clock report: missing input $$input"; exit 1; }; \
	done
	@status=0; \
	for case in $(CLOCK_REPORT_CASES); do \
	  corner=$${case%_*}; mode=$${case#*_}; \
	  if [ $$mode = func ]; then port_sdc=$(ec_port_SDC_FUNC); top_sdc=$(soldotna_ec_SDC_FUNC); \
	  else port_sdc=$(ec_port_SDC_SHIFT); top_sdc=$(soldotna_ec_SDC_SHIFT); fi; \
	  if [ $$corner = ff ]; then view=fast; else view=slow; fi; \
	  CLOCK_REPORT_LEVEL=partition CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DB=$(PORT_LAYOUT)/final.odb \
	    CLOCK_REPORT_SDC=$$port_sdc CLOCK_REPORT_OUT=$(CLOCK_REPORT)/ec_port_$$case.txt \
	    $(CLOCK_REPORT_RUN) > $(CLOCK_REPORT)/ec_port_$$case.log 2>&1 \
	    || { tail -n 5 $(CLOCK_REPORT)/ec_port_$$case.log; echo "FAIL clock report: partition latencies, $$case"; exit 1; }; \
	  CLOCK_REPORT_LEVEL=top CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_MODE=$$mode \
	    CLOCK_REPORT_JUDGED=$$([ $$case = ss_func ] && echo 1 || echo 0) \
	    CLOCK_REPORT_DB=$(TOP_LAYOUT)/final.odb CLOCK_REPORT_SDC=$$top_sdc \
	    CLOCK_REPORT_VIEWS="$(PORT_LAYOUT)/views/ec_port.lef $(PORT_LAYOUT)/views/ec_port_$$view.lib" \
	    CLOCK_REPORT_SINKS=$(CLOCK_REPORT)/ec_port_$$case.txt CLOCK_REPORT_OUT=$(CLOCK_REPORT)/soldotna_ec_$$case.txt \
	    $(CLOCK_REPORT_RUN) > $(CLOCK_REPORT)/soldotna_ec_$$case.log 2>&1 || status=1; \
	  test -s $(CLOCK_REPORT)/soldotna_ec_$$case.txt \
	    || { tail -n 5 $(CLOCK_REPORT)/soldotna_ec_$$case.log; echo "FAIL clock report: no report at $$case"; exit 1; }; \
	done; \
	CLOCK_REPORT_LEVEL=assemble CLOCK_REPORT_OUT=$(CLOCK_REPORT)/clock_report.txt \
	  CLOCK_REPORT_PARTS="$(foreach case,$(CLOCK_REPORT_CASES),$(CLOCK_REPORT)/soldotna_ec_$(case).txt)" \
	  $(CLOCK_REPORT_RUN) > $(CLOCK_REPORT)/assemble.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |^clock report: ' $(CLOCK_REPORT)/assemble.log || tail -n 5 $(CLOCK_REPORT)/assemble.log; \
	exit $$status

# The report must refuse a partition file with a garbled line, a missing
# section and no end.
BAD_CLOCK_SINKS = tests/cases/bad_clock_sinks.txt
clock-report-bad:
	@mkdir -p $(CLOCK_REPORT)
	@$(TOP_CLOCK_REPORT) CLOCK_REPORT_SINKS=$(BAD_CLOCK_SINKS) CLOCK_REPORT_OUT=$(CLOCK_REPORT)/bad.txt \
	  $(CLOCK_REPORT_RUN) > $(CLOCK_REPORT)/bad.log 2>&1; status=$$?; grep '^FAIL' $(CLOCK_REPORT)/bad.log; \
	  test $$status -ne 0 || { echo "expected the clock report to fail"; exit 1; }; \
	  for fault in 'line 5 not parsed' 'section rx_clk missing' 'no end line'; do \
	    grep -q "^FAIL .*$$fault" $(CLOCK_REPORT)/bad.log || { echo "no failure on $$fault"; exit 1; }; \
	  done; echo "clock-report-bad: every fault was found"

.PHONY: clock-report clock-report-bad

# partition views, one session for each corner
ec_port_views_INPUTS = $(BUILD)/ec_port/$(VIEW_STAGE).odb $(ec_port_SDC_FUNC) flow/ec_port/views.tcl

$(eval $(call content_stamp,$(BUILD)/ec_port/stamps/views.sha,$(ec_port_views_INPUTS) flow/ec_port/setup.tcl $(FLOW_LIB) $(ROUTER_HOOKS),stage $(VIEW_STAGE)))
$(BUILD)/ec_port/stamps/views.sha: $(ec_port_views_INPUTS)

$(PARTITION_VIEWS) $(BUILD)/ec_port/views/ec_port_typical.lib $(BUILD)/ec_port/views/ec_port_fast.lib &: \
  $(BUILD)/ec_port/stamps/views.sha
	@mkdir -p $(BUILD)/ec_port/logs $(BUILD)/ec_port/views
	@for corner in slow typical fast; do \
	  echo "ec_port: $$corner view of $(VIEW_STAGE)"; \
	  FLOW_BUILD=$(BUILD)/ec_port FLOW_SDC_FUNC=$(ec_port_SDC_FUNC) FLOW_NETLIST= FLOW_THREADS=$(ROUTER_THREADS) \
	    FLOW_STAGE=$(VIEW_STAGE) FLOW_CORNER=$$corner \
	    $(ROUTER) $(ROUTER_FLAGS) flow/ec_port/views.tcl > $(BUILD)/ec_port/logs/views_$$corner.log 2>&1 \
	    || { tail -n 40 $(BUILD)/ec_port/logs/views_$$corner.log; exit 1; }; \
	done

views-ec_port: $(PARTITION_VIEWS) $(BUILD)/ec_port/views/ec_port_typical.lib $(BUILD)/ec_port/views/ec_port_fast.lib
.PHONY: views-ec_port

# floorplan and scan targets
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py

check-floorplan-ec_port: $(BUILD)/ec_port/floorplan.odb $(BUILD)/ec_port/place.odb
	$(CHECK_FLOORPLAN) --level ec_port --setup flow/ec_port/setup.tcl \
	  --floorplan $(BUILD)/ec_port/floorplan.def --placed $(BUILD)/ec_port/place.def

check-floorplan-soldotna_ec: $(BUILD)/soldotna_ec/floorplan.odb $(BUILD)/soldotna_ec/place.odb
	$(CHECK_FLOORPLAN) --level soldotna_ec --setup flow/soldotna_ec/setup.tcl --lef $(BUILD)/ec_port/views/ec_port.lef \
	  --floorplan $(BUILD)/soldotna_ec/floorplan.def --placed $(BUILD)/soldotna_ec/place.def

# Release 1.3.1: release 1.3's placed levels, and at the top the spare flops
# that the change list joins in the routed layout.
check-floorplan-1.3.1: $(METAL_ECO)/soldotna_ec/final.def
	$(CHECK_FLOORPLAN) --level ec_port --setup flow/ec_port/setup.tcl \
	  --floorplan $(METAL_ECO_BASE)/ec_port/floorplan.def --placed $(METAL_ECO_BASE)/ec_port/place.def
	$(CHECK_FLOORPLAN) --level soldotna_ec --setup flow/soldotna_ec/setup.tcl --lef $(METAL_ECO_PARTITION)/views/ec_port.lef \
	  --floorplan $(METAL_ECO_BASE)/soldotna_ec/floorplan.def --placed $(METAL_ECO_BASE)/soldotna_ec/place.def \
	  --routed $(METAL_ECO)/soldotna_ec/final.def --changes $(soldotna_ec_CHANGES)

# The check must refuse a joined spare flop that the change list does not name.
check-floorplan-joined-bad: $(METAL_ECO)/soldotna_ec/final.def
	@$(CHECK_FLOORPLAN) --level soldotna_ec --setup flow/soldotna_ec/setup.tcl --lef $(METAL_ECO_PARTITION)/views/ec_port.lef \
	  --floorplan $(METAL_ECO_BASE)/soldotna_ec/floorplan.def --placed $(METAL_ECO_BASE)/soldotna_ec/place.def \
	  --routed $(METAL_ECO)/soldotna_ec/final.def --changes tests/cases/spare_flops_unnamed.changes \
	  > $(BUILD)/check_floorplan_joined_bad.log; status=$$?; grep '^FAIL' $(BUILD)/check_floorplan_joined_bad.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL joined spare flops .*not named in the list' $(BUILD)/check_floorplan_joined_bad.log; then \
	    echo "check-floorplan-joined-bad: the unnamed flop was found"; else echo "check-floorplan-joined-bad: status $$status"; exit 1; fi

# The check must fail on this partition, each fault for its own reason.
BAD_FLOORPLAN = tests/cases/bad_floorplan
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@$(CHECK_FLOORPLAN) --level ec_port --setup $(BAD_FLOORPLAN)/setup.tcl \
	  --floorplan $(BAD_FLOORPLAN)/ec_port.def --placed $(BAD_FLOORPLAN)/ec_port.def > $(BUILD)/check_floorplan_bad.log; \
	  status=$$?; cat $(BUILD)/check_floorplan_bad.log; \
	  test $$status -eq 1 || { echo "expected the check to fail with 1, got $$status"; exit 1; }; \
	  for item in outline utilization 'coefficient banks' 'macro keep-outs' 'pin sides' 'routing layers' 'pin layers' \
	    'chain 0' 'chain 3' 'registers on chains' 'spare flops' 'synchronizer stages' 'scan enable tree'; do \
	    grep -q "^FAIL $$item " $(BUILD)/check_floorplan_bad.log || { echo "no failure on $$item"; exit 1; }; \
	  done; echo "check-floorplan-bad: every fault was found"

.PHONY: check-floorplan-ec_port check-floorplan-soldotna_ec check-floorplan-bad check-floorplan-1.3.1 check-floorplan-joined-bad

# pictures for the README
$(BUILD)/pictures/%.png: $(BUILD)/%/place.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/$*/place.def PICTURE_LEF="$(if $(filter soldotna_ec,$*),$(BUILD)/ec_port/views/ec_port.lef)" \
	  PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(BUILD)/pictures/$*.log 2>&1

# the routed partition
$(BUILD)/pictures/ec_port_routed.png: $(PORT_LAYOUT)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(PORT_LAYOUT)/final.def PICTURE_LEF= PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(BUILD)/pictures/ec_port_routed.log 2>&1

# the routed top with its partitions
$(BUILD)/pictures/soldotna_ec_routed.png: $(TOP_LAYOUT)/final.odb $(PORT_LAYOUT)/views/ec_port.lef $(PORT_LAYOUT)/views/ec_port_slow.lib scripts/layout_picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(TOP_LAYOUT)/final.def PICTURE_LEF=$(PORT_LAYOUT)/views/ec_port.lef PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(BUILD)/pictures/soldotna_ec_routed.log 2>&1

layout-pictures: $(BUILD)/pictures/ec_port.png $(BUILD)/pictures/soldotna_ec.png $(BUILD)/pictures/ec_port_routed.png \
  $(BUILD)/pictures/soldotna_ec_routed.png
.PHONY: layout-pictures


# the README's picture of the routed top, committed with this rule as its generator
doc/soldotna_ec.png: $(TOP_LAYOUT)/final.odb $(PORT_LAYOUT)/views/ec_port.lef $(PORT_LAYOUT)/views/ec_port_slow.lib scripts/layout_picture.tcl
	@mkdir -p $(BUILD)/pictures
	PICTURE_DEF=$(TOP_LAYOUT)/final.def PICTURE_LEF=$(PORT_LAYOUT)/views/ec_port.lef PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/layout_picture.tcl \
	  > $(BUILD)/pictures/readme.log 2>&1

# the top's M6 to M8 where its east-edge VDD strap meets the first M8 strap,
# committed with this rule as its generator; the picture of release 1.8 beside
# it comes from the same rule run on that release's GDS (EDGE_GDS=...)
EDGE_GDS ?= $(TOP_LAYOUT)/final.gds
doc/via_enclosure_east_edge.png: $(EDGE_GDS) scripts/gds_window.py
	$(or $(PYTHON_EXE),python3) scripts/gds_window.py --gds $(EDGE_GDS) --at 360.48,5.38 --size 0.3 --out $@

# the routed partition's picture, committed with this rule as its generator
doc/ec_port.png: $(PORT_LAYOUT)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(BUILD)/pictures
	PICTURE_DEF=$(PORT_LAYOUT)/final.def PICTURE_LEF= PICTURE_PNG=$@ PICTURE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(BUILD)/pictures/partition.log 2>&1

# Metal-only ECO on a level's routed release. The level's change list
# rewires spare and tie cells, and only the nets it touches are routed again.
# It copies the release's database as it stands, with its sha256, and never
# builds one, so that the change lands on the layout that was signed off.
# METAL_ECO_BASE holds the release's level folders, and the top takes the
# release partition unless METAL_ECO_PARTITION names the ECO'd one.
METAL_ECO ?= $(BUILD)/metal-eco
METAL_ECO_BASE ?= $(BUILD)
METAL_ECO_PARTITION ?= $(METAL_ECO_BASE)/ec_port
METAL_ECO_CORNERS = slow typical fast
ec_port_CHANGES ?= eco/metal/trial-1.3/ec_port.changes
soldotna_ec_CHANGES ?= eco/metal/soldotna_ec.changes
ec_port_metal_eco_VIEWS =
soldotna_ec_metal_eco_VIEWS = $(METAL_ECO_PARTITION)/views/ec_port.lef $(METAL_ECO_PARTITION)/views/ec_port_slow.lib
ec_port_metal_eco_INPUTS = $(METAL_ECO_BASE)/ec_port/final.odb $(ec_port_CHANGES) $(ec_port_SDC_FUNC) $(ec_port_SDC_SHIFT) \
  flow/ec_port/setup.tcl flow/ec_port/views.tcl flow/lib/merge_gds.py
soldotna_ec_metal_eco_INPUTS = $(METAL_ECO_BASE)/soldotna_ec/final.odb $(METAL_ECO_CHECKED) $(soldotna_ec_CHANGES) \
  $(soldotna_ec_SDC_FUNC) $(soldotna_ec_SDC_SHIFT) $(soldotna_ec_metal_eco_VIEWS) \
  $(METAL_ECO_PARTITION)/views/ec_port_fast.lib $(METAL_ECO_PARTITION)/final.gds \
  flow/soldotna_ec/setup.tcl flow/soldotna_ec/merge_gds.py

# The partition's views are written from the ECO'd database, one session a corner.
define metal_eco
$$(eval $$(call content_stamp,$(METAL_ECO)/$(1)/stamps/metal_eco.sha,$$($(1)_metal_eco_INPUTS) flow/eco/metal_eco.tcl $(FLOW_LIB) $(ROUTER_HOOKS),threads $(ROUTER_THREADS)))
$(METAL_ECO)/$(1)/stamps/metal_eco.sha: $$($(1)_metal_eco_INPUTS)

$(METAL_ECO)/$(1)/final.odb $(METAL_ECO)/$(1)/final.def $(METAL_ECO)/$(1)/final.v $(METAL_ECO)/$(1)/final.gds &: \
  $(METAL_ECO)/$(1)/stamps/metal_eco.sha
	@mkdir -p $(METAL_ECO)/$(1)/logs
	@rm -f $(METAL_ECO)/$(1)/final.* $(METAL_ECO)/$(1)/start.*
	@echo "$(1): metal ECO of $(METAL_ECO_BASE)/$(1)/final.odb"
	@cp $(METAL_ECO_BASE)/$(1)/final.odb $(METAL_ECO)/$(1)/start.odb
	@cp $(METAL_ECO_BASE)/$(1)/final.def $(METAL_ECO)/$(1)/start.def
	@cd $(METAL_ECO)/$(1) && sha256sum start.odb start.def | tee start.sha256
	@started=$$$$(date +%s); \
	FLOW_LEVEL=$(1) FLOW_BUILD=$(METAL_ECO)/$(1) FLOW_START=$(METAL_ECO)/$(1)/start.odb FLOW_CHANGES=$$($(1)_CHANGES) \
	  FLOW_NETLIST= FLOW_SDC_FUNC=$$($(1)_SDC_FUNC) FLOW_SDC_SHIFT=$$($(1)_SDC_SHIFT) \
	  FLOW_THREADS=$(ROUTER_THREADS) FLOW_VIEWS="$$($(1)_metal_eco_VIEWS)" \
	  $(ROUTER) $(ROUTER_FLAGS) flow/eco/metal_eco.tcl > $(METAL_ECO)/$(1)/logs/metal_eco.log 2>&1 \
	  || { tail -n 40 $(METAL_ECO)/$(1)/logs/metal_eco.log; echo "$(1): metal ECO failed, see $(METAL_ECO)/$(1)/logs/metal_eco.log"; exit 1; }; \
	grep -E '^(metal eco:|timing:|gds:)' $(METAL_ECO)/$(1)/logs/metal_eco.log; \
	if [ $(1) = ec_port ]; then \
	  for corner in $(METAL_ECO_CORNERS); do \
	    echo "$(1): $$$$corner view of the metal ECO"; \
	    FLOW_BUILD=$(METAL_ECO)/$(1) FLOW_SDC_FUNC=$$($(1)_SDC_FUNC) FLOW_NETLIST= FLOW_THREADS=$(ROUTER_THREADS) \
	      FLOW_STAGE=final FLOW_CORNER=$$$$corner \
	      $(ROUTER) $(ROUTER_FLAGS) flow/ec_port/views.tcl > $(METAL_ECO)/$(1)/logs/views_$$$$corner.log 2>&1 \
	      || { tail -n 40 $(METAL_ECO)/$(1)/logs/views_$$$$corner.log; rm -f $(METAL_ECO)/$(1)/final.*; exit 1; }; \
	  done; \
	fi; \
	echo "$(1): metal ECO stage $$$$(( $$$$(date +%s) - started )) s"

metal-eco-$(1): $(METAL_ECO)/$(1)/final.odb
.PHONY: metal-eco-$(1)
endef

$(foreach level,ec_port soldotna_ec,$(eval $(call metal_eco,$(level))))

# A change list that the stage takes but that is wrong, for the equivalence
# proof to refuse: READY from a fall of CORE_READY.
METAL_ECO_WRONG = $(METAL_ECO)-wrong
$(METAL_ECO_WRONG)/soldotna_ec/final.v: $(METAL_ECO_BASE)/soldotna_ec/final.odb $(METAL_ECO_CHECKED) \
  eco/metal/bad/soldotna_ec_ready_on_fall.changes flow/eco/metal_eco.tcl
	@rm -rf $(METAL_ECO_WRONG) && mkdir -p $(METAL_ECO_WRONG)/soldotna_ec
	@FLOW_LEVEL=soldotna_ec FLOW_BUILD=$(METAL_ECO_WRONG)/soldotna_ec FLOW_START=$(METAL_ECO_BASE)/soldotna_ec/final.odb \
	  FLOW_CHANGES=eco/metal/bad/soldotna_ec_ready_on_fall.changes FLOW_NETLIST= FLOW_SDC_FUNC=$(soldotna_ec_SDC_FUNC) \
	  FLOW_SDC_SHIFT=$(soldotna_ec_SDC_SHIFT) FLOW_THREADS=$(ROUTER_THREADS) FLOW_VIEWS="$(soldotna_ec_metal_eco_VIEWS)" \
	  $(ROUTER) $(ROUTER_FLAGS) flow/eco/metal_eco.tcl > $(METAL_ECO_WRONG)/soldotna_ec/metal_eco.log 2>&1 \
	  || { tail -n 20 $(METAL_ECO_WRONG)/soldotna_ec/metal_eco.log; exit 1; }

# Which routed points of the touched nets lie in the windows that the top's
# sign-off DRC run checked; it must refuse a report whose list of touched
# nets is short.
DRC_WINDOWS = $(or $(PYTHON_EXE),python3) scripts/drc_windows.py --drc $(BUILD)/signoff/soldotna_ec/drc \
  --def $(METAL_ECO)/soldotna_ec/final.def
drc-windows:
	@mkdir -p $(BUILD)/checks
	$(DRC_WINDOWS) --report $(METAL_ECO)/soldotna_ec/reports/metal_eco.rpt --out $(BUILD)/checks/drc_windows.txt
drc-windows-bad:
	@mkdir -p $(BUILD)/checks
	@$(DRC_WINDOWS) --report tests/cases/drc_windows_bad_report.rpt --out $(BUILD)/checks/drc_windows_bad.txt \
	  > $(BUILD)/checks/drc_windows_bad.log 2>&1; status=$$?; cat $(BUILD)/checks/drc_windows_bad.log; \
	  if [ $$status -ne 0 ] && grep -q 'FAIL, .*2 touched nets listed, 3 counted' $(BUILD)/checks/drc_windows_bad.log; then \
	    echo "drc-windows-bad: the short list was refused"; else echo "drc-windows-bad: status $$status"; exit 1; fi
.PHONY: drc-windows drc-windows-bad

# The stage refuses a change list that clocks a spare flop with its scan
# enable off the low tie, since the flop would then never take D.
metal-eco-bad:
	@test -f $(METAL_ECO_BASE)/ec_port/final.odb || { echo "metal-eco-bad: no $(METAL_ECO_BASE)/ec_port/final.odb"; exit 1; }
	@rm -rf $(METAL_ECO)-bad && mkdir -p $(METAL_ECO)-bad
	@FLOW_LEVEL=ec_port FLOW_BUILD=$(METAL_ECO)-bad FLOW_START=$(METAL_ECO_BASE)/ec_port/final.odb \
	  FLOW_CHANGES=eco/metal/bad/ec_port_scan_enable.changes FLOW_NETLIST= FLOW_SDC_FUNC=$(ec_port_SDC_FUNC) \
	  FLOW_SDC_SHIFT=$(ec_port_SDC_SHIFT) FLOW_THREADS=$(ROUTER_THREADS) FLOW_VIEWS= \
	  $(ROUTER) $(ROUTER_FLAGS) flow/eco/metal_eco.tcl > $(METAL_ECO)-bad/metal_eco.log 2>&1; \
	  status=$$?; grep -h 'would never take D' $(METAL_ECO)-bad/metal_eco.log; \
	  if [ $$status -ne 0 ] && grep -q 'would never take D' $(METAL_ECO)-bad/metal_eco.log; then \
	    echo "metal-eco-bad: the change list was refused"; \
	  else echo "metal-eco-bad: the change list was not refused (status $$status)"; exit 1; fi
.PHONY: metal-eco-bad

