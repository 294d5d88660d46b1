# FOUR-STATE RESET CHECK

XCHECK_DIR := build/xcheck
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: xcheck xcheck-fails

xcheck:
	@tests/xcheck/run.sh $(XCHECK_DIR)/rtl $(XCHECK_RTL)

# BROKEN COPY
# The reset of the pix_hs register is removed in a copy of refresh, and the bench must report it.
$(XCHECK_DIR)/broken/refresh.sv: rtl/refresh.sv
	mkdir -p $(@D)
	sed '/^ *pix_hs <= 1.b1;$$/d' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" -eq 1

xcheck-fails: $(XCHECK_DIR)/broken/refresh.sv
	@tests/xcheck/run.sh $(XCHECK_DIR)/broken $(patsubst rtl/refresh.sv,$<,$(XCHECK_RTL)); status=$$?; \
	if [ $$status -ne 1 ]; then echo "xcheck-fails: expected XCHECK FAIL, exit $$status"; exit 1; fi; \
	grep -q '^XCHECK FAIL pix_hs' $(XCHECK_DIR)/broken/run.log || \
		{ echo "xcheck-fails: the failure does not name pix_hs"; exit 1; }
