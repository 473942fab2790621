# laypnr would also buffer nets against switching neighbours, which none of our limits asks for. At
# global route that put 13,195 buffers on 10,725 nets and overflowed the router. The setting is kept
# in the database from here on.
set_signoff_parts -noise_cures 0
