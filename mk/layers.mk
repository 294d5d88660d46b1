# SIGNAL LAYERS
# The specification puts signals on Metal1 to Metal5. The sign-off's routing check counts the
# ports too, and the ports of this chip are its bond pads, on TopMetal2; this check reads the
# routed wires and vias of every regular net in the final DEF instead, ports and supply nets left
# out (signoff/pending, routing).

LAYERS_DIR := build/layers

.PHONY: signal-layers signal-layers-fails

signal-layers: $(BUILD_DIR)/final.def scripts/signal_layers.py
	@python3 scripts/signal_layers.py $(BUILD_DIR)/final.def

# BAD INPUT
# A copy of the DEF whose first routed regular net starts with a wire on TopMetal1 must fail on
# that net.
signal-layers-fails: $(BUILD_DIR)/final.def scripts/signal_layers.py
	@mkdir -p $(LAYERS_DIR)
	@awk '/^NETS / { nets = 1 } nets && !done && sub(/\+ ROUTED Metal/, "+ ROUTED TopMetal1 ( 0 0 ) ( 100 * ) NEW Metal") { done = 1 } { print }' \
	  $(BUILD_DIR)/final.def > $(LAYERS_DIR)/altered.def
	@status=0; python3 scripts/signal_layers.py $(LAYERS_DIR)/altered.def > $(LAYERS_DIR)/altered.log || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "signal-layers-fails: expected exit 1, got $$status"; exit 1; fi; \
	  grep '^FAIL .* on TopMetal1$$' $(LAYERS_DIR)/altered.log
