# Register the predictor's valid one unstalled cycle later, so that the decision loop is one cycle over its budget
s/^  logic loop_open;$/  logic loop_open;\n  logic pred_late;/
s/^      pred_valid <= median_fire;$/      pred_late <= median_fire;\n      pred_valid <= pred_late;/
