# Let ism_format see the core reset pin at once, load the rec_ register from the skid buffer in reset, and clear rec_tvalid one edge late
/ism_format u_format/,/\.rst(/s/^    \.rst(core_rst),$/    .rst(core_rst | !core_rst_n),/
s/^  assign load = rec_tready || !rec_tvalid;$/  assign load = rec_tready || !rec_tvalid || rst;/
/^  \/\/ Output register$/,/rec_tvalid <= 1.b0;/s/^    if (rst | rst_q)$/    if (rst_q)/
