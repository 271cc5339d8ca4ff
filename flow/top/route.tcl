# Top routing settings

# Global route capacity reserve on every layer
set layer_adjustment 0.25

# Detailed route iterations
set route_iterations 64

# Antenna repair rounds after detailed routing
set antenna_iterations 3

# Give M8 and M9 their resistance
# The platform leaves them without one, which stops any drop analysis on the grid (PSM-0021); these are the
# extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
