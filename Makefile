SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

THREADS := 4
SIGNOFF_JOBS := 8
STAMPS := build/stamps
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_VIEWS := $(foreach name,$(SRAM_MACROS),build/sram/$(name).lef build/sram/$(name).lib)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_CONFIG := flow/synth/config.mk
SYNTH_RESULTS := build/synth/results/sky130hd/shaper/base
SYNTH_NETLIST := $(SYNTH_RESULTS)/1_2_yosys.v
ORFS_SYNTH := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SYNTH_CONFIG) \
  WORK_HOME=$(CURDIR)/build/synth

.PHONY: synth sram-views model-check ci ci-signoff early ci-signoff-final-bench ci-signoff-final-coverage \
  ci-signoff-final-mutants final-early signoff picture clean FORCE

# CONTENT STAMPS
# A stage reruns when the digest of its inputs and settings changes. The digest file is rewritten only then, so a
# touched but unchanged input costs nothing.
# Each make writes its digest under a name of its own (its shell's process id) before comparing, so two makes
# that check the same stamp at once, as the two revisions' sign-off chains do, cannot mix their files.
define digest
	@mkdir -p $(STAMPS)
	@new=$(STAMPS)/$(1).sum.new.$$$$; { sha256sum $(2); echo '$(3)'; } > $$new; \
	if cmp -s $$new $(STAMPS)/$(1).sum; then rm $$new; else mv -f $$new $(STAMPS)/$(1).sum; fi
endef

# SRAM VIEWS
# The LEF copies get an antenna gate area on every input pin, which the kit leaves out. The Liberty copies raise the
# 0.04 ns slew limit of the address and mask pins, which no cell meets and which stops repair_design, to 0.5 ns, the
# view's default for its other pins, so the flow repairs only the nets into the SRAMs to that limit.
SRAM_SOURCES := $(foreach name,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(name).lef $(SRAM_KIT)/lib/$(name)_TT_1p8V_25C.lib)
ANTENNA_EDIT := s/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/
SLEW_EDIT := s/max_transition *: *0\.04 *;/max_transition : 0.5 ;/

$(STAMPS)/sram.sum: FORCE
	$(call digest,sram,$(SRAM_SOURCES),$(ANTENNA_EDIT) $(SLEW_EDIT))

build/sram/%.lef: $(STAMPS)/sram.sum
	@mkdir -p $(@D)
	sed '$(ANTENNA_EDIT)' $(SRAM_KIT)/lef/$*.lef > $@

build/sram/%.lib: $(STAMPS)/sram.sum
	@mkdir -p $(@D)
	sed '$(SLEW_EDIT)' $(SRAM_KIT)/lib/$*_TT_1p8V_25C.lib > $@

sram-views: $(SRAM_VIEWS)

# SYNTHESIS
SYNTH_SETTINGS := $(shell yosys -V) $(FLOW_HOME) $(RTL_FILES)

