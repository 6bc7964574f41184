# ROUTING LAYERS
# The top routes M1 to M7; the partitions use M1 to M6 beneath, and M8 and M9 carry power.
set top_signal_layers M2-M7
set top_clock_layers M4-M7
