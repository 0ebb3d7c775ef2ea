# M8 and M9 resistance for the final report's drop analysis
# The platform gives these layers no resistance, which stops the analysis;
# the values are the extraction rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
