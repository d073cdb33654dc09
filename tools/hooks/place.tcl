# Every port keeps a buffer of its own, which later repairs may size but not remove. Without this
# setting repairs may take out a port buffer that does not pay for itself in timing.
set_opt_config -keep_port_buffers 1
