# A clock far too fast for the engine, and no port delays.
create_clock -name clk -period 100 [get_ports clk]
