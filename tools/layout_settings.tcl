# laypnr would also buffer nets against switching neighbours, which none of our limits asks for. At
# global route that put 13,195 buffers on 10,725 nets and overflowed the router. The setting is kept
# in the database from here on.
set_signoff_parts -noise_cures 0
# Repairs weigh speed against area. At the default price, setup repair on global routes stopped
# 1.2 ns short on the gated design's paths into the corridors, with half the core free, so every
# stage is told what the ECO is told (tools/eco_settings.tcl): 1 % of the period is worth 20 % of
# area.
set_opt_config -area_per_period 20
