# Apply to ism_consolidate.sv: write the last vote on every picture record, as frame for statuses 1 to 4
/Keep each channel's last vote/,/^  end$/ s/end else if (pic_record && pic_end_status == ST_COMPLETE) begin/end else if (pic_record) begin/
/Keep each channel's last vote/,/^  end$/ s/<= {1'b1, vote_field};/<= {1'b1, (pic_end_status == ST_COMPLETE) \&\& vote_field};/
