# The bank's clock with no port budgets, and a constraint on a port that does not exist: the gate
# must report unconstrained endpoints and a constraint that matches nothing.
create_clock -name core_clk -period 690 [get_ports core_clk]
set_input_delay 100 -clock core_clk [get_ports no_such_port]
