/\\u_clock_gate\.u_icg /,/;/s/\.SE([^)]*)/.SE(1'b0)/
