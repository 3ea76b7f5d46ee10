# hand-off views for chip integration

PYTHON ?= python3
HANDOFF_BUILD ?= build/handoff
TAP_TABLE_INPUTS = scripts/tap_table.py rtl/jtag_tap.sv rtl/memory_bist.sv rtl/klt_tracker.sv \
  rtl/patch_ram.sv rtl/template_ram.sv doc/interface.rst

.PHONY: tap-table

tap-table: $(HANDOFF_BUILD)/tap_instructions.rst

# The committed copy views/tap_instructions.rst is held to this file by the
# sign-off rebuilt check. Refresh it with the same script after an RTL change.
$(HANDOFF_BUILD)/tap_instructions.rst: $(TAP_TABLE_INPUTS)
	$(PYTHON) scripts/tap_table.py --output $@
