set design ofe_top
set sdc constraints/ofe_top.func.sdc

set min_routing_layer M2
set max_routing_layer M7
set chain_count 4

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, which power grid analysis needs.
set power_layer_rc {M8 8.4e-3 M9 8.9e-3}
