# The repair cuts every net ahead of an asynchronous reset pin, into a hardened block or
# over one into pieces of about 36 um, against crosstalk that neither the specification
# nor sign-off limits (RSZ-9970). rst_n became a chain of 56 buffers, 1.87 ns across the
# block, and each slice's reset a chain over the slice, so the top goes without these cures.
set_signoff_parts -noise_cures 0

# rst_n and the scan returns run 1.2 to 1.5 mm along the strips, so they are estimated
# and routed on the upper layers, and the nets behind their buffers take that over
set_net_routing -layers M4-M7 [get_nets -of_objects [get_ports {rst_n scan_out*}]]
