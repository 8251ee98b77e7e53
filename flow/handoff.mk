HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/h-handoff
HANDOFF_STAGE = $(HANDOFF_WORK)/handoff
HANDOFF_SOURCES = $(HANDOFF_WORK)/sources.txt
HANDOFF_RUN = $(ROUTER) $(ROUTER_FLAGS) scripts/handoff_views.tcl
MANIFEST = python3 scripts/manifest.py

# Cells without logic, left out of the logical netlists. Tie cells are not
# among them, since they drive pins through buffers (pready at the top).
HANDOFF_PHYSICAL_ONLY ?= ^(FILLER|TAPCELL|DECAP)

# signed-off files, copied as they are, each with its place in the hand-off;
# HANDOFF_EXTRA adds pairs, such as a metal-only change list
HANDOFF_EXTRA ?=
HANDOFF_LAYOUTS = $(PORT_LAYOUT)/final.def $(TOP_LAYOUT)/final.def
HANDOFF_COPIES = \
  $(PORT_LAYOUT)/final.gds gds/ec_port.gds \
  $(TOP_LAYOUT)/final.gds gds/soldotna_ec.gds \
  $(PORT_LAYOUT)/views/ec_port.lef lef/ec_port.lef \
  $(PORT_LAYOUT)/views/ec_port_slow.lib lib/ec_port_slow.lib \
  $(PORT_LAYOUT)/views/ec_port_typical.lib lib/ec_port_typical.lib \
  $(PORT_LAYOUT)/views/ec_port_fast.lib lib/ec_port_fast.lib \
  constraints/ec_port_func.sdc sdc/ec_port_func.sdc \
  constraints/ec_port_shift.sdc sdc/ec_port_shift.sdc \
  constraints/soldotna_ec_func.sdc sdc/soldotna_ec_func.sdc \
  constraints/soldotna_ec_shift.sdc sdc/soldotna_ec_shift.sdc \
  $(CLOCK_REPORT)/clock_report.txt reports/clock_report.txt \
  $(HANDOFF_EXTRA)

# Layout files that must be younger than the one they were made from: {file
# origin}. An older one would hand over a layout other than the one whose
# netlist and parasitics go with it.
HANDOFF_MADE_FROM = \
  $(PORT_LAYOUT)/final.def $(PORT_LAYOUT)/final.odb \
  $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.odb \
  $(PORT_LAYOUT)/final.gds $(PORT_LAYOUT)/final.def \
  $(TOP_LAYOUT)/final.gds $(TOP_LAYOUT)/final.def \
  $(PORT_LAYOUT)/views/ec_port.lef $(PORT_LAYOUT)/final.odb \
  $(PORT_LAYOUT)/views/ec_port_slow.lib $(PORT_LAYOUT)/final.odb \
  $(PORT_LAYOUT)/views/ec_port_typical.lib $(PORT_LAYOUT)/final.odb \
  $(PORT_LAYOUT)/views/ec_port_fast.lib $(PORT_LAYOUT)/final.odb

# The hand-off takes the databases as they stand and never builds one, so
# that it holds the layout that was signed off. It is put together beside
# its place and moved there once every part is written.
handoff: clock-report
	@missing=0; \
	for input in $(HANDOFF_LAYOUTS); do \
	  test -f $$input || { echo "handoff: FAIL, missing input $$input"; missing=1; }; \
	done; \
	set -- $(HANDOFF_COPIES); while [ $$# -gt 0 ]; do \
	  test -f $$1 || { echo "handoff: FAIL, missing input $$1"; missing=1; }; shift 2; \
	done; \
	test $$missing -eq 0 || exit 1; \
	set -- $(HANDOFF_MADE_FROM); while [ $$# -gt 0 ]; do \
	  if [ $$2 -nt $$1 ]; then echo "handoff: FAIL, $$1 is older than $$2"; missing=1; fi; shift 2; \
	done; \
	test $$missing -eq 0
	@rm -rf $(HANDOFF_STAGE) $(HANDOFF_SOURCES) && mkdir -p $(HANDOFF_STAGE)
	@set -- $(HANDOFF_COPIES); while [ $$# -gt 0 ]; do \
	  mkdir -p $(HANDOFF_STAGE)/$$(dirname $$2) && cp $$1 $(HANDOFF_STAGE)/$$2 && echo "$$2 $$1" >> $(HANDOFF_SOURCES) \
	  || exit 1; shift 2; \
	done
	@for level in ec_port soldotna_ec; do \
	  HANDOFF_LEVEL=$$level HANDOFF_DEF=$$([ $$level = soldotna_ec ] && echo $(TOP_LAYOUT) || echo $(PORT_LAYOUT))/final.def HANDOFF_OUT=$(HANDOFF_STAGE) \
	    HANDOFF_SOURCES=$(HANDOFF_SOURCES) HANDOFF_PHYSICAL_ONLY='$(HANDOFF_PHYSICAL_ONLY)' \
	    HANDOFF_VIEWS="$$([ $$level = soldotna_ec ] && echo $(PORT_LAYOUT)/views/ec_port.lef $(PORT_LAYOUT)/views/ec_port_slow.lib)" \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/$$level.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/$$level.log; echo "handoff: FAIL, views of $$level"; exit 1; }; \
	  grep '^handoff: ' $(HANDOFF_WORK)/$$level.log; \
	done
	@$(MANIFEST) write --dir $(HANDOFF_STAGE) --sources $(HANDOFF_SOURCES) $(addprefix --input ,$(HANDOFF_LAYOUTS))
	@$(MANIFEST) check --dir $(HANDOFF_STAGE)
	@rm -rf $(HANDOFF) && mv $(HANDOFF_STAGE) $(HANDOFF)
	@echo "handoff: $(HANDOFF)"

.PHONY: handoff
