# commands
SYNTH = gatesyn
ROUTER = laypnr
ROUTER_THREADS ?= 4
ROUTER_FLAGS = -exit -no_init -no_splash -threads $(ROUTER_THREADS)
ROUTER_HOOKS = tools/router_hooks.tcl
SIM = poppy
SIM_FLAGS = -nospecify --threads 4
# the simulator's command line for the project's own simulations (scripts/checks.mk)
CHECK_SIM = $(SIM) sim $(SIM_FLAGS)
# one thread a run, for checks that run their cases side by side
UNIT_SIM = $(SIM) sim -nospecify --threads 1
EQUIV = eqcheck
OPENROAD = openroad
SYNTH_VERSION = $(shell $(SYNTH) --version)
EQUIV_VERSION = $(shell $(SYNTH) --version; $(EQUIV) --version)

# slow-corner libraries, three thresholds, the SRAM last
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(NLDM)/fakeram_256x128.lib

# synthesis
$(eval $(call content_stamp,build/ec_port/synth/inputs.sha,tools/synth.tcl constraints/ec_port_func.sdc $(PORT_RTL),$(SYNTH_VERSION)))
build/ec_port/synth/ec_port.v: build/ec_port/synth/inputs.sha
	$(SYNTH) tools/synth.tcl ec_port build/ec_port/synth $(PORT_RTL) > build/ec_port/synth/synth.log 2>&1

$(eval $(call content_stamp,build/soldotna_ec/synth/inputs.sha,tools/synth.tcl constraints/soldotna_ec_func.sdc $(TOP_RTL),$(SYNTH_VERSION)))
build/soldotna_ec/synth/soldotna_ec.v: build/soldotna_ec/synth/inputs.sha
	$(SYNTH) tools/synth.tcl soldotna_ec build/soldotna_ec/synth $(TOP_RTL) > build/soldotna_ec/synth/synth.log 2>&1

# trial word lengths on a scratch copy of the package
build/trial/coef%/ec_port.v: $(PORT_RTL) tools/synth.tcl constraints/ec_port_func.sdc
	mkdir -p $(@D)
	sed 's/COEF_WIDTH = 16;/COEF_WIDTH = $*;/' rtl/common/ec_pkg.sv > $(@D)/ec_pkg.sv
	grep -q 'COEF_WIDTH = $*;' $(@D)/ec_pkg.sv
	$(SYNTH) tools/synth.tcl ec_port $(@D) $(patsubst rtl/common/ec_pkg.sv,$(@D)/ec_pkg.sv,$(PORT_RTL)) > $(@D)/synth.log 2>&1

