# NETLIST CHECKS OF OUR OWN
PDK_ROOT ?= /opt/pdk
DFT_DIR ?= build/dft
DFT_PLACED_ODB ?= $(or $(PNR_PLACED_ODB),build/pnr/6_place.odb)
DFT_NETLIST ?= $(DFT_DIR)/shaper_placed.v
DFT_SYNTH_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/results/sky130hd/shaper/base/1_2_yosys.v)
DFT_XCHECK_NETLIST ?= $(if $(wildcard $(DFT_PLACED_ODB)),$(DFT_NETLIST),$(DFT_SYNTH_NETLIST))
DFT_KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
DFT_SRAM_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
DFT_SETTINGS = $(shell iverilog -V 2>&1 | head -n 1) $(PDK_ROOT)

# Edits for the broken copies. The constants sit inside single quotes in the shell.
DFT_LOW := 1'\''b0
DFT_HIGH := 1'\''b1
DFT_DATA_CUT_EDIT := 0,/\.SCD(/ s/\.SCD([^)]*)/.SCD($(DFT_LOW))/
DFT_ENABLE_LOW_EDIT := /^ *sky130_fd_sc_hd__s[a-z]*df/ { flop = 1 } \
  flop && !done && sub(/\.SCE\([^)]*\)/, ".SCE($(DFT_LOW))") { done = 1 } /;/ { flop = 0 } { print }
DFT_RESET_CUT_EDIT := /^ *sky130_fd_sc_hd__s\?df[a-z]*_[0-9]* \\u_core_reset_sync\.release_stage\[[01]\]/,/;/ \
  s/\.RESET_B([^)]*)/.RESET_B($(DFT_HIGH))/

.PHONY: dft-force scan-flush reset-xcheck scan-flush-bad reset-xcheck-bad

# CONTENT STAMPS
# A check runs again only when the digest of its inputs and settings changes. The digest file is
# rewritten only then, and a check leaves its pass file only when it passes.
# $(call dft_digest,name,files,settings)
define dft_digest
	@mkdir -p $(DFT_DIR)
	@{ sha256sum $(2); echo '$(3)'; } > $(DFT_DIR)/$(1).sum.new
	@if cmp -s $(DFT_DIR)/$(1).sum.new $(DFT_DIR)/$(1).sum; then rm $(DFT_DIR)/$(1).sum.new; \
	else mv $(DFT_DIR)/$(1).sum.new $(DFT_DIR)/$(1).sum; fi
endef

# $(call dft_run,name,command): prints the log and fails with the command
define dft_run
	@mkdir -p $(DFT_DIR)/logs
	@rm -f $@
	@if $(2) > $(DFT_DIR)/logs/$(1).log 2>&1; then cat $(DFT_DIR)/logs/$(1).log; \
	else cat $(DFT_DIR)/logs/$(1).log; echo "$(1) failed, log in $(DFT_DIR)/logs/$(1).log"; exit 1; fi
	@touch $@
endef

# $(call dft_expect_failure,name,command,reason): passes only if the command fails, completes its
# summary and prints the reason
define dft_expect_failure
	@mkdir -p $(DFT_DIR)/logs
	@if $(2) > $(DFT_DIR)/logs/$(1).log 2>&1; then \
	  cat $(DFT_DIR)/logs/$(1).log; echo "$(1): the check passed a broken netlist"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(DFT_DIR)/logs/$(1).log
	@grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(DFT_DIR)/logs/$(1).log || \
	  { echo "$(1): the check did not complete"; exit 1; }
	@grep -qE '$(3)' $(DFT_DIR)/logs/$(1).log || { echo "$(1): the check failed for another reason"; exit 1; }
	@echo "$(1): rejected, as it must be"
endef

# NETLIST FROM THE PLACED DATABASE
$(DFT_DIR)/netlist.sum: $(DFT_PLACED_ODB) dft-force
	$(call dft_digest,netlist,$(DFT_PLACED_ODB),$(shell openroad -version))

$(DFT_NETLIST): $(DFT_DIR)/netlist.sum
	@mkdir -p $(DFT_DIR)/logs
	openroad -no_init -no_splash -exit <(printf 'read_db %s\nwrite_verilog %s\n' $(DFT_PLACED_ODB) $@.new) \
	  > $(DFT_DIR)/logs/write_netlist.log 2>&1
	mv $@.new $@

# SCAN SHIFT
$(DFT_DIR)/scan_flush.sum: $(DFT_NETLIST) dft-force
	$(call dft_digest,scan_flush,$(DFT_NETLIST) scripts/scan_flush.py tb/scan_flush_tb.sv $(DFT_SRAM_MODELS) \
	  $(DFT_KIT_MODELS),$(DFT_SETTINGS))

