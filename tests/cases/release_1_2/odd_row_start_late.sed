# Apply to ism_window.sv: take an odd row one cycle after it becomes ready, so that the time from a late row to its
# first pair varies from row to row
s/^  logic row_ready;$/&\n  logic row_ready_seen;\n  always_ff @(posedge clk) row_ready_seen <= row_ready;/
s/^          if (row_ready) begin$/          if (row_ready \&\& (!plan_row[0] || row_ready_seen)) begin/
