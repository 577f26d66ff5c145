# Top placement settings of the router

# Turn off the noise cures
# The router's repairs otherwise buffer nets into and over the partitions against crosstalk edges that
# neighbours may throw, which no sign-off limit asks for. The setting is kept in the database, so every
# later stage repairs without them too.
set_signoff_parts -noise_cures 0
