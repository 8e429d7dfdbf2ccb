# Apply to mesarthim_ism.sv: build the design with 11 lanes, nine rounds and 144 cycles a pair
s/^  parameter int LANES = 14$/  parameter int LANES = 11/
