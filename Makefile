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

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk

SIGNOFF = signoff
SIGNOFF_CORES = 4
BENCH_CHECKS = lock,design,bench,mutants,coverage

.PHONY: all synth floorplan place cts route final equiv equiv-final bench early check-floorplan signoff clean ci model-test FORCE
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
bench-%: FORCE
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$*.toml --only $(BENCH_CHECKS) --out build/signoff-$*-bench

# constraints and taps before routing: the placed partition and the top's synthesized netlist
early: early-ec_port early-soldotna_ec
early-ec_port: build/ec_port/place.def
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/ec_port.toml --early build/ec_port/place.def --out build/signoff-ec_port-early
early-soldotna_ec: build/soldotna_ec/synth/soldotna_ec.v
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/soldotna_ec.toml --early build/soldotna_ec/synth/soldotna_ec.v --out build/signoff-soldotna_ec-early

check-floorplan: check-floorplan-ec_port check-floorplan-bad

# the whole sign-off, partition first
signoff: final equiv-final check-floorplan check-floorplan-soldotna_ec
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/ec_port.toml
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/soldotna_ec.toml

model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests

# continuous integration: every step runs, and the count decides
CI_STEPS = bench-ec_port bench-soldotna_ec place-ec_port build/ec_port/equiv/place/pass early-ec_port early-soldotna_ec model-test check-floorplan
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the project's own results; build/ may hold other folders
clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/trial $(foreach level,$(LEVELS),build/signoff/$(level) build/signoff-$(level)-*)
