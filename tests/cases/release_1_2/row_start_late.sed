# Apply to ism_window.sv: fetch the sources of a row's first pair only once the pair before it has ended, so that
# every row starts 14 cycles late
s/^  assign prefetch_allowed = !slot_full && (/  assign prefetch_allowed = !slot_full \&\& (plan_col != 7'd0 || !issue_active) \&\& (/
