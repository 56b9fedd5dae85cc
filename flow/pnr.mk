# LAYOUT STAGES AFTER SYNTHESIS
FLOW_HOME ?= /opt/orfs/flow
PNR_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
PNR_DIR ?= build/pnr
PNR_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/results/sky130hd/shaper/base/1_2_yosys.v)
PNR_SDC ?= constraints/shaper_func.sdc
PNR_MACRO_DIR ?= build/sram
PNR_MACRO_VIEWS ?= $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8,\
  $(PNR_MACRO_DIR)/$(macro).lef $(PNR_MACRO_DIR)/$(macro).lib)

# SETTINGS
PYTHON_EXE ?= python3
PNR_THREADS ?= 4
PNR_ROUTE_THREADS ?= 8
PNR_PLACE_DENSITY ?= 0.60
PNR_CHANNEL ?= 320.0
PNR_MAX_ROUTING_LAYER ?= met4

PNR_FLOORPLAN_ODB = $(PNR_DIR)/2_floorplan.odb
PNR_SCAN_ODB = $(PNR_DIR)/3_scan.odb
PNR_PDN_ODB = $(PNR_DIR)/4_pdn.odb
PNR_PLACED_ODB = $(PNR_DIR)/6_place.odb
PNR_CTS_ODB = $(PNR_DIR)/7_cts.odb
PNR_GROUTE_ODB = $(PNR_DIR)/8_groute.odb
PNR_DROUTE_ODB = $(PNR_DIR)/9_droute.odb
PNR_ECO_REPAIR_ODB = $(PNR_DIR)/9_eco_repair.odb
PNR_ECO_ROUTE_ODB = $(PNR_DIR)/9_eco_route.odb
PNR_ECO_ODB = $(PNR_DIR)/9_eco.odb
PNR_ECO2_REPAIR_ODB = $(PNR_DIR)/9_eco2_repair.odb
PNR_ECO2_ROUTE_ODB = $(PNR_DIR)/9_eco2_route.odb
PNR_ECO2_ODB = $(PNR_DIR)/9_eco2.odb
PNR_CLOCK_ROUND_ODB = $(PNR_DIR)/9_clock.odb
PNR_ECO3_REPAIR_ODB = $(PNR_DIR)/9_eco3_repair.odb
PNR_ECO3_ROUTE_ODB = $(PNR_DIR)/9_eco3_route.odb
PNR_ECO3_ODB = $(PNR_DIR)/9_eco3.odb
PNR_DIODES_ODB = $(PNR_DIR)/9_diodes.odb
PNR_ECO4_REPAIR_ODB = $(PNR_DIR)/9_eco4_repair.odb
PNR_ECO4_ROUTE_ODB = $(PNR_DIR)/9_eco4_route.odb
PNR_ECO4_ODB = $(PNR_DIR)/9_eco4.odb
PNR_ECO5_REPAIR_ODB = $(PNR_DIR)/9_eco5_repair.odb
PNR_ECO5_ROUTE_ODB = $(PNR_DIR)/9_eco5_route.odb
PNR_ECO5_ODB = $(PNR_DIR)/9_eco5.odb
PNR_FINAL_ODB = $(PNR_DIR)/final.odb
PNR_FINAL_GDS = $(PNR_DIR)/final.gds

PNR_SETTINGS = $(PNR_THREADS) $(PNR_ROUTE_THREADS) $(PNR_CHANNEL) $(PNR_PLACE_DENSITY) $(PNR_MAX_ROUTING_LAYER) $(PNR_PLATFORM_DIR)
PNR_ENV = PLATFORM_DIR=$(PNR_PLATFORM_DIR) PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) \
  PNR_SDC=$(PNR_SDC) PNR_MACRO_DIR=$(PNR_MACRO_DIR) PNR_THREADS=$(PNR_THREADS) \
  PNR_ROUTE_THREADS=$(PNR_ROUTE_THREADS) \
  PNR_PLACE_DENSITY=$(PNR_PLACE_DENSITY) PNR_CHANNEL=$(PNR_CHANNEL) PNR_MAX_ROUTING_LAYER=$(PNR_MAX_ROUTING_LAYER) \
  PNR_FINAL_INPUT=$(PNR_FINAL_INPUT) QT_QPA_PLATFORM=offscreen

# PNR_STAGE_HOOK, when set, names a script that runs each stage script (given to it as
# PNR_STAGE_SCRIPT) inside itself; the final revision's stages run through flow/stage_hook.tcl.
PNR_STAGE_HOOK ?=

