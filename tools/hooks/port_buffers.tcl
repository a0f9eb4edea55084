# Repairs may rebuild logic up to an input port and take its buffer into a
# gate, which leaves the port without the buffer that sign-off asks for.
set_opt_config -keep_port_buffers 1
