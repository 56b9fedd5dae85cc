# HAND-OFF VIEWS
# The views of a revision come from its routed database and GDS alone. PNR_VIEWS_ODB and PNR_VIEWS_GDS can name a
# routed database kept outside the layout stages, which is then taken as it is.
PNR_VIEWS_ODB ?= $(PNR_FINAL_ODB)
PNR_VIEWS_GDS ?= $(PNR_FINAL_GDS)
PNR_VIEWS_DIR = $(PNR_DIR)/views
PNR_VIEWS_WORK = $(PNR_DIR)/views_work
PNR_VIEWS_ENV = $(PNR_ENV) PNR_VIEWS_ODB=$(PNR_VIEWS_ODB) PNR_VIEWS_DIR=$(PNR_VIEWS_DIR)

PNR_VIEWS_CORNERS := ss tt ff
PNR_VIEWS_CORNER_ss := slow
PNR_VIEWS_CORNER_tt := typical
PNR_VIEWS_CORNER_ff := fast
PNR_VIEWS_MODEL_SDC = $(PNR_VIEWS_WORK)/shaper_func_model.sdc

PNR_VIEWS = $(addprefix $(PNR_VIEWS_DIR)/shaper,.gds .lef .v _pg.v _pins.csv _func.sdc _shift.sdc \
  $(foreach corner,$(PNR_VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: views views-check views-check-bad

# The timing model sessions take four threads each, so the views are built one at a time even under make -j.
.NOTPARALLEL: views

# CONTENT STAMPS
# A view is written again only when the digest of its inputs changes, whatever their dates.
# $(call views_digest,name,files)
define views_digest
	@mkdir -p $(PNR_VIEWS_WORK)
	@sha256sum $(2) > $(PNR_VIEWS_WORK)/$(1).sum.new
	@if cmp -s $(PNR_VIEWS_WORK)/$(1).sum.new $(PNR_VIEWS_WORK)/$(1).sum; then rm $(PNR_VIEWS_WORK)/$(1).sum.new; \
	else mv $(PNR_VIEWS_WORK)/$(1).sum.new $(PNR_VIEWS_WORK)/$(1).sum; fi
endef

$(PNR_VIEWS_WORK)/extract.sum: $(PNR_VIEWS_ODB) flow/extract.tcl flow/extract_spef.tcl pnr-force
	$(call views_digest,extract,$(filter-out pnr-force,$^))

$(PNR_VIEWS_WORK)/views.sum: $(PNR_VIEWS_ODB) $(PNR_VIEWS_GDS) flow/views.mk flow/views.tcl flow/views_corner.tcl \
  flow/common.tcl constraints/shaper_func.sdc constraints/shaper_shift.sdc $(PNR_MACRO_VIEWS) pnr-force
	$(call views_digest,views,$(filter-out pnr-force,$^))

# PARASITICS
$(foreach corner,$(PNR_VIEWS_CORNERS),$(PNR_VIEWS_DIR)/shaper_$(corner).spef) &: $(PNR_VIEWS_WORK)/extract.sum
	@mkdir -p $(PNR_VIEWS_DIR) $(PNR_DIR)/logs
	@echo "views: extraction of $(PNR_VIEWS_ODB), log in $(PNR_DIR)/logs/views_extract.log"
	@$(PNR_ENV) PNR_EXTRACT_ODB=$(PNR_VIEWS_ODB) PNR_EXTRACT_DIR=$(PNR_VIEWS_WORK)/spef openroad -no_init -exit \
	  flow/extract_spef.tcl > $(PNR_DIR)/logs/views_extract.log 2>&1 || \
	  { tail -n 30 $(PNR_DIR)/logs/views_extract.log; exit 1; }
	$(foreach corner,$(PNR_VIEWS_CORNERS),mv $(PNR_VIEWS_WORK)/spef/$(PNR_VIEWS_CORNER_$(corner)).spef \
	  $(PNR_VIEWS_DIR)/shaper_$(corner).spef;)

# ABSTRACT, NETLISTS AND PIN ORDER
$(addprefix $(PNR_VIEWS_DIR)/shaper,.lef .v _pg.v _pins.csv) &: $(PNR_VIEWS_WORK)/views.sum
	@mkdir -p $(PNR_VIEWS_DIR) $(PNR_DIR)/logs
	@echo "views: abstract, netlists and pin order, log in $(PNR_DIR)/logs/views.log"
	@$(PNR_VIEWS_ENV) openroad -no_init -exit flow/views.tcl > $(PNR_DIR)/logs/views.log 2>&1 || \
	  { tail -n 30 $(PNR_DIR)/logs/views.log; exit 1; }

# TIMING MODELS
# The models read the function mode's constraints without set_driving_cell and set_load. write_timing_model counts
# the clock port's driving cell into every arc. It also takes the output loads away, but a load that the timer has
# already seen stays in the reduced parasitics of the output nets, so each clock-to-output table would count it twice
# (78 ps at ss). Each corner has a session of its own.
$(PNR_VIEWS_MODEL_SDC): constraints/shaper_func.sdc $(PNR_VIEWS_WORK)/views.sum
	grep -q '^set_driving_cell' $<
	grep -q '^set_load' $<
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@
	! grep -q -e 'set_driving_cell' -e 'set_load' $@

$(PNR_VIEWS_DIR)/shaper_%.lib: $(PNR_VIEWS_DIR)/shaper_%.spef $(PNR_VIEWS_MODEL_SDC) $(PNR_VIEWS_WORK)/views.sum
	@echo "views: $* timing model, log in $(PNR_DIR)/logs/views_$*.log"
	@$(PNR_VIEWS_ENV) PNR_VIEWS_CORNER=$(PNR_VIEWS_CORNER_$*) PNR_VIEWS_SPEF=$< PNR_VIEWS_SDC=$(PNR_VIEWS_MODEL_SDC) \
	  PNR_VIEWS_LIBERTY=$(PNR_VIEWS_WORK)/shaper_$*.lib openroad -no_init -exit flow/views_corner.tcl \
	  > $(PNR_DIR)/logs/views_$*.log 2>&1 || { tail -n 30 $(PNR_DIR)/logs/views_$*.log; exit 1; }
	mv $(PNR_VIEWS_WORK)/shaper_$*.lib $@

# LAYOUT AND CONSTRAINTS
$(PNR_VIEWS_DIR)/shaper.gds: $(PNR_VIEWS_WORK)/views.sum
	@mkdir -p $(@D)
	cp $(PNR_VIEWS_GDS) $@

$(PNR_VIEWS_DIR)/shaper_%.sdc: constraints/shaper_%.sdc $(PNR_VIEWS_WORK)/views.sum
	@mkdir -p $(@D)
	cp $< $@

# CHECK
views: $(PNR_VIEWS)
	@mkdir -p $(PNR_DIR)/logs
	python3 scripts/check_views.py $(PNR_VIEWS_DIR) | tee $(PNR_DIR)/logs/views_check.log

views-check:
	@mkdir -p $(PNR_DIR)/logs
	python3 scripts/check_views.py $(PNR_VIEWS_DIR) | tee $(PNR_DIR)/logs/views_check.log

# The check must fail on a copy whose abstract lacks the pin arrival_valid and which has no typical SPEF.
views-check-bad: $(PNR_VIEWS)
	rm -rf $(PNR_VIEWS_WORK)/broken
	cp -rl $(PNR_VIEWS_DIR) $(PNR_VIEWS_WORK)/broken
	sed '/^  PIN arrival_valid$$/,/^  END arrival_valid$$/d' $(PNR_VIEWS_DIR)/shaper.lef > $(PNR_VIEWS_WORK)/shaper.lef
	@if cmp -s $(PNR_VIEWS_DIR)/shaper.lef $(PNR_VIEWS_WORK)/shaper.lef; then \
	  echo "the abstract has no pin arrival_valid to drop"; exit 1; fi
	mv $(PNR_VIEWS_WORK)/shaper.lef $(PNR_VIEWS_WORK)/broken/shaper.lef
	rm $(PNR_VIEWS_WORK)/broken/shaper_tt.spef
	@if python3 scripts/check_views.py $(PNR_VIEWS_WORK)/broken > $(PNR_DIR)/logs/views_check_broken.log 2>&1; then \
	  echo "views check passed a broken view set"; exit 1; \
	elif grep -q '^FAIL lef/pins: .*missing arrival_valid' $(PNR_DIR)/logs/views_check_broken.log && \
	    grep -q '^FAIL files/shaper_tt.spef: missing' $(PNR_DIR)/logs/views_check_broken.log; then \
	  grep -E '^FAIL|^[0-9]+ passed' $(PNR_DIR)/logs/views_check_broken.log; \
	  echo "views check rejected the broken view set, as it must"; \
	  rm -rf $(PNR_VIEWS_WORK)/broken; \
	else \
	  tail -n 20 $(PNR_DIR)/logs/views_check_broken.log; \
	  echo "views check stopped without finding the dropped pin and the missing SPEF"; exit 1; \
	fi