# A stage runs again only when the content of its inputs or the settings change, whatever
# their dates: the hash of both is kept beside the stage's database.
# $(call pnr_stage,stage,script[,stage environment])
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	@hash=$$( { cat $(filter-out pnr-force,$^) $(PNR_STAGE_HOOK); echo '$(PNR_SETTINGS)'; $(if $(3),echo '$(3)';) } | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $(PNR_DIR)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(PNR_DIR)/$(1).stamp; \
	  echo "$(1): openroad $(2), log in $(PNR_DIR)/logs/$(1).log"; \
	  if ! $(PNR_ENV) $(3) PNR_STAGE_SCRIPT=$(2) openroad -no_init -exit $(or $(PNR_STAGE_HOOK),$(2)) \
	    > $(PNR_DIR)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; \
	  fi; \
	  echo $$hash > $(PNR_DIR)/$(1).stamp; \
	fi
endef

.PHONY: pnr-force floorplan scan pdn place cts groute droute eco-repair eco-route eco eco2-repair eco2-route eco2 clock-round eco3-repair eco3-route eco3 diodes eco4-repair eco4-route eco4 eco5-repair eco5-route eco5 diodes2 eco6-repair eco6-route eco6 eco7-repair eco7-route eco7 eco8-repair eco8-route eco8 eco9-repair eco9-route eco9 eco10-repair eco10-route eco10 eco11-repair eco11-route eco11 eco12-repair eco12-route eco12 eco13-repair eco13-route eco13 final gds floorplan-check floorplan-check-bad \
  clock-check clock-check-bad

$(PNR_FLOORPLAN_ODB): flow/floorplan.tcl flow/common.tcl $(PNR_NETLIST) $(PNR_MACRO_VIEWS) pnr-force
	$(call pnr_stage,2_floorplan,flow/floorplan.tcl)

$(PNR_SCAN_ODB): flow/scan.tcl flow/common.tcl $(PNR_FLOORPLAN_ODB) pnr-force
	$(call pnr_stage,3_scan,flow/scan.tcl)

$(PNR_PDN_ODB): flow/pdn.tcl flow/common.tcl $(PNR_SCAN_ODB) pnr-force
	$(call pnr_stage,4_pdn,flow/pdn.tcl)

$(PNR_PLACED_ODB): flow/place.tcl flow/common.tcl $(PNR_PDN_ODB) $(PNR_SDC) pnr-force
	$(call pnr_stage,6_place,flow/place.tcl)

$(PNR_CTS_ODB): flow/cts.tcl flow/clock_balance.tcl flow/common.tcl $(PNR_PLACED_ODB) $(PNR_SDC) pnr-force
	$(call pnr_stage,7_cts,flow/cts.tcl)

$(PNR_GROUTE_ODB): flow/groute.tcl flow/common.tcl $(PNR_CTS_ODB) $(PNR_SDC) pnr-force
	$(call pnr_stage,8_groute,flow/groute.tcl)

$(PNR_DROUTE_ODB): flow/droute.tcl flow/common.tcl $(PNR_GROUTE_ODB) pnr-force
	$(call pnr_stage,9_droute,flow/droute.tcl)

# ECO ROUNDS
# Each round repairs on the extracted wires of the routed database before it (flow/eco_repair.tcl),
# then routes the changed nets in detail among the kept wires (flow/eco_route.tcl), then puts in
# diodes on the nets over the antenna rule and routes their nets again (flow/eco.tcl); each routing
# runs flow/eco_droute.tcl in a process of its own. The second round repairs what the first one's
# new wires left.
ECO_ROUTE_SCRIPTS = flow/eco_attempts.tcl flow/eco_droute.tcl

# PNR_ECO_EARLY_SETUP_REPAIR = 0 leaves the setup repair out of the second to fifth rounds as well,
# each round's script then running through flow/eco_no_setup.tcl (the final revision sets it: its
# second round's setup repair stopped with signal 11 in a pin swap, as its fifth round's had).
PNR_ECO_EARLY_SETUP_REPAIR ?=
eco_early_script = $(if $(PNR_ECO_EARLY_SETUP_REPAIR),flow/eco_no_setup.tcl,$(1))
eco_early_env = $(if $(PNR_ECO_EARLY_SETUP_REPAIR), PNR_ECO_SETUP_REPAIR=$(PNR_ECO_EARLY_SETUP_REPAIR) PNR_ECO_ROUND_SCRIPT=$(1))
ECO_EARLY_SCRIPTS = $(if $(PNR_ECO_EARLY_SETUP_REPAIR),flow/eco_no_setup.tcl flow/eco_setup_moves.tcl)
ECO_SCRIPTS = flow/eco_setup.tcl flow/eco_close.tcl flow/eco_report.tcl flow/extract.tcl flow/extract_spef.tcl flow/common.tcl $(PNR_SDC)

$(PNR_ECO_REPAIR_ODB): flow/eco_repair.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_DROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco_repair,flow/eco_repair.tcl,PNR_ECO_INPUT=9_droute PNR_ECO_STAGE=9_eco)

$(PNR_ECO_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco)

# Diode rounds after the ECO's routing (flow/eco.tcl): none, for both revisions. In each round an
# attempt that had stopped on a pin without an access point was repeated with the wires of that
# pin's cell taken off, and the router did not route those nets again: the base's round stopped
# with DRT-0206 (checkConnectivity) on such a reset net, and the final revision's round, which took
# its nets over the antenna rule from 220 to 18, left six nets without wires, one of them a clock
# leaf (sign-off's parasitics check; runs, record 20).
PNR_ECO_ANTENNA_ROUNDS ?= 0

$(PNR_ECO_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco,flow/eco.tcl,PNR_ECO_STAGE=9_eco PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))

$(PNR_ECO2_REPAIR_ODB): flow/eco_repair.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_ECO_ODB) $(ECO_EARLY_SCRIPTS) pnr-force
	$(call pnr_stage,9_eco2_repair,$(call eco_early_script,flow/eco_repair.tcl),PNR_ECO_INPUT=9_eco PNR_ECO_STAGE=9_eco2$(call eco_early_env,flow/eco_repair.tcl))

$(PNR_ECO2_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO2_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco2_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco2)

