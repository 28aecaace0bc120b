# BIST RESULTS
# Release 1.5 on
[[crossing]]
scheme = "qualified"
from = ["u_mbist.u_*.done*", "u_mbist.u_*.pass*", "u_mbist.u_*.u_check.fail_addr*"]
reason = "BIST results, which no reset changes and which change only at their engine's start and end, while the TAP's request handshake or the synchronized bist_active holds its capture on the TAP's own copy"
