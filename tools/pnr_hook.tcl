# The router's timing and repairs aim at sign-off by the cell tables alone,
# as the sign-off timer reads the layout. By default they also count
# crosstalk, which sign-off does not time: on the top's global routes that
# read setup 100 ps worse and buffered 66,456 nets, mostly those over the
# SRAMs and engines. The setting is kept in the database for later stages.
set_signoff_aim -placed
