# Resistance of M8 and M9 for the final report
#
# The platform gives M8 and M9 no resistance, and the final report's static
# drop analysis then stops (PSM-0021: the resistance map has invalid values),
# since the top's grid has straps on both layers up to its bumps. Sheet
# values of the platform's extraction rules, in the units of the platform's
# setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
