include tools/sim.mk
include scripts/scan_shift.mk

XCHECK_RTL ?= rtl
XCHECK_WORK ?= build/xcheck
XCHECK_FILES = $(XCHECK_RTL)/audio_pkg.sv $(filter-out $(XCHECK_RTL)/audio_pkg.sv,$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
	$(sort $(wildcard sim/*.sv)) tb/xcheck_tb.sv

.PHONY: xcheck

# no control output of the array may be unknown after reset
xcheck:
	$(call four_state_simulation,xcheck_tb,$(XCHECK_WORK)/xcheck.log,$(XCHECK_FILES))
	grep '^xcheck:' $(XCHECK_WORK)/xcheck.log
	grep -q '^xcheck: .* outputs' $(XCHECK_WORK)/xcheck.log
