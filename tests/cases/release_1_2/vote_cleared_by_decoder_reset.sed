# Apply to ism_consolidate.sv and mesarthim_ism.sv: clear every channel's last vote on a decoder reset
s/^  input  logic rst,$/&\n  input  logic dec_rst,/
/Keep each channel's last vote/,/^  end$/ s/^    if (rst) begin$/    if (rst || dec_rst) begin/
/^  ism_consolidate/,/^  );$/ s/^    \.rst(core_rst),$/&\n    .dec_rst(dec_rst_core),/
