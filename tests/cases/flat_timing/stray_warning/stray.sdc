# A port that the netlist no longer has.
get_ports retired_port