# Equivalence with the RTL. The synthesized netlist is proved against the RTL
# with the synthesis stages as hints. A later netlist is proved against the
# synthesized one, register by register, which with the first proof makes it
# equal to the RTL; a direct proof without hints ran past ten minutes.
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
EQUIV_LIBS = $(addprefix --lib ,$(SS_LIBS))
EQUIV_IGNORE = --ignore 'TAPCELL*' --ignore 'FILLER*' --ignore 'DECAP*'
equiv_run = (cd -P $(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1) \
  || { tail -n 5 $(1)/equiv.log; echo "$(1): not proved"; exit 1; }; grep -o 'Verdict: [A-Z-]*' $(1)/equiv.log

# $(call equiv_rtl,LEVEL,RTL,CLOCKS,REFERENCE FLAGS)
define equiv_rtl
$(eval $(call content_stamp,build/$(1)/equiv/synth.sha,build/$(1)/synth/$(1).v $(2) tools/equiv.py,$(EQUIV_VERSION) $(3) $(4)))
build/$(1)/equiv/synth.sha: build/$(1)/synth/$(1).v
build/$(1)/equiv/synth/pass: build/$(1)/equiv/synth.sha
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@echo "$(1): synthesized netlist against the RTL"
	@$(SYNTH) ref --top $(1) $(EQUIV_LIBS) $(4) --remove-port scan_out \
	  --findings $$(@D)/in/ref.found -o $$(@D)/in/ref.v $(2) > $$(@D)/ref.log 2>&1
	@python3 tools/equiv.py --top $(1) --netlist build/$(1)/synth/$(1).v --work $$(@D) \
	  $(addprefix --clock ,$(3)) $(EQUIV_LIBS) --hints build/$(1)/synth/stages $(EQUIV_IGNORE)
	@$(call equiv_run,$$(@D))
	@touch $$@
endef

# $(call equiv_stage,LEVEL,STAGE,CLOCKS,FLAGS)
define equiv_stage
$(eval $(call content_stamp,build/$(1)/equiv/$(2).sha,build/$(1)/$(2).v build/$(1)/synth/$(1).v tools/equiv.py,$(EQUIV_VERSION) $(3) $(4)))
build/$(1)/equiv/$(2).sha: build/$(1)/$(2).v build/$(1)/equiv/synth/pass
build/$(1)/equiv/$(2)/pass: build/$(1)/equiv/$(2).sha
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@echo "$(1): $(2) netlist against the synthesized one"
	@python3 tools/equiv.py --top $(1) --netlist build/$(1)/$(2).v --golden build/$(1)/synth/$(1).v \
	  --work $$(@D) $(addprefix --clock ,$(3)) $(EQUIV_LIBS) $(EQUIV_IGNORE) $(4)
	@$(call equiv_run,$$(@D))
	@touch $$@
endef

PORT_CLOCKS = core_clk rx_clk
TOP_CLOCKS = core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk
$(eval $(call equiv_rtl,ec_port,$(PORT_RTL),$(PORT_CLOCKS),))
$(eval $(call equiv_rtl,soldotna_ec,$(TOP_RTL),$(TOP_CLOCKS),--blackbox ec_port))
$(foreach stage,place final,$(eval $(call equiv_stage,ec_port,$(stage),$(PORT_CLOCKS))))
# The top's netlists leave the partition undefined, so both sides take the
# black box that the proof against the RTL wrote.
$(foreach stage,place final,$(eval $(call equiv_stage,soldotna_ec,$(stage),$(TOP_CLOCKS),\
  --boxes build/soldotna_ec/equiv/synth/in/ref.v.boxes)))

# Release 1.2 changes only how the partition's banks are clocked. Its
# synthesized partition is proved against release 1.1's, synthesized by the
# same script from release 1.1's commit, register by register, with each leaf
# clock gate standing for the load enable of its bank.
RELEASE_1_1 = f13a599
RELEASE_1_1_SRC = build/release-1.1-src
$(eval $(call content_stamp,$(RELEASE_1_1_SRC)/stamp.sha,tools/synth.tcl constraints/ec_port_func.sdc,$(RELEASE_1_1) $(SYNTH_VERSION)))
$(RELEASE_1_1_SRC)/ec_port.v: $(RELEASE_1_1_SRC)/stamp.sha
	@rm -rf $(RELEASE_1_1_SRC)/rtl $(RELEASE_1_1_SRC)/eco $(RELEASE_1_1_SRC)/synth && mkdir -p $(RELEASE_1_1_SRC)/synth
	@git archive $(RELEASE_1_1) rtl eco/rtl.patch | tar -x -C $(RELEASE_1_1_SRC)
	@patch -s -p1 -d $(RELEASE_1_1_SRC) < $(RELEASE_1_1_SRC)/eco/rtl.patch
	$(SYNTH) tools/synth.tcl ec_port $(RELEASE_1_1_SRC)/synth $(addprefix $(RELEASE_1_1_SRC)/,$(PORT_RTL)) \
	  > $(RELEASE_1_1_SRC)/synth/synth.log 2>&1
	@cp $(RELEASE_1_1_SRC)/synth/ec_port.v $@

$(eval $(call content_stamp,build/ec_port/equiv/release-1.1.sha,build/ec_port/synth/ec_port.v $(RELEASE_1_1_SRC)/ec_port.v tools/equiv.py,$(EQUIV_VERSION) $(PORT_CLOCKS)))
build/ec_port/equiv/release-1.1.sha: build/ec_port/synth/ec_port.v $(RELEASE_1_1_SRC)/ec_port.v
build/ec_port/equiv/release-1.1/pass: build/ec_port/equiv/release-1.1.sha
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@echo "ec_port: synthesized netlist against release 1.1's"
	@python3 tools/equiv.py --top ec_port --netlist build/ec_port/synth/ec_port.v --golden $(RELEASE_1_1_SRC)/ec_port.v \
	  --work $(@D) $(addprefix --clock ,$(PORT_CLOCKS)) $(EQUIV_LIBS) $(EQUIV_IGNORE) --gates-as-enables
	@$(call equiv_run,$(@D))
	@touch $@

# Release 1.3 adds spares and straps after synthesis and in the top only, so
# its synthesized partition is proved against release 1.2's, synthesized by
# the same script from release 1.2's commit, register by register.
RELEASE_1_2 = eccab2c
RELEASE_1_2_SRC = build/release-1.2-src
$(eval $(call content_stamp,$(RELEASE_1_2_SRC)/stamp.sha,tools/synth.tcl constraints/ec_port_func.sdc,$(RELEASE_1_2) $(SYNTH_VERSION)))
$(RELEASE_1_2_SRC)/ec_port.v: $(RELEASE_1_2_SRC)/stamp.sha
	@rm -rf $(RELEASE_1_2_SRC)/rtl $(RELEASE_1_2_SRC)/synth && mkdir -p $(RELEASE_1_2_SRC)/synth
	@git archive $(RELEASE_1_2) rtl | tar -x -C $(RELEASE_1_2_SRC)
	$(SYNTH) tools/synth.tcl ec_port $(RELEASE_1_2_SRC)/synth $(addprefix $(RELEASE_1_2_SRC)/,$(PORT_RTL)) \
	  > $(RELEASE_1_2_SRC)/synth/synth.log 2>&1
	@cp $(RELEASE_1_2_SRC)/synth/ec_port.v $@

$(eval $(call content_stamp,build/ec_port/equiv/release-1.2.sha,build/ec_port/synth/ec_port.v $(RELEASE_1_2_SRC)/ec_port.v tools/equiv.py,$(EQUIV_VERSION) $(PORT_CLOCKS)))
build/ec_port/equiv/release-1.2.sha: build/ec_port/synth/ec_port.v $(RELEASE_1_2_SRC)/ec_port.v
build/ec_port/equiv/release-1.2/pass: build/ec_port/equiv/release-1.2.sha
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@echo "ec_port: synthesized netlist against release 1.2's"
	@python3 tools/equiv.py --top ec_port --netlist build/ec_port/synth/ec_port.v --golden $(RELEASE_1_2_SRC)/ec_port.v \
	  --work $(@D) $(addprefix --clock ,$(PORT_CLOCKS)) $(EQUIV_LIBS) $(EQUIV_IGNORE)
	@$(call equiv_run,$(@D))
	@touch $@

# Release 1.3.1 changes the top in metal alone. Its routed netlist is proved
# against the resynthesized RTL, register by register, the spare flops
# standing for the new registers. The same proof must not pass on a wrong
# change list, which the ECO stage takes, and must name the register that
# differs. Registers paired by behaviour leave such a proof inconclusive
# (exit 2) rather than different.
$(eval $(call content_stamp,build/soldotna_ec/equiv/metal-eco.sha,$(METAL_ECO)/soldotna_ec/final.v build/soldotna_ec/synth/soldotna_ec.v tools/equiv.py,$(EQUIV_VERSION) $(TOP_CLOCKS)))
build/soldotna_ec/equiv/metal-eco.sha: $(METAL_ECO)/soldotna_ec/final.v build/soldotna_ec/equiv/synth/pass
build/soldotna_ec/equiv/metal-eco/pass: build/soldotna_ec/equiv/metal-eco.sha
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@echo "soldotna_ec: metal ECO netlist against the synthesized one"
	@python3 tools/equiv.py --top soldotna_ec --netlist $(METAL_ECO)/soldotna_ec/final.v --golden build/soldotna_ec/synth/soldotna_ec.v \
	  --work $(@D) $(addprefix --clock ,$(TOP_CLOCKS)) $(EQUIV_LIBS) $(EQUIV_IGNORE) --boxes build/soldotna_ec/equiv/synth/in/ref.v.boxes
	@$(call equiv_run,$(@D))
	@touch $@

metal-eco-equiv-bad: $(METAL_ECO)-wrong/soldotna_ec/final.v build/soldotna_ec/equiv/synth/pass
	@rm -rf build/soldotna_ec/equiv/metal-eco-bad && mkdir -p build/soldotna_ec/equiv/metal-eco-bad/in
	@python3 tools/equiv.py --top soldotna_ec --netlist $(METAL_ECO)-wrong/soldotna_ec/final.v \
	  --golden build/soldotna_ec/synth/soldotna_ec.v --work build/soldotna_ec/equiv/metal-eco-bad \
	  $(addprefix --clock ,$(TOP_CLOCKS)) $(EQUIV_LIBS) $(EQUIV_IGNORE) --boxes build/soldotna_ec/equiv/synth/in/ref.v.boxes
	@cd -P build/soldotna_ec/equiv/metal-eco-bad && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -o 'Verdict: [A-Z-]*' equiv.log; grep -o 'points that differ.*' equiv.log; \
	  if [ $$status -ne 0 ] && grep -q 'points that differ.*irq_status\[13\]' equiv.log; then \
	    echo "metal-eco-equiv-bad: not proved, with irq_status[13] differing, as expected"; \
	  else echo "metal-eco-equiv-bad: exit $$status, without the difference at irq_status[13]"; exit 1; fi
.PHONY: metal-eco-equiv-bad
