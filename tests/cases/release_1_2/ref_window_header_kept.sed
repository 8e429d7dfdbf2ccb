# Apply to ism_refwin.sv: reset the reference skid buffer with a one-cycle pulse as the core reset arrives, so that a
# header taken at the third edge of the window stays at its head through the reset
/^    if (rst_q) begin$/{
N
s/^    if (rst_q) begin\n      skid_wr <= '0;/    if (rst \&\& !rst_q) begin\n      skid_wr <= '0;/
}
