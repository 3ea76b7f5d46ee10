# hand-off views for chip integration

PYTHON ?= python3
HANDOFF_BUILD ?= build/handoff
TAP_TABLE_RTL ?= rtl
TAP_TABLE_INPUTS = scripts/tap_table.py $(addprefix $(TAP_TABLE_RTL)/,jtag_tap.sv memory_bist.sv klt_tracker.sv \
  patch_ram.sv template_ram.sv) doc/interface.rst

.PHONY: tap-table

tap-table: $(HANDOFF_BUILD)/tap_instructions.rst

# The committed copy views/tap_instructions.rst is held to this file by the
# sign-off rebuilt check. Refresh it with the same script after an RTL change.
$(HANDOFF_BUILD)/tap_instructions.rst: $(TAP_TABLE_INPUTS)
	$(PYTHON) scripts/tap_table.py --tap $(TAP_TABLE_RTL)/jtag_tap.sv --bist $(TAP_TABLE_RTL)/memory_bist.sv \
	  --top $(TAP_TABLE_RTL)/klt_tracker.sv --rtl $(TAP_TABLE_RTL) --output $@
