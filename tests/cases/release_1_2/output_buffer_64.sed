# Apply to ism_format.sv: stop scoring at half the output buffer, as a buffer of 64 records would
s/<= 9'(128 - SLACK);/<= 9'(64 - SLACK);/