$(PNR_ECO2_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO2_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco2,flow/eco.tcl,PNR_ECO_STAGE=9_eco2 PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))

# CLOCK ROUND
# The clock drivers whose register clock pins are over the slew limit on the second round's
# extracted wires are copied beside their sinks or moved to them (flow/eco_clock.tcl), and a third
# repair round times, repairs and routes what that changed.
$(PNR_CLOCK_ROUND_ODB): flow/eco_clock.tcl flow/clock_clone.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_ECO2_ODB) pnr-force
	$(call pnr_stage,9_clock,flow/eco_clock.tcl,PNR_ECO_INPUT=9_eco2 PNR_ECO_STAGE=9_clock)

$(PNR_ECO3_REPAIR_ODB): flow/eco_repair.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_CLOCK_ROUND_ODB) $(ECO_EARLY_SCRIPTS) pnr-force
	$(call pnr_stage,9_eco3_repair,$(call eco_early_script,flow/eco_repair.tcl),PNR_ECO_INPUT=9_clock PNR_ECO_STAGE=9_eco3$(call eco_early_env,flow/eco_repair.tcl))

$(PNR_ECO3_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO3_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco3_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco3)

$(PNR_ECO3_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO3_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco3,flow/eco.tcl,PNR_ECO_STAGE=9_eco3 PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))

# DIODE ROUNDS
# Diodes on the nets over the antenna rule of an ECO round's routed database (PNR_DIODE_INPUT), their
# nets routed again along that round's repair guides (flow/eco_diodes.tcl).
PNR_DIODE_INPUT ?= 9_eco3
PNR_DIODE_ROUNDS ?= 2
$(PNR_DIODES_ODB): flow/eco_diodes.tcl flow/open_nets.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_DIR)/$(PNR_DIODE_INPUT).odb pnr-force
	$(call pnr_stage,9_diodes,flow/eco_diodes.tcl,PNR_ECO_STAGE=9_diodes PNR_DIODE_INPUT=$(PNR_DIODE_INPUT) \
	  PNR_DIODE_GUIDES=$(PNR_DIR)/$(PNR_DIODE_INPUT)_repair.guide PNR_DIODE_ROUNDS=$(PNR_DIODE_ROUNDS))

# FOURTH ROUND
# A repair round after the diodes, on signal wire estimates scaled to the extraction
# (flow/eco_repair_rc.tcl), routed and reported like the others.
PNR_ECO4_INPUT ?= 9_diodes
$(PNR_ECO4_REPAIR_ODB): flow/eco_repair_rc.tcl flow/eco_repair.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_DIR)/$(PNR_ECO4_INPUT).odb $(ECO_EARLY_SCRIPTS) pnr-force
	$(call pnr_stage,9_eco4_repair,$(call eco_early_script,flow/eco_repair_rc.tcl),PNR_ECO_INPUT=$(PNR_ECO4_INPUT) PNR_ECO_STAGE=9_eco4$(call eco_early_env,flow/eco_repair_rc.tcl))

$(PNR_ECO4_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO4_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco4_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco4)

$(PNR_ECO4_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO4_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco4,flow/eco.tcl,PNR_ECO_STAGE=9_eco4 PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))

# FIFTH ROUND
# The fourth round's repair without the low-power clock inverters (flow/eco_repair_nolp.tcl), after
# clock delay cells ahead of the port registers that the clock reaches early and buffers at the SRAM
# read data pins near their load limit (flow/eco_repair_edits.tcl).
# PNR_ECO5_INPUT names the round it starts from: the base's third round (the diode stage and the fourth
# round are left out of the base's chain), the final revision's fourth (flow/final.mk).
PNR_ECO5_INPUT ?= 9_eco3
$(PNR_ECO5_REPAIR_ODB): flow/eco_repair_edits.tcl flow/clock_clone.tcl flow/eco_port_clock.tcl flow/eco_macro_loads.tcl flow/port_registers.tcl flow/eco_repair_nolp.tcl \
  flow/eco_repair_rc.tcl flow/eco_repair.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_DIR)/$(PNR_ECO5_INPUT).odb $(ECO_EARLY_SCRIPTS) pnr-force
	$(call pnr_stage,9_eco5_repair,$(call eco_early_script,flow/eco_repair_edits.tcl),PNR_ECO_INPUT=$(PNR_ECO5_INPUT) PNR_ECO_STAGE=9_eco5$(call eco_early_env,flow/eco_repair_edits.tcl))

$(PNR_ECO5_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO5_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco5_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco5)

$(PNR_ECO5_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO5_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco5,flow/eco.tcl,PNR_ECO_STAGE=9_eco5 PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))

# SECOND DIODE STAGE
# The diode stage's script on the fifth round's routed database, along that round's repair guides.
PNR_DIODES2_ODB = $(PNR_DIR)/9_diodes2.odb
$(PNR_DIODES2_ODB): flow/eco_diodes.tcl flow/open_nets.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO5_ODB) pnr-force
	$(call pnr_stage,9_diodes2,flow/eco_diodes.tcl,PNR_ECO_STAGE=9_diodes2 PNR_DIODE_INPUT=9_eco5 \
	  PNR_DIODE_GUIDES=$(PNR_DIR)/9_eco5_repair.guide PNR_DIODE_ROUNDS=$(PNR_DIODE_ROUNDS))

