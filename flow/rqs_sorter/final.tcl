# M8 AND M9 RESISTANCE
# The platform gives the two mesh layers no resistance, which stops the drop analysis of the final report. These
# are the extraction rules' values, in the units of the platform's own set_layer_rc lines.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
