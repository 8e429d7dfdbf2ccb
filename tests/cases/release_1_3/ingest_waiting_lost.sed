# Apply to ism_ingest.sv: let a decoder reset drop a parsed picture start or configuration packet that waits
s/^  assign hold_parsed = ((pstate == P_PUSH) || (pstate == P_CFG)) && !core_rst;$/  assign hold_parsed = 1'b0;/
