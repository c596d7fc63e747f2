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

COLUMN_TEST_RTL ?= rtl
COLUMN_TEST_LOG ?= build/unit/channel_column.log
COLUMN_TEST_FILES = $(COLUMN_TEST_RTL)/audio_pkg.sv $(COLUMN_TEST_RTL)/channel_column.sv tb/channel_column_tb.sv

.PHONY: column-test

# the four column lookups, chained as in the array, against a model by channel number
column-test:
	$(call four_state_simulation,channel_column_tb,$(COLUMN_TEST_LOG),$(COLUMN_TEST_FILES))
	grep '^channel_column_tb: PASS' $(COLUMN_TEST_LOG)
