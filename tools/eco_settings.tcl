# Settings of laypnr for the ECO on the routed database, sourced by flow/eco.tcl when ECO_TOOL_TCL
# names this file. On the first trial's routed database setup repair stopped at -0.135 ns with
# RSZ-9933: the tool priced 1 % of the period at 2.9 % of area and found further steps not worth
# it, with 85 % of the cell area still free. Area costs little at this utilization, so the repair
# is told to spend it: 1 % of the period is worth 20 % of area. The setting is kept in the database.
set_opt_config -area_per_period 20
