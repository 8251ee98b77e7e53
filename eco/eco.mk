# Release 1.1: a functional ECO on the routed databases of release 1.0.
# Release 1.0's sources and layout scripts stay as they are, so that make
# rebuilds its databases; the changed RTL and tests are patches applied to a
# copy, and the layouts change only by the ECO stages below.
# patched copy of the RTL and the testbench
$(eval $(call content_stamp,$(ECO)/stamps/src.sha,$(ECO_PATCHES) $(sort $(wildcard rtl/*/*.sv tb/*)),))
$(ECO_SRC)/done: $(ECO)/stamps/src.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do test ! -s $$patch || patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@
eco-src: $(ECO_SRC)/done

# target netlist: the new synthesis with release 1.0's scan chains, the new
# registers stitched in behind the last bit of the queue's fourth entry
ECO_CHAIN_AFTER = u_update.u_error_queue.data[3][60]$$_DFFE_PP_
$(eval $(call content_stamp,$(ECO)/ec_port/stamps/target.sha,build/ec_port/final.v $(ECO)/ec_port/synth/ec_port.v eco/target_netlist.py,$(ECO_CHAIN_AFTER)))
$(ECO)/ec_port/stamps/target.sha: build/ec_port/final.v $(ECO)/ec_port/synth/ec_port.v
$(ECO)/ec_port/target.v: $(ECO)/ec_port/stamps/target.sha
	python3 eco/target_netlist.py --routed build/ec_port/final.v --synth $(ECO)/ec_port/synth/ec_port.v \
	  --after '$(ECO_CHAIN_AFTER)' --out $@ --report $(ECO)/ec_port/target.txt

# $(call eco_stage,LEVEL,STAGE,SCRIPT,INPUTS,ENVIRONMENT)
define eco_stage
$$(eval $$(call content_stamp,$(ECO)/$(1)/stamps/$(2).sha,$(4) $(3) flow/$(1)/setup.tcl $(FLOW_LIB) $(ROUTER_HOOKS) $(ECO_HOOKS),threads $(ROUTER_THREADS)))
$(ECO)/$(1)/stamps/$(2).sha: $(4)
$(ECO)/$(1)/$(2).odb $(ECO)/$(1)/$(2).def $(ECO)/$(1)/$(2).v &: $(ECO)/$(1)/stamps/$(2).sha
	@mkdir -p $(ECO)/$(1)/logs $(ECO)/$(1)/reports
	@rm -f $(ECO)/$(1)/$(2).odb $(ECO)/$(1)/$(2).def $(ECO)/$(1)/$(2).v
	@echo "$(1) 1.1: $(2)"
	@FLOW_BUILD=$(ECO)/$(1) FLOW_SETUP=flow/$(1)/setup.tcl ECO_HOOKS=$(ECO_HOOKS) FLOW_THREADS=$(ROUTER_THREADS) \
	  FLOW_SDC_FUNC=$$($(1)_SDC_FUNC) FLOW_SDC_SHIFT=$$($(1)_SDC_SHIFT) $(5) \
	  $(ROUTER) $(ROUTER_FLAGS) $(3) > $(ECO)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(ECO)/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see $(ECO)/$(1)/logs/$(2).log"; exit 1; }
	@grep -E '^(eco|eco footprint|eco timing|scan|final:|gds:|worst slack|tns)' $(ECO)/$(1)/logs/$(2).log || true
endef

# partition: the functional ECO with its routed repair, then fill and GDS
ECO_PORT_VIEWS = $(ECO)/ec_port/views/ec_port.lef $(ECO)/ec_port/views/ec_port_slow.lib
ECO_PORT_ALL_VIEWS = $(ECO_PORT_VIEWS) $(ECO)/ec_port/views/ec_port_typical.lib $(ECO)/ec_port/views/ec_port_fast.lib
$(eval $(call eco_stage,ec_port,eco,eco/ec_port/functional.tcl,\
  build/ec_port/final.odb $(ECO)/ec_port/target.v $(ec_port_SDC_FUNC) $(ec_port_SDC_SHIFT),\
  FLOW_NETLIST=$(ECO)/ec_port/target.v ECO_START=build/ec_port/final.odb ECO_TARGET=$(ECO)/ec_port/target.v))
$(eval $(call eco_stage,ec_port,final,flow/ec_port/final.tcl,\
  $(ECO)/ec_port/eco.odb flow/lib/merge_gds.py,FLOW_NETLIST=$(ECO)/ec_port/target.v))
$(ECO)/ec_port/final.gds: $(ECO)/ec_port/final.odb ;

# partition views of the ECO'd layout, one session for each corner
$(eval $(call content_stamp,$(ECO)/ec_port/stamps/views.sha,$(ECO)/ec_port/final.odb $(ec_port_SDC_FUNC) flow/ec_port/views.tcl flow/ec_port/setup.tcl $(FLOW_LIB) $(ROUTER_HOOKS),stage final))
$(ECO)/ec_port/stamps/views.sha: $(ECO)/ec_port/final.odb
$(ECO_PORT_ALL_VIEWS) &: $(ECO)/ec_port/stamps/views.sha
	@mkdir -p $(ECO)/ec_port/logs $(ECO)/ec_port/views
	@for corner in slow typical fast; do \
	  echo "ec_port 1.1: $$corner view"; \
	  FLOW_BUILD=$(ECO)/ec_port FLOW_SDC_FUNC=$(ec_port_SDC_FUNC) FLOW_NETLIST= FLOW_THREADS=$(ROUTER_THREADS) \
	    FLOW_STAGE=final FLOW_CORNER=$$corner \
	    $(ROUTER) $(ROUTER_FLAGS) flow/ec_port/views.tcl > $(ECO)/ec_port/logs/views_$$corner.log 2>&1 \
	    || { tail -n 40 $(ECO)/ec_port/logs/views_$$corner.log; exit 1; }; \
	done

# top: release 1.0's routed and repaired database, timed and repaired again
# with the ECO'd partition's views, then fill and a GDS with its GDS
$(ECO)/soldotna_ec/route.odb: build/soldotna_ec/eco.odb
	@mkdir -p $(@D)/logs
	cp build/soldotna_ec/eco.odb $@
ECO_TOP_ENV = FLOW_NETLIST=$(soldotna_ec_NETLIST) FLOW_VIEWS="$(ECO_PORT_VIEWS)"
$(eval $(call eco_stage,soldotna_ec,eco,flow/soldotna_ec/eco.tcl,\
  $(ECO)/soldotna_ec/route.odb $(ECO_PORT_ALL_VIEWS) $(soldotna_ec_SDC_FUNC) $(soldotna_ec_SDC_SHIFT),$(ECO_TOP_ENV)))
$(eval $(call eco_stage,soldotna_ec,final,flow/soldotna_ec/final.tcl,\
  $(ECO)/soldotna_ec/eco.odb $(ECO_PORT_ALL_VIEWS) $(ECO)/ec_port/final.gds flow/soldotna_ec/merge_gds.py,$(ECO_TOP_ENV)))
$(ECO)/soldotna_ec/final.gds: $(ECO)/soldotna_ec/final.odb ;

eco-final: $(ECO)/ec_port/final.odb $(ECO)/soldotna_ec/final.odb $(ECO_PORT_ALL_VIEWS)
eco-equiv: $(ECO)/ec_port/equiv/synth/pass $(ECO)/ec_port/equiv/final/pass $(ECO)/soldotna_ec/equiv/final/pass
.PHONY: eco-src eco-final eco-equiv

# The clock report, the hand-off, the checks and the pictures of release
# 1.1 read the ECO'd layouts. The top's chains are release 1.0's, and the
# partition's lengths come from the ECO's stitching report.
ECO_LAYOUTS = PORT_LAYOUT=$(ECO)/ec_port TOP_LAYOUT=$(ECO)/soldotna_ec \
  PORT_SCAN_LOG=$(ECO)/ec_port/logs/eco.log TOP_SCAN_LOG=build/soldotna_ec/logs/place.log SOURCE_PREFIX=$(ECO_SRC)/

# the floorplan and scan targets on the ECO'd partition
check-floorplan-eco: $(ECO)/ec_port/final.odb build/ec_port/floorplan.odb
	$(CHECK_FLOORPLAN) --level ec_port --setup flow/ec_port/setup.tcl \
	  --floorplan build/ec_port/floorplan.def --placed $(ECO)/ec_port/final.def
.PHONY: check-floorplan-eco
