# Apply to ism_format.sv: leave an idle cycle after each read of the output buffer
s/^  logic \[1:0\] issue_bank;$/&\n  logic issued;\n  always_ff @(posedge clk) issued <= issue_first;/
s/^  assign issue_first = (stored != 8'd0) \&\& /  assign issue_first = !issued \&\& (stored != 8'd0) \&\& /
s/^  assign issue_second = issue_first \&\& /  assign issue_second = 1'b0 \&\& issue_first \&\& /
