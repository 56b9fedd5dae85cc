# FINAL REVISION
# The patches in eco/ apply to a copy of the base's RTL, testbench and design description, the RTL
# patches first, then the testbench patches, then any others, each group in name order. The copy's
# design description then gets paths from the project root, where sign-off and synthesis read it.
FINAL_DIR := build/final
FINAL_SRC := $(FINAL_DIR)/src
FINAL_PATCHES := $(sort $(wildcard eco/*_rtl.patch)) $(sort $(wildcard eco/*_tb.patch)) \
  $(sort $(filter-out %_rtl.patch %_tb.patch,$(wildcard eco/*.patch)))
FINAL_SYNTH_CONFIG := flow/synth/final.mk
FINAL_SYNTH_NETLIST := $(FINAL_DIR)/synth/results/sky130hd/shaper/final/1_2_yosys.v
FINAL_ORFS_SYNTH := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FINAL_SYNTH_CONFIG) \
  WORK_HOME=$(CURDIR)/$(FINAL_DIR)/synth

.PHONY: final-sources final-synth final-place final-cts final-groute final-droute final-eco-repair final-eco-route final-eco final-eco2-repair final-eco2-route final-eco2 final-clock-round final-eco3-repair final-eco3-route final-eco3 final-diodes final-eco4-repair final-eco4-route final-eco4 final-eco5-repair final-eco5-route final-eco5 final-diodes2 final-eco6-repair final-eco6-route final-eco6 final-eco7-repair final-eco7-route final-eco7 final-eco8-repair final-eco8-route final-eco8 final-eco9-repair final-eco9-route final-eco9 final-eco10-repair final-eco10-route final-eco10 final-eco11-repair final-eco11-route final-eco11 final-eco12-repair final-eco12-route final-eco12 final-eco13-repair final-eco13-route final-eco13 final-final final-gds final-views \
  final-picture

final-sources:
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl tb design.json $(FINAL_SRC)/
	for patch in $(FINAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(FINAL_SRC) < $$patch; \
	done
	python3 scripts/final_design.py $(FINAL_SRC)

# SYNTHESIS
# The digest takes the copy's file list, not its whole design description, so that a change to the
# testbench's list of runs does not lay the final revision out again.
FINAL_RTL_LIST = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(FINAL_SRC)/design.json)

$(STAMPS)/final_synth.sum: final-sources FORCE | $(SRAM_VIEWS)
	$(call digest,final_synth,$(FINAL_SRC)/rtl/*.sv $(SYNTH_CONFIG) $(FINAL_SYNTH_CONFIG) \
	  $(SRAM_VIEWS),$(SYNTH_SETTINGS) $(FINAL_RTL_LIST))

$(FINAL_SYNTH_NETLIST): $(STAMPS)/final_synth.sum
	$(FINAL_ORFS_SYNTH) clean_synth
	$(FINAL_ORFS_SYNTH) synth
	@grep -E ' cells$$|Chip area' $(FINAL_DIR)/synth/reports/sky130hd/shaper/final/synth_stat.txt

final-synth: $(FINAL_SYNTH_NETLIST)

# LAYOUT
# The base's stages on the final netlist, in a folder of their own: the same floorplan script gives
# the base's outline, pins, macros and grid, which sign-off's [frozen] table compares with the
# base's database. At the base's placement density of 0.60 the final netlist left 181 overflows in
# the middle of the channel (x 1,539 to 1,573 um) and global routing stopped with GRT-0232 in its
# antenna repair, so the final revision spreads its cells to 0.45. At 0.45 the legalizer then
# failed on eight long-wire buffers over the SRAMs (DPL-0036), so its stages run through the hook
# of flow/stage_hook.tcl, which moves such cells to the macro's edge first.
FINAL_PLACE_DENSITY := 0.45
# The own checks of make signoff run with the same settings, since every stage's hash holds them.
# Its second to ninth rounds leave the setup repair out, since it stopped with signal 11 on this
# revision's fifth-round database (flow/eco_setup_moves.tcl; runs, record 23) and, after the
# activation's mend, on its second-round database (runs, record 26). Its eighth and ninth
# rounds are its own (PNR_ECO8_KIND = ports, flow/eco_repair_late.tcl): faster delay cells and
# earlier launch clocks on setup misses, a buffer for a slew miss, and the late port registers'
# clocks one tree level higher (runs, record 25), with the slowest stages of a setup miss upsized
# (runs, record 27). Its tenth round buffers the pins over the antenna rule and its eleventh routes
# the tie nets over it with a jumper at the pin, its twelfth puts diodes at the pins still over it
# and its thirteenth buffers those still over it (flow/pnr.mk); the final stage fills the
# thirteenth round's database.
FINAL_PNR_SETTINGS := PNR_DIR=$(FINAL_DIR)/pnr PNR_NETLIST=$(FINAL_SYNTH_NETLIST) PNR_REVISION=final \
  PNR_PLACE_DENSITY=$(FINAL_PLACE_DENSITY) PNR_STAGE_HOOK=flow/stage_hook.tcl PNR_FINAL_INPUT=9_eco13 PNR_ECO5_INPUT=9_eco4 \
  PNR_ECO_SETUP_REPAIR=0 PNR_ECO_EARLY_SETUP_REPAIR=0 PNR_ECO8_KIND=ports
FINAL_PNR := $(MAKE) --no-print-directory $(FINAL_PNR_SETTINGS)

final-place final-cts final-groute final-droute final-eco-repair final-eco-route final-eco final-eco2-repair final-eco2-route final-eco2 final-clock-round final-eco3-repair final-eco3-route final-eco3 final-diodes final-eco4-repair final-eco4-route final-eco4 final-eco5-repair final-eco5-route final-eco5 final-diodes2 final-eco6-repair final-eco6-route final-eco6 final-eco7-repair final-eco7-route final-eco7 final-eco8-repair final-eco8-route final-eco8 final-eco9-repair final-eco9-route final-eco9 final-eco10-repair final-eco10-route final-eco10 final-eco11-repair final-eco11-route final-eco11 final-eco12-repair final-eco12-route final-eco12 final-eco13-repair final-eco13-route final-eco13 final-final final-gds final-views: final-%: final-synth
	$(FINAL_PNR) $*

final-picture: final-synth
	$(FINAL_PNR) picture PICTURE_PREFIX=final_

clean::
	rm -rf $(FINAL_SRC) $(FINAL_DIR)/synth $(FINAL_DIR)/pnr $(STAMPS)/final_synth.sum