$(DFT_DIR)/scan_flush.pass: $(DFT_DIR)/scan_flush.sum
	$(call dft_run,scan_flush,python3 scripts/scan_flush.py $(DFT_NETLIST) --build $(DFT_DIR)/scan_flush)

scan-flush: $(DFT_DIR)/scan_flush.pass
	@echo "scan-flush: $$(tail -n 1 $(DFT_DIR)/logs/scan_flush.log)"

# RESET IN FOUR STATES
$(DFT_DIR)/reset_xcheck.sum: $(DFT_XCHECK_NETLIST) dft-force
	$(call dft_digest,reset_xcheck,$(DFT_XCHECK_NETLIST) scripts/reset_xcheck.sh tb/reset_xcheck_tb.sv \
	  $(DFT_SRAM_MODELS) $(DFT_KIT_MODELS),$(DFT_SETTINGS))

$(DFT_DIR)/reset_xcheck.pass: $(DFT_DIR)/reset_xcheck.sum
	$(call dft_run,reset_xcheck,scripts/reset_xcheck.sh $(DFT_XCHECK_NETLIST) $(DFT_DIR)/reset_xcheck)

reset-xcheck: $(DFT_DIR)/reset_xcheck.pass
	@echo "reset-xcheck: $$(tail -n 1 $(DFT_DIR)/logs/reset_xcheck.log)"

# BROKEN NETLISTS
# Two copies for the flush: the first scan flop in the file loses its scan data input, which the
# trace must find, and the first scan flop keeps its scan enable tied low, which only the shift
# simulation can find.
$(DFT_DIR)/scan_flush_bad.sum: $(DFT_NETLIST) dft-force
	$(call dft_digest,scan_flush_bad,$(DFT_NETLIST) scripts/scan_flush.py tb/scan_flush_tb.sv $(DFT_SRAM_MODELS) \
	  $(DFT_KIT_MODELS),$(DFT_SETTINGS))

$(DFT_DIR)/scan_flush_bad.pass: $(DFT_DIR)/scan_flush_bad.sum
	@rm -f $@
	@mkdir -p $(DFT_DIR)/bad
	sed '$(DFT_DATA_CUT_EDIT)' $(DFT_NETLIST) > $(DFT_DIR)/bad/scan_data_cut.v
	awk '$(DFT_ENABLE_LOW_EDIT)' $(DFT_NETLIST) > $(DFT_DIR)/bad/scan_enable_low.v
	! cmp -s $(DFT_NETLIST) $(DFT_DIR)/bad/scan_data_cut.v
	! cmp -s $(DFT_NETLIST) $(DFT_DIR)/bad/scan_enable_low.v
	$(call dft_expect_failure,scan_flush_data_cut,python3 scripts/scan_flush.py $(DFT_DIR)/bad/scan_data_cut.v \
	  --build $(DFT_DIR)/bad/scan_data_cut,^FAIL chain [0-7] .*(reaches|ends on))
	$(call dft_expect_failure,scan_flush_enable_low,python3 scripts/scan_flush.py $(DFT_DIR)/bad/scan_enable_low.v \
	  --build $(DFT_DIR)/bad/scan_enable_low,^FAIL chain [0-7] .*shift wrong)
	@touch $@

scan-flush-bad: $(DFT_DIR)/scan_flush_bad.pass
	@echo "scan-flush-bad: both broken netlists rejected"

# The core reset synchronizer's flops lose their reset, so the core reset never reaches the
# scheduler and its outputs must stay unknown.
$(DFT_DIR)/reset_xcheck_bad.sum: $(DFT_XCHECK_NETLIST) dft-force
	$(call dft_digest,reset_xcheck_bad,$(DFT_XCHECK_NETLIST) scripts/reset_xcheck.sh tb/reset_xcheck_tb.sv \
	  $(DFT_SRAM_MODELS) $(DFT_KIT_MODELS),$(DFT_SETTINGS))

$(DFT_DIR)/reset_xcheck_bad.pass: $(DFT_DIR)/reset_xcheck_bad.sum
	@rm -f $@
	@mkdir -p $(DFT_DIR)/bad
	sed '$(DFT_RESET_CUT_EDIT)' $(DFT_XCHECK_NETLIST) > $(DFT_DIR)/bad/reset_cut.v
	! cmp -s $(DFT_XCHECK_NETLIST) $(DFT_DIR)/bad/reset_cut.v
	$(call dft_expect_failure,reset_xcheck_reset_cut,scripts/reset_xcheck.sh $(DFT_DIR)/bad/reset_cut.v \
	  $(DFT_DIR)/bad/reset_cut,^FAIL (arrival_ready|free_valid|release_ready|depart_valid) )
	@touch $@

reset-xcheck-bad: $(DFT_DIR)/reset_xcheck_bad.pass
	@echo "reset-xcheck-bad: broken netlist rejected"

dft-force:
