SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DEFAULT_GOAL = all
LEVELS = ec_port soldotna_ec

# sources, package first
COMMON_RTL = rtl/common/ec_pkg.sv $(filter-out rtl/common/ec_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PORT_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/port/*.sv))
TOP_RTL = $(COMMON_RTL) rtl/port/ec_port.sv $(sort $(wildcard rtl/top/*.sv))

# Content stamps: $(call content_stamp,STAMP,FILES,WORDS) writes STAMP anew
# only when the content of FILES or WORDS changes, so a stage that depends on
# it is redone for a real change and not for a newer date.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Release 1.3.1 changed release 1.3's routed top in metal alone. Its stage,
# change list, checks and bad cases stay in the tree, outside release 1.9's
# sign-off and CI, and run as a release at commit 7c62603 (make
# signoff-1.3.1). Release 1.3's layouts are built again from its commit, by
# the flow alone, in a clone under build/, and the metal-only ECO starts from
# them.
BASE_RELEASE = 1.3
BASE_COMMIT = e2536d2
BASE = build/base-$(BASE_RELEASE)
BASE_LAYOUT = $(BASE)/build
BASE_MANIFEST = eco/metal/release-$(BASE_RELEASE).manifest
METAL_ECO = build/metal-eco
METAL_ECO_BASE = $(BASE_LAYOUT)
# the ECO waits for the base check, unless another base is named
METAL_ECO_CHECKED = $(if $(filter $(BASE_LAYOUT),$(METAL_ECO_BASE)),$(BASE)/checked)

include tools/tools.mk
-include flow/flow.mk

# The testbench is the locked bench with the patches of releases 1.1, 1.3.1,
# 1.4, 1.5, 1.6, 1.7, 1.8 and 1.9 in turn, run from a copy.
TB_SRC = build/src
TB_PATCHES = eco/tb.patch eco/tb_1.3.1.patch eco/tb_1.4.patch eco/tb_1.5.patch eco/tb_1.6.patch eco/tb_1.7.patch eco/tb_1.8.patch eco/tb_1.9.patch
$(eval $(call content_stamp,$(TB_SRC)/stamps/tb.sha,$(TB_PATCHES) $(sort $(wildcard tb/*)),))
$(TB_SRC)/tb/done: $(TB_SRC)/stamps/tb.sha
	@rm -rf $(TB_SRC)/tb && mkdir -p $(TB_SRC)
	@cp -r tb $(TB_SRC)/
	@for patch in $(TB_PATCHES); do patch -s -p1 -d $(TB_SRC) < $$patch || exit 1; done
	@touch $@
include scripts/checks.mk
include scripts/hold.mk
include flow/handoff.mk

SIGNOFF = signoff
SIGNOFF_CORES = 4
BENCH_CHECKS = lock,design,bench,mutants,coverage

.PHONY: all synth floorplan place cts route final equiv equiv-final bench early check-floorplan signoff signoff-1.9 signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.3.1 signoff-1.4 signoff-1.5 signoff-1.6 signoff-1.7 signoff-1.8 signoff-1.8.1 clean ci model-test FORCE bump-sources
FORCE:

all: synth equiv final signoff

synth: build/ec_port/synth/ec_port.v build/soldotna_ec/synth/soldotna_ec.v

# layout stages, from the flow's make include
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))

# equivalence with the RTL: both synthesized netlists and the placed partition
equiv: build/ec_port/equiv/synth/pass build/soldotna_ec/equiv/synth/pass build/ec_port/equiv/place/pass
equiv-final: build/ec_port/equiv/final/pass build/soldotna_ec/equiv/final/pass

# testbench on the RTL, through the sign-off command
bench: $(addprefix bench-,$(LEVELS))
# CI makes the copy once and then passes TB_READY, so that its bench groups
# do not write the copy's stamp side by side
bench-%: FORCE $(if $(TB_READY),,$(TB_SRC)/tb/done)
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$*.toml --only $(BENCH_CHECKS) --out build/signoff-$*-bench

# constraints and taps before routing: the placed partition and the top's synthesized netlist
early: early-ec_port early-soldotna_ec
early-ec_port: build/ec_port/place.def
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/ec_port.toml --early build/ec_port/place.def --out build/signoff-ec_port-early
early-soldotna_ec: build/soldotna_ec/synth/soldotna_ec.v
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/soldotna_ec.toml --early build/soldotna_ec/synth/soldotna_ec.v --out build/signoff-soldotna_ec-early

check-floorplan: check-floorplan-ec_port check-floorplan-bad

# The whole sign-off: the command at both levels, the partition first since
# the top reads its run, then the project's own checks and the clock report.
# Every part runs, each leaves its exit status, and the count decides.
SIGNOFF_STATUS = build/signoff-status
SIGNOFF_VERDICT = grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF) '
# --record renews runs/signoff.csv, to be committed after a change that moves the figures
SIGNOFF_FLAGS ?=

SIGNOFF_PARTS = ec_port soldotna_ec clock-report handoff checks
# plain make, so that make -n does not start the sign-off runs on this line
SIGNOFF_SUBMAKE = make --no-print-directory

# one part: $(call signoff_part,NAME,COMMAND)
define signoff_part
{ $(2); } > $(SIGNOFF_STATUS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_STATUS)/$(1)
endef

# One release's sign-off: $(call signoff_release,PARTITION CONFIG,TOP CONFIG,LAYOUT VARIABLES).
# The two sign-off runs go in order beside the clock report and the hand-off,
# which flat timing reads. The project's checks come last, since the IR sum
# reads both runs.
define signoff_release
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@{ $(call signoff_part,ec_port,$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) $(1)); \
	   $(call signoff_part,soldotna_ec,$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) $(2)); } & \
	{ $(call signoff_part,clock-report,$(SIGNOFF_SUBMAKE) $(3) clock-report); \
	  $(call signoff_part,handoff,$(SIGNOFF_SUBMAKE) $(3) handoff); } & \
	wait
	@$(call signoff_part,checks,$(SIGNOFF_SUBMAKE) $(3) checks)
	@$(SIGNOFF_VERDICT) $(SIGNOFF_STATUS)/ec_port.log $(SIGNOFF_STATUS)/soldotna_ec.log || true
	@grep -hE '^(PASS|FAIL) ' $(SIGNOFF_STATUS)/clock-report.log || true
	@grep -hE '^(handoff|manifest): ' $(SIGNOFF_STATUS)/handoff.log || true
	@grep -hE '^(FAIL|checks:)' $(SIGNOFF_STATUS)/checks.log || true
	@failed=0; for part in $(SIGNOFF_PARTS); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ]; then echo "PASS $$part"; else echo "FAIL $$part (status $$status)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_PARTS)) parts failed"; test $$failed -eq 0
endef

# release 1.9, laid out from the RTL; earlier releases build from their
# commits below
signoff: signoff-1.9

signoff-1.9: final views-ec_port equiv-final check-floorplan-ec_port check-floorplan-soldotna_ec $(TB_SRC)/tb/done
	$(call signoff_release,signoff/ec_port.toml,signoff/soldotna_ec.toml,)

# Release 1.3's layouts, views and partition equivalence, from its commit.
BASE_OUTPUTS = $(addprefix $(BASE_LAYOUT)/,ec_port/final.odb ec_port/final.def ec_port/final.gds ec_port/final.v \
  ec_port/views/ec_port.lef ec_port/views/ec_port_slow.lib ec_port/views/ec_port_typical.lib \
  ec_port/views/ec_port_fast.lib ec_port/equiv/final/pass \
  soldotna_ec/final.odb soldotna_ec/final.def soldotna_ec/final.gds soldotna_ec/final.v)
$(BASE_OUTPUTS) &:
	@rm -rf $(BASE) && git clone -q --shared --no-checkout . $(BASE) && git -C $(BASE) checkout -q --detach $(BASE_COMMIT)
	@mkdir -p $(BASE_LAYOUT) && echo "release $(BASE_RELEASE): layouts of commit $(BASE_COMMIT) in $(BASE)"
	@$(SIGNOFF_SUBMAKE) -C $(BASE) final views-ec_port build/ec_port/equiv/final/pass

# The routed DEFs must have the SHA-256 that release 1.3's hand-off manifest
# gives them, before any change lands on them. The GDS is not compared, since
# its stream carries the time at which it was written.
base_check = awk '$$1 == "input" { print $$2 "  " $$4 }' $(BASE_MANIFEST) | (cd $(1) && sha256sum --check --strict -)
$(BASE)/checked: $(BASE_OUTPUTS) $(BASE_MANIFEST)
	@rm -f $@
	@$(call base_check,$(BASE)) || { echo "base-check: release $(BASE_RELEASE) was not rebuilt as released"; exit 1; }
	@echo "base-check: both routed DEFs as in release $(BASE_RELEASE)'s manifest" | tee $@
base-check: $(BASE)/checked

# The check must refuse a base whose top differs by one line.
base-check-bad: $(BASE_OUTPUTS)
	@rm -rf build/base-bad && mkdir -p build/base-bad/build/ec_port build/base-bad/build/soldotna_ec
	@ln $(BASE_LAYOUT)/ec_port/final.def build/base-bad/build/ec_port/final.def
	@{ cat $(BASE_LAYOUT)/soldotna_ec/final.def; echo "# changed"; } > build/base-bad/build/soldotna_ec/final.def
	@$(call base_check,build/base-bad) > build/base-bad/check.log 2>&1; status=$$?; cat build/base-bad/check.log; \
	  if [ $$status -ne 0 ] && grep -q 'soldotna_ec/final.def: FAILED' build/base-bad/check.log; then \
	    echo "base-check-bad: the changed base was refused"; else echo "base-check-bad: the changed base passed"; exit 1; fi
.PHONY: base-check base-check-bad

# An earlier release, from its commit in a folder of its own under build/:
# its make signoff rebuilds and signs off every layout from its sources.
# The folder is a clone checked out at that commit, since the hand-off's
# manifest names the commit and the state of the tree it was built from.
# The commits of releases 1.1, 1.2 and 1.3 still carry the previous release's
# recorded figures, since each release run's record was committed after it, so the record check
# takes runs/signoff.csv from that later commit, which the manifest then
# lists as a change to the tree.
RELEASE_COMMITS = 1.0=288d368 1.1=f13a599 1.2=eccab2c 1.3=e2536d2 1.3.1=7c62603 1.4=06c1efd 1.5=59cbdd2 1.6=ecbd5c0 \
  1.7=24797d1 1.8=5ba2448 1.8.1=56dfc0b
RELEASE_RECORDS = 1.1=95ffdec 1.2=96a9bee 1.3=b0596bb 1.3.1=31276d4 1.4=ee05f1b 1.5=a42114a 1.6=a38d130 1.7=61d89e0 \
  1.8=18f85a4
signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.3.1 signoff-1.4 signoff-1.5 signoff-1.6 signoff-1.7 signoff-1.8 signoff-1.8.1: signoff-%:
	@commit=$(patsubst $*=%,%,$(filter $*=%,$(RELEASE_COMMITS))); \
	  record=$(patsubst $*=%,%,$(filter $*=%,$(RELEASE_RECORDS))); \
	  rm -rf build/release-$* && \
	  git clone -q --shared --no-checkout . build/release-$* && \
	  git -C build/release-$* checkout -q --detach $$commit && \
	  mkdir -p build/release-$*/build && \
	  if [ -n "$$record" ]; then git show $$record:runs/signoff.csv > build/release-$*/runs/signoff.csv; fi && \
	  echo "release $*: commit $$commit in build/release-$*$${record:+, record of $$record}" && \
	  $(SIGNOFF_SUBMAKE) -C build/release-$* signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# power sources at the top's bump pads, generated from its bump plan
bump-sources:
	python3 scripts/bump_sources.py --setup flow/soldotna_ec/setup.tcl --out signoff/soldotna_ec.bumps.toml

model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests

# continuous integration: every step runs, and the count decides
# Independent groups run side by side, each at its pinned thread count (two
# sign-off runs of CI_CORES and the router at ROUTER_THREADS); the steps
# inside a group share a database and run in order. The testbench copy is made
# first, since both bench groups read it and would otherwise both rebuild it.
CI_LOG = build/ci
# Each bench group compiles the bench, its coverage build and its mutants in
# the sign-off's job pool, which at 4 cores held the runs back for 12 minutes
# behind the compiles in release 1.3.1's bench; the two groups take 6 each.
CI_CORES = 6
CI_GROUPS = "bench-soldotna_ec" "bench-ec_port" \
  "place-ec_port build/ec_port/equiv/place/pass early-ec_port check-floorplan" \
  "early-soldotna_ec model-test port-probe port-probe-bad via-enclosure-bad"
CI_STEPS = bench-ec_port bench-soldotna_ec place-ec_port build/ec_port/equiv/place/pass early-ec_port \
  early-soldotna_ec model-test port-probe port-probe-bad via-enclosure-bad check-floorplan
ci:
	@mkdir -p $(CI_LOG); rm -f $(CI_LOG)/*.status $(CI_LOG)/*.log; \
	$(MAKE) --no-print-directory $(TB_SRC)/tb/done > $(CI_LOG)/testbench_copy.log 2>&1 \
	  || { cat $(CI_LOG)/testbench_copy.log; echo "the testbench copy failed"; echo "0 passed, 1 failed"; exit 1; }; \
	for group in $(CI_GROUPS); do \
	  ( for step in $$group; do \
	      name=$${step//\//_}; start=$$(date +%s); \
	      $(MAKE) --no-print-directory SIGNOFF_CORES=$(CI_CORES) TB_READY=1 $$step > $(CI_LOG)/$$name.log 2>&1; echo $$? > $(CI_LOG)/$$name.status; \
	      echo "$$step: $$(( $$(date +%s) - start )) s" >> $(CI_LOG)/$$name.log; \
	    done ) & \
	done; wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  name=$${step//\//_}; echo "=== $$step"; cat $(CI_LOG)/$$name.log 2>/dev/null; \
	  if [ "$$(cat $(CI_LOG)/$$name.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the project's own results; build/ may hold other folders
clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/trial build/signoff-status $(BASE) build/base-bad build/metal-eco $(foreach level,$(LEVELS),build/signoff/$(level) build/signoff-$(level)-*)