# SIXTH ROUND
# The fifth round's repair without its edits, after diodes at the pins that the fifth round's
# antenna report marks over the rule (flow/eco_repair_diodes.tcl), since repair_antennas stopped
# with signal 11 in the second diode stage. PNR_ECO_SETUP_REPAIR = 0 leaves the setup repair out of
# this round and the next (flow/eco_setup_moves.tcl; the final revision sets it).
PNR_ECO_SETUP_REPAIR ?=
PNR_ECO_SETUP_ENV = $(if $(PNR_ECO_SETUP_REPAIR),PNR_ECO_SETUP_REPAIR=$(PNR_ECO_SETUP_REPAIR))
PNR_ECO6_REPAIR_ODB = $(PNR_DIR)/9_eco6_repair.odb
PNR_ECO6_ROUTE_ODB = $(PNR_DIR)/9_eco6_route.odb
PNR_ECO6_ODB = $(PNR_DIR)/9_eco6.odb
$(PNR_ECO6_REPAIR_ODB): flow/eco_repair_diodes.tcl flow/eco_setup_moves.tcl flow/eco_pin_diodes.tcl flow/eco_repair_nolp.tcl \
  flow/eco_repair_rc.tcl flow/eco_repair.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_ECO5_ODB) pnr-force
	$(call pnr_stage,9_eco6_repair,flow/eco_repair_diodes.tcl,PNR_ECO_INPUT=9_eco5 PNR_ECO_STAGE=9_eco6 \
	  PNR_DIODE_REPORT=$(PNR_DIR)/reports/9_eco5_antenna.rpt $(PNR_ECO_SETUP_ENV))

$(PNR_ECO6_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO6_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco6_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco6)

$(PNR_ECO6_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO6_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco6,flow/eco.tcl,PNR_ECO_STAGE=9_eco6 PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))

# SEVENTH ROUND
# The same repair after a buffer and a diode at each pin that the sixth round's antenna report
# still marks over the rule, tied pins left out (flow/eco_repair_antenna.tcl).
PNR_ECO7_REPAIR_ODB = $(PNR_DIR)/9_eco7_repair.odb
PNR_ECO7_ROUTE_ODB = $(PNR_DIR)/9_eco7_route.odb
PNR_ECO7_ODB = $(PNR_DIR)/9_eco7.odb
$(PNR_ECO7_REPAIR_ODB): flow/eco_repair_antenna.tcl flow/eco_antenna_buffers.tcl flow/eco_setup_moves.tcl flow/eco_pin_diodes.tcl \
  flow/eco_repair_nolp.tcl flow/eco_repair_rc.tcl flow/eco_repair.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_ECO6_ODB) pnr-force
	$(call pnr_stage,9_eco7_repair,flow/eco_repair_antenna.tcl,PNR_ECO_INPUT=9_eco6 PNR_ECO_STAGE=9_eco7 \
	  PNR_DIODE_REPORT=$(PNR_DIR)/reports/9_eco6_antenna.rpt $(PNR_ECO_SETUP_ENV))

$(PNR_ECO7_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO7_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco7_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco7)

$(PNR_ECO7_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO7_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco7,flow/eco.tcl,PNR_ECO_STAGE=9_eco7 PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))

# EIGHTH ROUND
# PNR_ECO8_KIND chooses the round: "tie" for the base, "ports" for the final revision (flow/final.mk).
PNR_ECO8_KIND ?= tie
PNR_ECO8_REPAIR_ODB = $(PNR_DIR)/9_eco8_repair.odb
PNR_ECO8_ROUTE_ODB = $(PNR_DIR)/9_eco8_route.odb
PNR_ECO8_ODB = $(PNR_DIR)/9_eco8.odb
ifeq ($(PNR_ECO8_KIND),tie)
# Each tie net that the seventh round's antenna report still marks over the rule is routed again
# with its long run on met2 and met3 and a met4 jumper at the pin: new guides and met4 obstructions
# beside them (flow/eco_tie_guides.tcl), the route among the kept wires with the obstructions taken
# out after it (flow/eco_tie_route.tcl), and the report stage of the other rounds. No cell moves.
$(PNR_ECO8_REPAIR_ODB): flow/eco_tie_guides.tcl flow/eco_pin_diodes.tcl $(PNR_ECO7_ODB) pnr-force
	$(call pnr_stage,9_eco8_repair,flow/eco_tie_guides.tcl,PNR_ECO_INPUT=9_eco7 PNR_ECO_STAGE=9_eco8 \
	  PNR_DIODE_REPORT=$(PNR_DIR)/reports/9_eco7_antenna.rpt PNR_TIE_GUIDES_INPUT=$(PNR_DIR)/9_eco7_repair.guide)

$(PNR_ECO8_ROUTE_ODB): flow/eco_tie_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO8_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco8_route,flow/eco_tie_route.tcl,PNR_ECO_STAGE=9_eco8)
else ifeq ($(PNR_ECO8_KIND),ports)
# The seventh round's repair after three edits (flow/eco_repair_late.tcl): a faster hold delay cell
# on a setup miss, a buffer at the driver of a net whose far pin is over the slew limit, and the
# clock of each late port register moved one tree level higher; routed like the other rounds.
$(PNR_ECO8_REPAIR_ODB): flow/eco_repair_late.tcl flow/eco_late_ports.tcl flow/port_registers_scan.tcl flow/eco_port_clock.tcl \
  flow/port_registers.tcl flow/eco_setup_moves.tcl flow/eco_repair_nolp.tcl flow/eco_repair_rc.tcl flow/eco_repair.tcl \
  flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_ECO7_ODB) pnr-force
	$(call pnr_stage,9_eco8_repair,flow/eco_repair_late.tcl,PNR_ECO_INPUT=9_eco7 PNR_ECO_STAGE=9_eco8 $(PNR_ECO_SETUP_ENV))

$(PNR_ECO8_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO8_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco8_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco8)
else
$(error PNR_ECO8_KIND is "$(PNR_ECO8_KIND)", not tie or ports)
endif

$(PNR_ECO8_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO8_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco8,flow/eco.tcl,PNR_ECO_STAGE=9_eco8 PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))

# NINTH ROUND
# The base trims its clock tree's ends into the specification's skew (flow/eco_repair_trim.tcl);
# the final revision runs its eighth round again on that round's routed result
# (flow/eco_repair_late.tcl).
PNR_ECO9_REPAIR_ODB = $(PNR_DIR)/9_eco9_repair.odb
PNR_ECO9_ROUTE_ODB = $(PNR_DIR)/9_eco9_route.odb
PNR_ECO9_ODB = $(PNR_DIR)/9_eco9.odb
ifeq ($(PNR_ECO8_KIND),tie)
$(PNR_ECO9_REPAIR_ODB): flow/eco_repair_trim.tcl flow/eco_clock_trim.tcl flow/eco_late_ports.tcl flow/port_registers_scan.tcl \
  flow/eco_port_clock.tcl flow/port_registers.tcl flow/eco_repair_nolp.tcl flow/eco_repair_rc.tcl flow/eco_repair.tcl \
  flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_ECO8_ODB) pnr-force
	$(call pnr_stage,9_eco9_repair,flow/eco_repair_trim.tcl,PNR_ECO_INPUT=9_eco8 PNR_ECO_STAGE=9_eco9 $(PNR_ECO_SETUP_ENV))
else
$(PNR_ECO9_REPAIR_ODB): flow/eco_repair_late.tcl flow/eco_late_ports.tcl flow/port_registers_scan.tcl flow/eco_port_clock.tcl \
  flow/port_registers.tcl flow/eco_setup_moves.tcl flow/eco_repair_nolp.tcl flow/eco_repair_rc.tcl flow/eco_repair.tcl \
  flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_ECO8_ODB) pnr-force
	$(call pnr_stage,9_eco9_repair,flow/eco_repair_late.tcl,PNR_ECO_INPUT=9_eco8 PNR_ECO_STAGE=9_eco9 $(PNR_ECO_SETUP_ENV))
endif

$(PNR_ECO9_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO9_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco9_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco9)

$(PNR_ECO9_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO9_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco9,flow/eco.tcl,PNR_ECO_STAGE=9_eco9 PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))

# TENTH AND ELEVENTH ROUNDS
# The base's tenth and eleventh rounds each trim its tree once more, after diodes at the pins that
# the round before's antenna report marks (flow/eco_repair_trim_diodes.tcl), on that round's
# routed result: its routing moves a few sinks out of the window again. Neither is on the way to the
# base's final stage (PNR_FINAL_INPUT below).
# The final revision's tenth round puts a buffer and a diode at each pin that its ninth round's
# antenna report marks over the rule, tied pins left out (flow/eco_repair_antenna.tcl, the seventh
# round's script): its ninth round's slew buffer, beside the driver, left the far SRAM address pin
# over both the slew limit and the antenna rule. Its eleventh round routes each tie net still over
# the rule with a jumper at the pin (flow/eco_tie_guides.tcl and flow/eco_tie_route.tcl, the base's
# eighth round): contract 1's unused read port ties (runs, record 27).
PNR_ECO10_REPAIR_ODB = $(PNR_DIR)/9_eco10_repair.odb
PNR_ECO10_ROUTE_ODB = $(PNR_DIR)/9_eco10_route.odb
PNR_ECO10_ODB = $(PNR_DIR)/9_eco10.odb
PNR_ECO11_REPAIR_ODB = $(PNR_DIR)/9_eco11_repair.odb
PNR_ECO11_ROUTE_ODB = $(PNR_DIR)/9_eco11_route.odb
PNR_ECO11_ODB = $(PNR_DIR)/9_eco11.odb
PNR_ECO12_REPAIR_ODB = $(PNR_DIR)/9_eco12_repair.odb
PNR_ECO12_ROUTE_ODB = $(PNR_DIR)/9_eco12_route.odb
PNR_ECO12_ODB = $(PNR_DIR)/9_eco12.odb
PNR_ECO13_REPAIR_ODB = $(PNR_DIR)/9_eco13_repair.odb
PNR_ECO13_ROUTE_ODB = $(PNR_DIR)/9_eco13_route.odb
PNR_ECO13_ODB = $(PNR_DIR)/9_eco13.odb
ifeq ($(PNR_ECO8_KIND),tie)
$(PNR_ECO10_REPAIR_ODB): flow/eco_repair_trim_diodes.tcl flow/eco_clock_trim.tcl flow/eco_late_ports.tcl flow/eco_pin_diodes.tcl \
  flow/port_registers_scan.tcl flow/eco_port_clock.tcl flow/port_registers.tcl flow/eco_repair_nolp.tcl flow/eco_repair_rc.tcl \
  flow/eco_repair.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_ECO9_ODB) pnr-force
	$(call pnr_stage,9_eco10_repair,flow/eco_repair_trim_diodes.tcl,PNR_ECO_INPUT=9_eco9 PNR_ECO_STAGE=9_eco10 \
	  PNR_DIODE_REPORT=$(PNR_DIR)/reports/9_eco9_antenna.rpt $(PNR_ECO_SETUP_ENV))

$(PNR_ECO11_REPAIR_ODB): flow/eco_repair_trim_diodes.tcl flow/eco_clock_trim.tcl flow/eco_late_ports.tcl flow/eco_pin_diodes.tcl \
  flow/port_registers_scan.tcl flow/eco_port_clock.tcl flow/port_registers.tcl flow/eco_repair_nolp.tcl flow/eco_repair_rc.tcl \
  flow/eco_repair.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_ECO10_ODB) pnr-force
	$(call pnr_stage,9_eco11_repair,flow/eco_repair_trim_diodes.tcl,PNR_ECO_INPUT=9_eco10 PNR_ECO_STAGE=9_eco11 \
	  PNR_DIODE_REPORT=$(PNR_DIR)/reports/9_eco10_antenna.rpt $(PNR_ECO_SETUP_ENV))

$(PNR_ECO11_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO11_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco11_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco11)
else
$(PNR_ECO10_REPAIR_ODB): flow/eco_repair_antenna.tcl flow/eco_antenna_buffers.tcl flow/eco_setup_moves.tcl flow/eco_pin_diodes.tcl \
  flow/eco_repair_nolp.tcl flow/eco_repair_rc.tcl flow/eco_repair.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_ECO9_ODB) pnr-force
	$(call pnr_stage,9_eco10_repair,flow/eco_repair_antenna.tcl,PNR_ECO_INPUT=9_eco9 PNR_ECO_STAGE=9_eco10 \
	  PNR_DIODE_REPORT=$(PNR_DIR)/reports/9_eco9_antenna.rpt $(PNR_ECO_SETUP_ENV))

$(PNR_ECO11_REPAIR_ODB): flow/eco_tie_guides.tcl flow/eco_pin_diodes.tcl $(PNR_ECO10_ODB) pnr-force
	$(call pnr_stage,9_eco11_repair,flow/eco_tie_guides.tcl,PNR_ECO_INPUT=9_eco10 PNR_ECO_STAGE=9_eco11 \
	  PNR_DIODE_REPORT=$(PNR_DIR)/reports/9_eco10_antenna.rpt PNR_TIE_GUIDES_INPUT=$(PNR_DIR)/9_eco10_repair.guide)

$(PNR_ECO11_ROUTE_ODB): flow/eco_tie_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO11_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco11_route,flow/eco_tie_route.tcl,PNR_ECO_STAGE=9_eco11)

# TWELFTH ROUND (final revision)
# Diodes at the pins that the eleventh round's antenna report marks over the rule
# (flow/eco_repair_diodes.tcl, the sixth round's script): the tie routes' detailed routing left a
# register's data net over it (runs, record 27).
$(PNR_ECO12_REPAIR_ODB): flow/eco_repair_diodes.tcl flow/eco_setup_moves.tcl flow/eco_pin_diodes.tcl flow/eco_repair_nolp.tcl \
  flow/eco_repair_rc.tcl flow/eco_repair.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_ECO11_ODB) pnr-force
	$(call pnr_stage,9_eco12_repair,flow/eco_repair_diodes.tcl,PNR_ECO_INPUT=9_eco11 PNR_ECO_STAGE=9_eco12 \
	  PNR_DIODE_REPORT=$(PNR_DIR)/reports/9_eco11_antenna.rpt $(PNR_ECO_SETUP_ENV))

$(PNR_ECO12_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO12_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco12_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco12)

$(PNR_ECO12_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO12_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco12,flow/eco.tcl,PNR_ECO_STAGE=9_eco12 PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))

# THIRTEENTH ROUND (final revision)
# A buffer and a diode at each pin that the twelfth round's antenna report still marks
# (flow/eco_repair_antenna.tcl): the diode beside that register's data pin left its met1 over the
# side-area rule, since the net's new route gave the gate a longer met1 piece (runs, record 27).
$(PNR_ECO13_REPAIR_ODB): flow/eco_repair_antenna.tcl flow/eco_antenna_buffers.tcl flow/eco_setup_moves.tcl flow/eco_pin_diodes.tcl \
  flow/eco_repair_nolp.tcl flow/eco_repair_rc.tcl flow/eco_repair.tcl flow/clock_balance.tcl $(ECO_SCRIPTS) $(PNR_ECO12_ODB) pnr-force
	$(call pnr_stage,9_eco13_repair,flow/eco_repair_antenna.tcl,PNR_ECO_INPUT=9_eco12 PNR_ECO_STAGE=9_eco13 \
	  PNR_DIODE_REPORT=$(PNR_DIR)/reports/9_eco12_antenna.rpt $(PNR_ECO_SETUP_ENV))

$(PNR_ECO13_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO13_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco13_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco13)

$(PNR_ECO13_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO13_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco13,flow/eco.tcl,PNR_ECO_STAGE=9_eco13 PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))
endif

$(PNR_ECO10_ROUTE_ODB): flow/eco_route.tcl $(ECO_ROUTE_SCRIPTS) $(PNR_ECO10_REPAIR_ODB) pnr-force
	$(call pnr_stage,9_eco10_route,flow/eco_route.tcl,PNR_ECO_STAGE=9_eco10)

