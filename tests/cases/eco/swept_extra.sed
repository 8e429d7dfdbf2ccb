# Add a gate that the ECO stage did not sweep, which the swept-gate check must refuse
$a u_consolidate._99999_
