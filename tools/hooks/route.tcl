# The extractor keeps no parasitics when the router has left a short, so timing could not be read
# at all. With this option it keeps them; the shorts stay counted among the router's violations.
lappend extract_options -allow_connection_faults
