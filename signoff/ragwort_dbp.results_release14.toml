# BIST RESULTS
# Releases 1.0 to 1.4, as signed off. In these releases rst_n also clears the results at once,
# with no qualifier that the TAP sees, which release 1.5 mends.
[[crossing]]
scheme = "qualified"
from = ["u_mbist.u_*.done*", "u_mbist.u_*.pass*", "u_mbist.u_*.u_check.fail_addr*"]
reason = "BIST results, stable while bist_active is low and sampled by the TAP only then, apart from the clear by rst_n of releases 1.0 to 1.4"
