# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on the top's M8 and M9 mesh (PSM-0021) without one. The
# values are the ones of the platform's extraction rules, in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
