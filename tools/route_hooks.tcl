# Options of the layout tool's router that the layout scripts take by name

# A metal-only route cures antennas with metal bridges alone, so that the router adds no
# diode or repeater to a layout whose cells are frozen.
set metal_only_route_options {-bridge_antennas}
