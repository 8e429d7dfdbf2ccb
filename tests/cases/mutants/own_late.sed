# A planted fault in ism_window, under which the property proof of the own vectors must fail
# The own vectors are read only while no pair is being issued, so a pair fetched during the one before waits for it.
s/^  assign own_read = own_pending && (score_en ? !(issue_active && block == 2'd2)$/  assign own_read = own_pending \&\& (score_en ? !issue_active/
