# Apply to ism_consolidate.sv: keep every channel's last vote through a core reset
/Keep each channel's last vote/,/^  end$/ s/^      vote_history <= '0;$/      vote_history <= vote_history;/
