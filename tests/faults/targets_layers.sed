# Deliberate test bug: the lane routes signals up to M6, above the partition's layers.
s/^set signal_layers .*/set signal_layers M2-M6/
