# Deliberate bad input for tests/formal/refab_count.sh: REFab no longer waits for the refresh count
s/issue_refab = all_act_ok & rfc_zero & /issue_refab = all_act_ok \& /
