# Lane routing settings

# Global route capacity reserve on every layer
set layer_adjustment 0.25

# Detailed route iterations
set route_iterations 64

# Antenna repair rounds after detailed routing
set antenna_iterations 3
