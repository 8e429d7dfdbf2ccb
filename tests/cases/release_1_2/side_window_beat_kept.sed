# Apply to ism_ingest.sv: reset the FIFO write pointer with a one-cycle pulse as the reset reaches dec_clk, so that
# a beat taken at the third edge of the window is written after it and parsed after the release
/^  \/\/ Write pointer$/,/^  end$/ s/^    if (dec_logic_rst) begin$/    if (dec_hold \&\& !dec_logic_rst) begin/
