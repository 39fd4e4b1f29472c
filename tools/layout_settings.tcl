# The layout tool buffers nets into and over the hardened slices for sharper edges against
# crosstalk, which no limit asks for and the sign-off does not time: at the top that took
# 9,825 buffers at global route. Those cures are off.
set_signoff_parts -noise_cures 0

# Repair may replace a port buffer by an inverter pair, which leaves the port without a
# buffer of its own, so port buffers stay.
set_opt_config -keep_port_buffers 1
