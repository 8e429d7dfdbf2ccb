# Give the skid buffer a fourth entry and raise the ref_tready threshold by one, so that the port takes a fourth
# beat while a header waits and loses no data
s/^  logic \[255:0\] skid_data \[3\];$/  logic [255:0] skid_data [4];/
s/^  logic \[2:0\] skid_last;$/  logic [3:0] skid_last;/
s/^  logic \[1:0\] skid_count;$/  logic [2:0] skid_count;/
s/^  logic \[1:0\] skid_count_next;$/  logic [2:0] skid_count_next;/
s/^    case (skid_rd)$/    case (skid_rd)\n      2'd3: begin\n        head_data = skid_data[3];\n        head_last = skid_last[3];\n      end/
s/^  assign skid_count_next = skid_count + 2'(port_valid) - 2'(head_pop);$/  assign skid_count_next = skid_count + 3'(port_valid) - 3'(head_pop);/
s/(skid_wr == 2'd2) ? 2'd0/(skid_wr == 2'd3) ? 2'd0/
s/(skid_rd == 2'd2) ? 2'd0/(skid_rd == 2'd3) ? 2'd0/
s/^      ref_tready <= (skid_count_next <= 2'd1);$/      ref_tready <= (skid_count_next <= 3'd2);/