$(STAMPS)/synth.sum: FORCE | $(SRAM_VIEWS)
	$(call digest,synth,$(RTL_FILES) $(SYNTH_CONFIG) $(SRAM_VIEWS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) synth
	@grep -E ' cells$$|Chip area' build/synth/reports/sky130hd/shaper/base/synth_stat.txt

synth: $(SYNTH_NETLIST)

# PLACEMENT, LAYOUT AND OWN CHECKS
# flow/pnr.mk brings the layout stages, floorplan-check and PNR_PLACED_ODB, flow/checks.mk the scan flush and the
# four-state reset simulation, and flow/power.mk the check of the IR feed points against the grid, each with a run
# on a broken copy that must fail.
-include flow/pnr.mk
-include flow/checks.mk
-include flow/power.mk
-include flow/final.mk
-include flow/views.mk

# MODEL
model-check:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# SIGNOFF
ci-signoff:
	signoff run signoff/shaper.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci -j $(THREADS)

early: place
	signoff run signoff/shaper.toml --early $(PNR_PLACED_ODB) --out build/signoff_early -j $(THREADS)

# The worst path through the activation's test into the splice, on the placed database
.PHONY: activation-path final-activation-path
activation-path: $(PNR_PLACED_ODB)
	PNR_CHECK_ODB=$(PNR_PLACED_ODB) $(PNR_ENV) openroad -no_init -exit scripts/activation_path.tcl \
	  > $(PNR_DIR)/reports/activation_path.rpt 2>&1 || { tail -n 20 $(PNR_DIR)/reports/activation_path.rpt; exit 1; }
	@grep '^activation splice' $(PNR_DIR)/reports/activation_path.rpt

final-activation-path: final-synth
	$(FINAL_PNR) activation-path

# The final revision's bench takes 12 minutes or more to compile, and one sign-off run compiles its bench, coverage
# and mutant models one after another. CI therefore runs these groups as three sign-off runs side by side. Only the
# mutant runs take minutes, and the other two runs get two jobs.
CI_SIGNOFF_ONLY_bench := lock,design,bench
CI_SIGNOFF_ONLY_coverage := coverage
CI_SIGNOFF_ONLY_mutants := mutants

ci-signoff-final-bench ci-signoff-final-coverage ci-signoff-final-mutants: ci-signoff-final-%: final-sources
	signoff run signoff/shaper_final.toml --only $(CI_SIGNOFF_ONLY_$*) --out build/signoff_ci_final_$* \
	  -j $(if $(filter mutants,$*),$(THREADS),2)

final-early: final-place
	signoff run signoff/shaper_final.toml --early $(FINAL_DIR)/pnr/$(notdir $(PNR_PLACED_ODB)) \
	  --out build/signoff_early_final -j $(THREADS)

# The whole sign-off of both revisions: each layout to GDS, the project's own checks on each final
# netlist and database, then every check of the sign-off command, whose figures it records in
# runs/signoff.csv. Every step runs even after a failure.
OWN_CHECKS := scan-flush scan-flush-bad reset-xcheck reset-xcheck-bad clock-check clock-check-bad \
  floorplan-check floorplan-check-bad power-sources-check power-sources-check-bad views views-check-bad
OWN_CHECK_SETTINGS_base := DFT_PLACED_ODB=build/pnr/final.odb
OWN_CHECK_SETTINGS_final := $(FINAL_PNR_SETTINGS) \
  DFT_SYNTH_NETLIST=$(FINAL_SYNTH_NETLIST) DFT_DIR=build/final/dft DFT_PLACED_ODB=build/final/pnr/final.odb \
  POWER_CONFIG=signoff/shaper_final.toml

# signoff-base and signoff-final do the same for one revision. signoff first builds both layouts
# side by side (the final revision's stages in their own folder), then runs the two revisions' own
# checks and sign-off runs side by side; each step runs even after a failure of the other. The
# final revision's [frozen] table reads the base's final database, which the first step has built.
SIGNOFF_CONFIG_base := signoff/shaper.toml
SIGNOFF_CONFIG_final := signoff/shaper_final.toml
SIGNOFF_OUT_base := build/signoff/shaper
SIGNOFF_OUT_final := build/signoff/shaper_final
SIGNOFF_GDS_base := gds
SIGNOFF_GDS_final := final-gds

.PHONY: signoff signoff-base signoff-final own-checks-base own-checks-final
signoff:
	-@$(MAKE) --no-print-directory -j2 -k $(SIGNOFF_GDS_base) $(SIGNOFF_GDS_final)
	-@$(MAKE) --no-print-directory -j2 -k signoff-base signoff-final
	@cat build/own-checks-base.txt build/own-checks-final.txt 2>/dev/null | grep '^own checks' || true
	@for run in shaper shaper_final; do \
	  python3 -c 'import json, sys; print(sys.argv[1] + ": SIGNOFF " + json.load(open(sys.argv[2]))["verdict"])' \
	    $$run build/signoff/$$run/report.json || echo "$$run: no sign-off report"; \
	done
	@grep -q '^own checks, base: [0-9]* passed, 0 failed' build/own-checks-base.txt
	@grep -q '^own checks, final: [0-9]* passed, 0 failed' build/own-checks-final.txt

own-checks-base own-checks-final: own-checks-%:
	@$(MAKE) --no-print-directory $(SIGNOFF_GDS_$*)
	@mkdir -p build
	@{ passed=0; failed=0; \
	  for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $(OWN_CHECK_SETTINGS_base) \
	        $$([ $* = final ] && echo '$(OWN_CHECK_SETTINGS_final)'); then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "OWN CHECK FAILED: $* $$check"; fi; \
	  done; \
	  echo "own checks, $*: $$passed passed, $$failed failed"; } | tee build/own-checks-$*.txt
	@grep -q '^own checks, $*: [0-9]* passed, 0 failed' build/own-checks-$*.txt

signoff-base signoff-final: signoff-%:
	@$(MAKE) --no-print-directory $(SIGNOFF_GDS_$*)
	-@$(MAKE) --no-print-directory own-checks-$*
	-signoff run $(SIGNOFF_CONFIG_$*) --out $(SIGNOFF_OUT_$*) -j $(SIGNOFF_JOBS) --record
	@python3 -c 'import json, sys; print(sys.argv[1] + ": SIGNOFF " + json.load(open(sys.argv[2]))["verdict"])' \
	  $* $(SIGNOFF_OUT_$*)/report.json || echo "$*: no sign-off report"
	@grep -q '^own checks, $*: [0-9]* passed, 0 failed' build/own-checks-$*.txt

# CI
# Every step runs even after a failure, so one landing shows all that broke. A step whose input failed is not run
# and counts as failed. The steps run in six lanes side by side, each a make of its own with its log in
# build/ci-LANE.log and its own count, which ci adds up. A lane that leaves no count has all its steps counted as
# failed.
# The SRAM views and the final revision's patched copy are made once, before the lanes start, because the lanes
# read them. The final lanes run make with -o final-sources, since every final target would otherwise copy and
# patch build/final/src again while the other lanes read it. make does not pass -o down, so final-place runs the
# layout make itself.
CI_LANES := base-signoff base-layout final-bench final-coverage final-mutants final-layout
CI_STEPS_base-signoff := model-check ci-signoff
CI_STEPS_base-layout := synth place early floorplan-check floorplan-check-bad power-sources-check \
  power-sources-check-bad
CI_STEPS_final-bench := ci-signoff-final-bench
CI_STEPS_final-coverage := ci-signoff-final-coverage
CI_STEPS_final-mutants := ci-signoff-final-mutants
CI_STEPS_final-layout := final-synth final-place final-early
CI_KEEP_SOURCES := -o final-sources

# step NAME [MAKE ARGUMENTS], which default to NAME
define CI_STEP
step() { \
  name=$$1; [ $$# -eq 1 ] || shift; \
  if $(MAKE) --no-print-directory "$$@"; then passed=$$((passed + 1)); return 0; fi; \
  failed=$$((failed + 1)); echo "CI STEP FAILED: $$name"; return 1; \
}; \
skip() { failed=$$((failed + $$#)); echo "CI STEPS NOT RUN: $$*"; }
endef

ci:
	@mkdir -p build
	@rm -f $(CI_LANES:%=build/ci-%.log)
	@passed=0; failed=0; $(CI_STEP); \
	count() { \
	  lane=$$1; shift; \
	  cat build/ci-$$lane.log 2>/dev/null || true; \
	  counts=$$(sed -n "s/^ci, $$lane: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p" build/ci-$$lane.log 2>/dev/null || true); \
	  if [ -n "$$counts" ]; then passed=$$((passed + $${counts% *})); failed=$$((failed + $${counts#* })); \
	  else skip "$$@"; fi; \
	}; \
	step sram-views || true; \
	lanes='$(filter base-%,$(CI_LANES))'; \
	if step final-sources; then lanes="$$lanes $(filter final-%,$(CI_LANES))"; fi; \
	$(MAKE) --no-print-directory -j$(words $(CI_LANES)) $$(printf 'ci-lane-%s ' $$lanes) || true; \
	$(foreach lane,$(CI_LANES),count $(lane) $(CI_STEPS_$(lane));) \
	grep -h '^CI STEP' $(CI_LANES:%=build/ci-%.log) 2>/dev/null || true; \
	echo "$$passed passed, $$failed failed" | tee build/ci-summary.txt; \
	[ $$failed -eq 0 ]

# LANES
# Steps after synthesis need its netlist, and the checks need the placed database.
CI_LANE_base-signoff = step model-check || true; step ci-signoff || true
CI_LANE_base-layout = \
  if ! step synth; then skip $(filter-out synth,$(CI_STEPS_base-layout)); \
  elif ! step place; then skip $(filter-out synth place,$(CI_STEPS_base-layout)); \
  else for check in $(filter-out synth place,$(CI_STEPS_base-layout)); do step $$check || true; done; fi
CI_LANE_final-bench = step ci-signoff-final-bench $(CI_KEEP_SOURCES) ci-signoff-final-bench || true
CI_LANE_final-coverage = step ci-signoff-final-coverage $(CI_KEEP_SOURCES) ci-signoff-final-coverage || true
CI_LANE_final-mutants = step ci-signoff-final-mutants $(CI_KEEP_SOURCES) ci-signoff-final-mutants || true
CI_LANE_final-layout = \
  if ! step final-synth $(CI_KEEP_SOURCES) final-synth; then skip final-place final-early; \
  elif ! step final-place $(CI_KEEP_SOURCES) $(FINAL_PNR_SETTINGS) place; then skip final-early; \
  else step final-early $(CI_KEEP_SOURCES) -o final-place final-early || true; fi

.PHONY: $(CI_LANES:%=ci-lane-%)
$(CI_LANES:%=ci-lane-%): ci-lane-%:
	@{ passed=0; failed=0; $(CI_STEP); $(CI_LANE_$*); echo "ci, $*: $$passed passed, $$failed failed"; } \
	  > build/ci-$*.log 2>&1

# PICTURES
# runs/layout.png and runs/congestion.png are generated here from the final database and the
# global-route database, scaled down; make final-picture writes the final revision's as
# runs/final_layout.png and runs/final_congestion.png.
PICTURE_PREFIX ?=
picture: $(PNR_FINAL_ODB)
	QT_QPA_PLATFORM=offscreen PNR_CHECK_ODB=$(PNR_FINAL_ODB) PNR_PICTURE=$(PNR_DIR)/layout.png \
	  openroad -no_init -exit scripts/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PNR_CHECK_ODB=$(PNR_GROUTE_ODB) PNR_PICTURE=$(PNR_DIR)/groute.png \
	  PNR_CONGESTION_PICTURE=$(PNR_DIR)/congestion.png \
	  openroad -no_init -exit scripts/picture.tcl > $(PNR_DIR)/logs/picture_groute.log 2>&1
	convert $(PNR_DIR)/layout.png -resize 1200x runs/$(PICTURE_PREFIX)layout.png
	convert $(PNR_DIR)/congestion.png -resize 1200x runs/$(PICTURE_PREFIX)congestion.png

clean::
	rm -rf build/synth build/sram $(STAMPS) build/signoff_ci build/signoff_early build/signoff_ci_final_* \
	  build/signoff_early_final build/signoff/shaper build/ci-*.log

FORCE:
