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
PNR_THREADS ?= 4
PNR_PLACE_DENSITY ?= 0.60
PNR_MAX_ROUTING_LAYER ?= met4
PNR_UTILIZATION_LIMIT ?= 46.0

PNR_FLOORPLAN_ODB = $(PNR_DIR)/2_floorplan.odb
PNR_SCAN_ODB = $(PNR_DIR)/3_scan.odb
PNR_PDN_ODB = $(PNR_DIR)/4_pdn.odb
PNR_PLACED_ODB = $(PNR_DIR)/6_place.odb

PNR_SETTINGS = $(PNR_THREADS) $(PNR_PLACE_DENSITY) $(PNR_MAX_ROUTING_LAYER) $(PNR_PLATFORM_DIR)
PNR_ENV = PLATFORM_DIR=$(PNR_PLATFORM_DIR) PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) \
  PNR_SDC=$(PNR_SDC) PNR_MACRO_DIR=$(PNR_MACRO_DIR) PNR_THREADS=$(PNR_THREADS) \
  PNR_PLACE_DENSITY=$(PNR_PLACE_DENSITY) PNR_MAX_ROUTING_LAYER=$(PNR_MAX_ROUTING_LAYER) \
  PNR_UTILIZATION_LIMIT=$(PNR_UTILIZATION_LIMIT) \
  QT_QPA_PLATFORM=offscreen

# A stage runs again only when the content of its inputs or the settings change, whatever
# their dates: the hash of both is kept beside the stage's database.
# $(call pnr_stage,stage,script)
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	@hash=$$( { cat $(filter-out pnr-force,$^); echo '$(PNR_SETTINGS)'; } | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $(PNR_DIR)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(PNR_DIR)/$(1).stamp; \
	  echo "$(1): openroad $(2), log in $(PNR_DIR)/logs/$(1).log"; \
	  if ! $(PNR_ENV) openroad -no_init -exit $(2) > $(PNR_DIR)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; \
	  fi; \
	  echo $$hash > $(PNR_DIR)/$(1).stamp; \
	fi
endef

.PHONY: pnr-force floorplan scan pdn place floorplan-check floorplan-check-bad

$(PNR_FLOORPLAN_ODB): flow/floorplan.tcl flow/common.tcl $(PNR_NETLIST) $(PNR_MACRO_VIEWS) pnr-force
	$(call pnr_stage,2_floorplan,flow/floorplan.tcl)

$(PNR_SCAN_ODB): flow/scan.tcl flow/common.tcl $(PNR_FLOORPLAN_ODB) pnr-force
	$(call pnr_stage,3_scan,flow/scan.tcl)

$(PNR_PDN_ODB): flow/pdn.tcl flow/common.tcl $(PNR_SCAN_ODB) pnr-force
	$(call pnr_stage,4_pdn,flow/pdn.tcl)

$(PNR_PLACED_ODB): flow/place.tcl flow/common.tcl $(PNR_PDN_ODB) $(PNR_SDC) pnr-force
	$(call pnr_stage,6_place,flow/place.tcl)

floorplan: $(PNR_FLOORPLAN_ODB)
scan: $(PNR_SCAN_ODB)
pdn: $(PNR_PDN_ODB)
place: $(PNR_PLACED_ODB)

# FLOORPLAN AND SCAN CHECK
floorplan-check: $(PNR_PLACED_ODB)
	$(PNR_ENV) PNR_CHECK_ODB=$(PNR_PLACED_ODB) openroad -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a copy with one north pin moved to the east edge.
floorplan-check-bad: $(PNR_PLACED_ODB)
	$(PNR_ENV) PNR_CHECK_ODB=$(PNR_PLACED_ODB) PNR_BROKEN_ODB=$(PNR_DIR)/broken.odb \
	  openroad -no_init -exit scripts/break_floorplan.tcl
	@if $(PNR_ENV) PNR_CHECK_ODB=$(PNR_DIR)/broken.odb openroad -no_init -exit \
	    scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_broken.log 2>&1; then \
	  echo "floorplan check passed a broken floorplan"; exit 1; \
	elif grep -q '^FAIL pin/arrival_valid' $(PNR_DIR)/logs/check_broken.log; then \
	  grep '^FAIL' $(PNR_DIR)/logs/check_broken.log; \
	  echo "floorplan check rejected the broken floorplan, as it must"; \
	else \
	  tail -n 20 $(PNR_DIR)/logs/check_broken.log; \
	  echo "floorplan check stopped without finding the moved pin"; exit 1; \
	fi
