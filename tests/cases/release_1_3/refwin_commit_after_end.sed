# Apply to ism_refwin.sv: let a row's last beat taken in the cycle in which its picture ends tag a bank again
s/^  assign commit_now = b_valid && b_commit && !b_ended$/  assign commit_now = b_valid \&\& b_commit/
