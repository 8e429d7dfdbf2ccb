# Apply to ism_ingest.sv: keep a waiting picture start through a decoder reset, but drop a waiting configuration packet
s/^  assign hold_parsed = ((pstate == P_PUSH) || (pstate == P_CFG)) && !core_rst;$/  assign hold_parsed = (pstate == P_PUSH) \&\& !core_rst;/