$(PNR_ECO10_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO10_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco10,flow/eco.tcl,PNR_ECO_STAGE=9_eco10 PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))

$(PNR_ECO11_ODB): flow/eco.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_SCRIPTS) $(PNR_ECO11_ROUTE_ODB) pnr-force
	$(call pnr_stage,9_eco11,flow/eco.tcl,PNR_ECO_STAGE=9_eco11 PNR_ECO_ANTENNA_ROUNDS=$(PNR_ECO_ANTENNA_ROUNDS))

# PNR_FINAL_INPUT names the stage whose database the final stage fills: the base's ninth ECO
# round's, whose repair trims the clock tree's ends and mends the pins that the eighth round left
# over a limit (the final revision's thirteenth, flow/final.mk). The base's chain runs the rounds
# eco to eco3, eco5 to eco9: on its layout of the present RTL each ECO routing took 15 to 80
# minutes, so the diode stage, the fourth round and the tenth and eleventh rounds are left out of
# it (runs, record 28).
PNR_FINAL_INPUT ?= 9_eco9
$(PNR_FINAL_ODB): flow/final.tcl flow/common.tcl $(PNR_DIR)/$(PNR_FINAL_INPUT).odb pnr-force
	$(call pnr_stage,final,flow/final.tcl)

# GDS
# KLayout reads the LEF paths of its technology file from the DEF's folder, and without them the
# stream loses its vias with only a warning.
PNR_GDS_FILES = $(PNR_PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
  $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8,\
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

$(PNR_FINAL_GDS): $(PNR_FINAL_ODB)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_PLATFORM_DIR)/sky130hd.lyt \
	  --output $(PNR_DIR)/klayout.lyt --reference-dir $(PNR_DIR) \
	  --lef-files $(PNR_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PNR_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(filter %.lef,$(PNR_MACRO_VIEWS))
	klayout -zz -rd design_name=shaper -rd in_def=$(PNR_DIR)/final.def -rd in_files="$(PNR_GDS_FILES)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(PNR_DIR)/final.new.gds -rd tech_file=$(PNR_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/gds.log; exit 1; }
	@if grep -q -i 'warning' $(PNR_DIR)/logs/gds.log; then grep -i warning $(PNR_DIR)/logs/gds.log | head; \
	  echo "the stream gave warnings"; exit 1; fi
	mv $(PNR_DIR)/final.new.gds $@

floorplan: $(PNR_FLOORPLAN_ODB)
scan: $(PNR_SCAN_ODB)
pdn: $(PNR_PDN_ODB)
place: $(PNR_PLACED_ODB)
cts: $(PNR_CTS_ODB)
groute: $(PNR_GROUTE_ODB)
droute: $(PNR_DROUTE_ODB)
eco-repair: $(PNR_ECO_REPAIR_ODB)
eco-route: $(PNR_ECO_ROUTE_ODB)
eco: $(PNR_ECO_ODB)
eco2-repair: $(PNR_ECO2_REPAIR_ODB)
eco2-route: $(PNR_ECO2_ROUTE_ODB)
eco2: $(PNR_ECO2_ODB)
clock-round: $(PNR_CLOCK_ROUND_ODB)
eco3-repair: $(PNR_ECO3_REPAIR_ODB)
eco3-route: $(PNR_ECO3_ROUTE_ODB)
eco3: $(PNR_ECO3_ODB)
diodes: $(PNR_DIODES_ODB)
eco4-repair: $(PNR_ECO4_REPAIR_ODB)
eco4-route: $(PNR_ECO4_ROUTE_ODB)
eco4: $(PNR_ECO4_ODB)
eco5-repair: $(PNR_ECO5_REPAIR_ODB)
eco5-route: $(PNR_ECO5_ROUTE_ODB)
eco5: $(PNR_ECO5_ODB)
diodes2: $(PNR_DIODES2_ODB)
eco6-repair: $(PNR_ECO6_REPAIR_ODB)
eco6-route: $(PNR_ECO6_ROUTE_ODB)
eco6: $(PNR_ECO6_ODB)
eco7-repair: $(PNR_ECO7_REPAIR_ODB)
eco7-route: $(PNR_ECO7_ROUTE_ODB)
eco7: $(PNR_ECO7_ODB)
eco8-repair: $(PNR_ECO8_REPAIR_ODB)
eco8-route: $(PNR_ECO8_ROUTE_ODB)
eco8: $(PNR_ECO8_ODB)
eco9-repair: $(PNR_ECO9_REPAIR_ODB)
eco9-route: $(PNR_ECO9_ROUTE_ODB)
eco9: $(PNR_ECO9_ODB)
eco10-repair: $(PNR_ECO10_REPAIR_ODB)
eco10-route: $(PNR_ECO10_ROUTE_ODB)
eco10: $(PNR_ECO10_ODB)
eco11-repair: $(PNR_ECO11_REPAIR_ODB)
eco11-route: $(PNR_ECO11_ROUTE_ODB)
eco11: $(PNR_ECO11_ODB)
eco12-repair: $(PNR_ECO12_REPAIR_ODB)
eco12-route: $(PNR_ECO12_ROUTE_ODB)
eco12: $(PNR_ECO12_ODB)
eco13-repair: $(PNR_ECO13_REPAIR_ODB)
eco13-route: $(PNR_ECO13_ROUTE_ODB)
eco13: $(PNR_ECO13_ODB)
final: $(PNR_FINAL_ODB)
gds: $(PNR_FINAL_GDS)

# FLOORPLAN AND SCAN CHECK
# PNR_REVISION picks the utilization target. A failure under a key without a colon in the pending
# file counts as a listed miss.
PNR_REVISION ?= base
PNR_PENDING ?= signoff/pending
PNR_CHECK_ENV = $(PNR_ENV) PNR_REVISION=$(PNR_REVISION) PNR_PENDING=$(PNR_PENDING)

floorplan-check: $(PNR_PLACED_ODB)
	$(PNR_CHECK_ENV) PNR_CHECK_ODB=$(PNR_PLACED_ODB) openroad -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a copy with one north pin moved to the east edge, and on the placed
# database when the pending file lacks the utilization row.
floorplan-check-bad: $(PNR_PLACED_ODB)
	$(PNR_ENV) PNR_CHECK_ODB=$(PNR_PLACED_ODB) PNR_BROKEN_ODB=$(PNR_DIR)/broken.odb \
	  openroad -no_init -exit scripts/break_floorplan.tcl
	@if $(PNR_CHECK_ENV) PNR_CHECK_ODB=$(PNR_DIR)/broken.odb openroad -no_init -exit \
	    scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_broken.log 2>&1; then \
	  echo "floorplan check passed a broken floorplan"; exit 1; \
	elif grep -q '^FAIL pin/arrival_valid' $(PNR_DIR)/logs/check_broken.log; then \
	  grep '^FAIL' $(PNR_DIR)/logs/check_broken.log; \
	  echo "floorplan check rejected the broken floorplan, as it must"; \
	else \
	  tail -n 20 $(PNR_DIR)/logs/check_broken.log; \
	  echo "floorplan check stopped without finding the moved pin"; exit 1; \
	fi
	grep -v '^utilization[[:space:]]' $(PNR_PENDING) > $(PNR_DIR)/pending_unlisted || test $$? -eq 1
	@if cmp -s $(PNR_PENDING) $(PNR_DIR)/pending_unlisted; then \
	  echo "$(PNR_PENDING) has no utilization row to leave out"; exit 1; \
	elif $(PNR_CHECK_ENV) PNR_PENDING=$(PNR_DIR)/pending_unlisted PNR_CHECK_ODB=$(PNR_PLACED_ODB) openroad -no_init \
	    -exit scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_unlisted.log 2>&1; then \
	  echo "floorplan check passed an unlisted utilization miss"; exit 1; \
	elif grep -q '^FAIL utilization: .*[^)]$$' $(PNR_DIR)/logs/check_unlisted.log; then \
	  grep -E '^FAIL|^[0-9]+ passed' $(PNR_DIR)/logs/check_unlisted.log; \
	  echo "floorplan check rejected the unlisted utilization miss, as it must"; \
	else \
	  tail -n 20 $(PNR_DIR)/logs/check_unlisted.log; \
	  echo "floorplan check stopped without finding the unlisted utilization miss"; exit 1; \
	fi

# CLOCK TREE CHECK
# Skew over the core_clk sinks and the port registers' offset from the mean arrival, on the tree
# stage's database, and on the final one once it exists.
PNR_CLOCK_ODB ?= $(if $(wildcard $(PNR_FINAL_ODB)),$(PNR_FINAL_ODB),$(PNR_CTS_ODB))

clock-check: $(PNR_CLOCK_ODB)
	$(PNR_ENV) PNR_CHECK_ODB=$(PNR_CLOCK_ODB) openroad -no_init -exit scripts/clock_skew.tcl \
	  > $(PNR_DIR)/logs/clock_check.log 2>&1 || { grep -E '^(PASS|FAIL)|clock check' $(PNR_DIR)/logs/clock_check.log; \
	  tail -n 5 $(PNR_DIR)/logs/clock_check.log; exit 1; }
	@grep -E '^(PASS|FAIL)|^parasitics|sinks:|registers:|clock check' $(PNR_DIR)/logs/clock_check.log

# The check must fail on a copy with eight delay cells ahead of the queue SRAM's clock pin.
clock-check-bad: $(PNR_CTS_ODB)
	$(PNR_ENV) PNR_CHECK_ODB=$(PNR_CTS_ODB) PNR_BROKEN_ODB=$(PNR_DIR)/broken_clock.odb \
	  openroad -no_init -exit scripts/break_clock.tcl > $(PNR_DIR)/logs/break_clock.log 2>&1
	@if $(PNR_ENV) PNR_CHECK_ODB=$(PNR_DIR)/broken_clock.odb openroad -no_init -exit \
	    scripts/clock_skew.tcl > $(PNR_DIR)/logs/clock_check_broken.log 2>&1; then \
	  echo "clock check passed a broken tree"; exit 1; \
	elif grep -q '^FAIL skew_slow: .*u_queue.u_macro/clk0' $(PNR_DIR)/logs/clock_check_broken.log; then \
	  grep '^FAIL' $(PNR_DIR)/logs/clock_check_broken.log; \
	  echo "clock check rejected the broken tree, as it must"; \
	else \
	  tail -n 20 $(PNR_DIR)/logs/clock_check_broken.log; \
	  echo "clock check stopped without finding the late SRAM clock"; exit 1; \
	fi
